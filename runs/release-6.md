# Release run of cfcf8a5

Commit cfcf8a5 carries the RTL of 3be8346, with the SPI mend, and raises the place and route time limit from 3 to 4 hours. The release run of 3be8346 routed all four seeds, but its seed 3 needed 9,554 s of router1 and about 10,800 s in all, so the 3-hour limit stopped it while it wrote its results (runs/release-5.md).

## Run

`make release` ran on a clean clone of cfcf8a5 from 10:22 UTC, with no other build on the machine, and passed after 167 minutes 40 seconds. Synthesis gave the same netlist as the release run of 3be8346, and seeds 1, 2 and 4 gave the same summary tables, line for line. The routed seed 2 has the same checksum (0xb9e961e0) in both runs.

```
Info: Router1 time 8825.32s
pnr_report.py: the committed seed and 3 of 3 others meet every check
ecppack --compress .../pnr/seed2/uwb_rx_top.config .../pnr/seed2/uwb_rx_top.bit
```

## Results

| Step | Result |
|---|---|
| `make synth` | 50,757 LUT (34,449 LUT4, 7,599 CCU2C, 555 DPR16X4), 49,018 flip-flops, 96 DP16KD, 56 MULT18X18D |
| `make seeds` | every clock, hold, crossing, control pin and derived constraint met on all four seeds (table below) |
| `pnr_report.py --release` | the committed seed and 3 of 3 others meet every check |
| `make test` | all checks passed: lint, model tests (18 passed, 7 listed misses), unit tests (330 check lines passed, 62 listed misses by check), 17 of 17 top-level scenarios, four-state run (a planted unknown caught), every planted checker error caught, the pnr_report.py self-test, pin plan, 16 live planted faults caught and the runner's own planted row, host receiver on the capture pcap |
| `make netlist` | every frame byte for byte at the pins of the reduced scenario, and its planted byte caught |
| `make model` | tap store 541,268 states and frame ring 16,104,352 states without a counterexample, and all four planted faults caught |
| `make -C tests coverage` | 97.6% of rtl/ lines, every file at 90% or more |
| `make rates` | 6 of 6: 101 of 101 maximum frames at 90.368 Mb/s on rates_plus, rates_minus and rates_ch41 (worst latency 0.742 us), 10 of 10 on rates_short (0.743 us), 24 of 24 with a capture read out (worst 5.334 us), and the four planted runs caught |
| `make rates-set` | 23 of 23 with an empty miss list: every train delivers 101 of 101 maximum frames at 90.368 Mb/s, worst latency 0.743 us |
| `make bitstream` | 1,477,846 bytes compressed |

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Longest crossing | Control pins | router1 | Whole run |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 116.27 | 141.30 | 104.57 | 140.27 | 139.39 | 0 | 5.69 ns | 2.47 to 6.27 ns | 5,598 s | 6,390 s |
| 2 (committed) | 109.12 | 139.74 | 106.86 | 136.04 | 136.99 | 0 | 6.06 ns | 2.26 to 6.17 ns | 3,599 s | 4,569 s |
| 3 | 114.55 | 141.90 | 107.22 | 133.99 | 131.20 | 0 | 6.20 ns | 2.81 to 6.59 ns | 8,825 s | 9,790 s |
| 4 | 115.75 | 126.52 | 105.78 | 133.92 | 136.26 | 0 | 5.74 ns | 2.49 to 6.68 ns | 5,582 s | 6,426 s |

The longest crossing is eth_clk to reg_clk on every seed, against its 8 ns bound, and the 36 ECLKSYNCB STOP, CLKDIVF RST and IDDRX2F RST pins are each within 20 ns. The worst core_clk path of seed 2 runs from the deframer's header_last flag to the aligned flag with 7.51 ns of routing, and those of seeds 1, 3 and 4 from the frame ring's write base to the deframer's frame_cancel with 5.84 to 5.99 ns.

## Routing time

router1 took 3,599 to 8,825 s here with the release checks alone beside it, against 3,377 to 9,554 s in the release run of 3be8346, which shared the machine with a second `make seeds` and a CI run. Seeds 1 and 4 were slower here. The load was therefore not what made routing slow, and the 789 to 2,129 s of release 1.2 belong to another netlist and placement. Seed 3 needed 546,890 iterations in both runs, and its whole run of 9,790 s is 68% of the 4-hour limit. Why this netlist routes more slowly than that of release 1.2 was not investigated (README known issue 43).

The placement picture of the committed seed is release-6.png.
