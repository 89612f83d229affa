# Release 1.0: release run of 99fa959

`make release` ran on a clean clone of commit 99fa959 with an empty HOME and no standard input, on a machine shared with simulation jobs, and passed every step in 137 minutes 13 seconds. It synthesised the design once, placed and routed seeds 1 to 4 beside the simulation checks, and packed the bitstream of the committed seed. This is the run that release 1.0 stands on. The design is the one with application header version 2 (each finger's energy and tap offset in the UDP header), so the later change of the requirements is part of it.

```
git clone -b main <repository> rel3 && cd rel3
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$(mktemp -d) make release
```

## Full-size timing

Every seed routed with router1 (1,106 to 1,724 s of routing) and met every clock, with no hold violation and every clock crossing within the bound that Clocks and resets gives it.

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Crossings over their bound |
|---|---|---|---|---|---|---|---|
| 1 | 118.72 | 142.78 | 99.04 | 137.87 | 135.92 | 0 | 0 of 14 |
| 2 (committed) | 108.92 | 138.70 | 118.69 | 133.62 | 135.91 | 0 | 0 of 14 |
| 3 | 108.92 | 137.67 | 115.86 | 134.28 | 134.03 | 0 | 0 of 14 |
| 4 | 122.79 | 138.68 | 115.07 | 137.23 | 137.87 | 0 | 0 of 14 |

Figures are nextpnr's maximum frequencies in MHz, with the constraint in the heading. They are the figures of `make seeds` at 32d597d (runs/pnr-8.md), whose synthesis input is the same. The latest path of each clock on the committed seed (flow/pnr_report.py):

```
| $glbnet$core_clk | 9.18 | 2.33 | 6.86 | framer.length_TRELLIS_FF_Q_9 (69,69) | aligned_TRELLIS_FF_DI_Q_LUT4_B_1_Z_LUT4_D_Z_TRELLIS_FF_Q_1 (64,65) |
| $glbnet$eth_clk  | 7.21 | 1.66 | 5.56 | ethernet.desc_status_... (92,84) | ethernet.desc_status_... (90,79) |
| $glbnet$reg_clk  | 8.43 | 1.84 | 6.59 | registers.write_invalid_... (48,84) | registers.eth_config_crossing.src_ready_... (61,88) |
| $glbnet$sclk_a   | 7.48 | 2.79 | 4.69 | adc_a.raw_TRELLIS_FF_Q_50 (13,75) | adc_a.measured_... (16,84) |
| $glbnet$sclk_b   | 7.36 | 2.79 | 4.56 | adc_b.raw_TRELLIS_FF_Q_50 (118,76) | adc_b.measured_... (121,79) |
```

The core_clk path runs from the deframer's length register into rx_ctrl's frame end logic (the aligned flag named by synthesis), with 6.86 ns of routing between tiles 5 apart in x and 4 in y. The longest crossing of the committed seed is reg_clk to sclk_b at 4.78 ns against its 8 ns bound, and core_clk to reg_clk 3.14 ns against 10 ns. The 250 MHz edge clocks drive only the IDDRX2F in the I/O logic, where nextpnr has no timing arc, so their input timing rests on the lane budget and the lane scan (Budgets in the specification). The same holds for the ODDRX1F of RGMII and the 90 degree eth clock. The placement of the committed seed, with the floorplan regions outlined, is runs/release-2.png.

Resources of the routed design: 52,766 TRELLIS_COMB, 47,892 TRELLIS_FF, 459 TRELLIS_RAMW, 96 DP16KD, 110 MULT18X18D, 2 EHXPLLL, 55 I/O. Synthesis gives 46,526 LUT (29,844 LUT4, 7,882 CCU2C, 459 DPR16X4).

## Checks

| Check | Result |
|---|---|
| `make test` | all checks passed: lint clean in Verilator and Icarus; model tests 16 passed with the 4 listed misses (r11, r11_spectral, r11_fraction, drift_steps); 50 unit cases and 14 top-level scenarios passed, RTL and model bit for bit; every planted checker error caught; four-state run with no unknown control output and its planted X caught; 55 ports on their pins and standards, six ODDRX1F in their I/O logic; 17 live planted faults caught and the runner's planted check failed as it must; host receiver tool on the capture scenario's pcap (374 datagrams of header version 2, 372 frames, 3 captures) and its unit tests |
| `make netlist` | every frame byte for byte at the pins of the synthesised netlist in the reduced drift_plus scenario, and the planted corrupted byte caught |
| `make model` | tap_store (541,268 states, 91 s) and frame_ring (16,104,352 states, 129 s) with no error, each of the four planted variants caught by its own assertion |
| `make -C tests coverage` | 97.7 % of the lines of rtl/, every file at 90 % or more (lowest cdc_event.sv 90.5 %, acq_bank.sv 92.8 %, reset_ctrl.sv 93.8 %) |
| `make rates` | 6 of 6: ch44 at +20 and -20 ppm and ch41, 101 of 101 maximum frames each at 90.368 Mb/s with 2 us gaps, worst latency 0.742, 0.743 and 0.744 us; a whole 9,216-symbol capture read out during a train at both offsets with 24 of 24 frames delivered, worst latency 5.33 us; 4 planted errors caught |
| `make rates-set` | 6 passed and 13 known misses, 0 problems, the verdict that the miss list requires. The 6 passing trains deliver 101 of 101 frames at 90.368 Mb/s with a worst latency of 0.739 to 0.743 us. The 13 others lose frames where interleave alignment sets a wrong B delay, as listed. A separate `make rates-set RATES_JOBS=4` on another clean clone of 99fa959 gave the same delivered counts, rates and latencies for every train |
| `make bitstream` | ecppack packed the routed seed 2 (1,407,718 bytes, compressed) |

## Sustained rate on the further channels

`make rates-set` gives, per train of 101 maximum frames at 22 dB with 2 us gaps:

| Train | B delay set (true) | Delivered | Payload rate at RGMII | Worst latency |
|---|---|---|---|---|
| ch03 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.739 us |
| ch03 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 us |
| ch08 at -20 ppm | 40 (39) | 0 of 101 | 0.000 Mb/s | none |
| ch08 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 us |
| ch12 at -20 ppm | 37 (39) | 87 of 101 | 77.717 Mb/s | 0.739 us |
| ch12 at +20 ppm | 29 (27) | 97 of 101 | 86.753 Mb/s | 0.741 us |
| ch17 at -20 ppm | 38 (39) | 34 of 101 | 29.822 Mb/s | 0.740 us |
| ch17 at +20 ppm | 28 (27) | 2 of 101 | 2.582 Mb/s | 0.729 us |
| ch21 at -20 ppm | 40 (39) | 1 of 101 | 0.000 Mb/s | 0.730 us |
| ch21 at +20 ppm | 29 (27) | 69 of 101 | 61.450 Mb/s | 0.741 us |
| ch30 at -20 ppm | 43 (39) | 60 of 101 | 54.405 Mb/s | 0.742 us |
| ch30 at +20 ppm | 31 (27) | 75 of 101 | 66.872 Mb/s | 0.743 us |
| ch33 at -20 ppm | 40 (39) | 56 of 101 | 50.717 Mb/s | 0.744 us |
| ch33 at +20 ppm | 26 (27) | 0 of 101 | 0.000 Mb/s | none |
| ch36 at -20 ppm | 37 (39) | 101 of 101 | 90.368 Mb/s | 0.741 us |
| ch36 at +20 ppm | 26 (27) | 2 of 101 | 1.481 Mb/s | 0.738 us |
| ch41 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.743 us |
| ch48 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.741 us |
| ch48 at +20 ppm | 23 (27) | 86 of 101 | 76.813 Mb/s | 0.742 us |

The six trains that deliver every frame are those where interleave alignment sets the true B delay, or for ch36 at -20 ppm a neighbouring delay that happens to work (README known issue 18). The 13 others are the listed misses of `make rates-set`, and their causes are in README known issues 4 and 18.

## Not run or not met

- The FER campaign (`make fer`, `make -C model fer-self`) is not part of `make release` and was not run again. Its figures are those of runs/fer-3.md and runs/fer-4.md.
- The sustained rate holds only on the channels where interleave alignment sets a working B delay, 6 of the 19 trains of `make rates-set` (README known issues 4 and 18).
- The reacquisition time depends on the PLL lock time, which no document searched gives (README known issue 3).
- The 250 MHz edge clock inputs and the RGMII outputs are not timed by nextpnr, and their budgets carry data sheet and assumed figures (README known issues 10 and 35).
- The release runs on a simulated board only. No bitstream has been loaded into a device.

## Later history

The known-issue numbers in this record and in runs/release-1.md are those of the README at 99fa959. The README was renumbered later, and its items 3, 4, 10, 18 and 35 became 1, 2, 5, 13 and 9.

One change in this release closed a known issue that no other record holds. reset_ctrl asserts every sample path reset request in the cycle after the synchronised core PLL LOCK is seen low, in every state, and EDGE_START returns to HOLD on a lost LOCK (b949b8b). The unit case reset_ctrl.edge_start, a listed miss before that commit, passed among the 50 unit cases of `make test` above.
