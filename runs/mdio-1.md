# MDC period with margin over the oscillator tolerance

MDC was the reg clock divided by 20, exactly the 400 ns minimum period of IEEE 802.3 clause 22, so an oscillator 50 ppm fast gave 399.98 ns. The divider is now 22 (HALF_PERIOD 11 in mdio_master), which gives 440 ns with 220 ns high and 220 ns low. The board oscillator's tolerance is not held, so 50 ppm is assumed and marked, as in the clock_random scenario. The read bit is still the pin as the first synchroniser flop saw it two reg cycles before MDC is driven high, and the budgets in the specification and the interface description were reworked for the longer period with 1 ns of reg clock jitter and a 2 ns rise and fall difference of mdc, both assumed.

## Test

The new unit test mdio (tests/unit/tb_mdio.sv) runs the reg clock at 10,000 ps high and 9,999 ps low, 50 ppm fast. It fails if the MDC period, its high or low time, or the setup or hold of driven mdio at the ports is shorter than clause 22 allows, if a transaction has other than 64 MDC periods and one done pulse, or if a write or read is wrong. Reads are checked at a PHY output delay of 300 ns and of 0 ns with 8 ns from MDC to the PHY and 6 ns back, with every delay at 0, and in a sweep from 300 ns in 1 ns steps to find the latest delay that still reads.

| | Divider 20 (f0ca436) | Divider 22 (529007b) |
|---|---|---|
| MDC period, reg clock 50 ppm fast | 399.98 ns, fails | 439.98 ns (438.98 ns at the PHY after jitter) |
| High and low | 199.99 ns | 219.99 ns (216.99 ns at the PHY) |
| Write setup and hold at the PHY | 197 ns | 215.99 ns |
| Read margin, budget | 46 ns | 84.98 ns setup, 39.00 ns hold |
| Latest PHY delay that still reads, simulated | 345 ns | 385 ns |
| Transaction | 25.6 us | 28.16 us |

    tests/unit/run.sh mdio                      f0ca436: FAIL mdio: 3276 errors, first: MDC period 399.98 ns
    tests/unit/run.sh mdio                      529007b: PASS mdio: period 439.98 ns, high 219.99 ns, low 219.99 ns
    tests/unit/run.sh mdio ... +plant           529007b: FAIL mdio: 3339 errors, first: MDC period 399.98 ns

The planted run builds a second instance with the divider of 20 and is part of `make -C tests planted`. In copies of the tree the test also caught mdio toggled at the rising edge (setup 0.00 ns) and MDC held 8 cycles high or low (159.99 ns). `make -C tests unit` passed with 53 cases and the capture scenario, the only one that uses MDIO, passed (worst latency 5.47 us). tb_top's MDIO busy check moved from 25.6 us to 28 us. The period stays above 400 ns with the reg clock up to 9.7% fast.

Not run: the pin paths (flow/ooc/io_pins.sh), which do not depend on the divider. The top-level PHY model (tests/top/mdio_phy.sv) still checks MDC high and low against 190 ns rather than 160 ns, and tb_fourstate now leaves about 1.8 us between its two MDIO commands.
