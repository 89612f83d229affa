# Release run of 3be8346

Commit 3be8346 mends one defect at the SPI port: a transfer whose spi_cs_n fell before reg left reset was taken up in its middle once reg came out of reset, with the status byte sent in the host's address cycles and host bits taken as a command. Such a transfer is now ignored, with spi_miso at 0 until spi_cs_n rises (runs/spi-1.md). Only rtl/spi_slave.sv changed in the RTL, and its tests, the interface description, the design review and the planted-fault table changed with it.

## Runs

`make seeds` on a clean clone of 3d24bae, whose RTL is that of 3be8346, ran beside this release. Its seeds 1, 2 and 4 give the same summary tables as those of the release, line for line, and its seed 3 was stopped at iteration 489,000 of router1 with 24,531 arcs still in the routing queue, to leave the machine to the release. `bash .ci/run` passed on a clean clone of 3be8346 in 20 minutes 32 seconds, beside both runs. `make release` ran on a second clean clone of 3be8346 from 05:04 UTC.

`make release` failed after 184 minutes 44 seconds. Seed 3 finished routing after 9,554 s of router1, but the 3-hour place and route time-out stopped nextpnr after its timing report, while it wrote the routed netlist, so no report.json was left. `make seeds` therefore failed, and `pnr_report.py --release` and `make bitstream` did not run. Every step of the release checks passed, and seeds 1, 2 and 4 meet every check. The release is therefore not signed off.

```
Info:     545000 |  ...  |      1350|      40.72    9509.70
Info:     546000 |  ...  |       575|       8.89    9518.59
Info:     546890 |  ...  |         0|      35.31    9553.90
Info: Routing complete.
Info: Max frequency for clock '$glbnet$core_clk': 114.55 MHz (PASS at 100.00 MHz)
make[4]: *** [Makefile:132: pnr] Error 124
```

The fourth column of router1's progress lines is the number of arcs left in its queue, not a count of overused wires.

The release shared the machine with the second `make seeds` (stopped at 07:04) and the CI run. The release run of cfcf8a5 on an otherwise idle machine took as long in router1, so that load was not what made routing slow (runs/release-6.md). Seed 3 needed 546,890 iterations, where seed 2 finished after about 476,000. Placement and routing of seed 3 took about 10,800 s in all, so the 3-hour limit was shorter than a run of this design that converges under release load. The limit is now 4 hours (cfcf8a5), a third above that run, and the next release run has the machine to itself. A run of seed 3 alone, started after the time-out beside one CI run, reached router1 iteration 219,000 after 571 s against 653 s here, so an idle machine gains little in that part of routing. That run was stopped with the session. The bitstream of the routed seed 2 was packed by hand with the release's ecppack command, outside the target.

## Results

| Step | Result |
|---|---|
| `make synth` | 50,757 LUT (34,449 LUT4, 7,599 CCU2C, 555 DPR16X4), 49,018 flip-flops, 96 DP16KD, 56 MULT18X18D |
| `make seeds` | every clock, hold, crossing, control pin and derived constraint met on seeds 1, 2 and 4 (table below). Seed 3 routed, then stopped by the 3-hour time-out while writing its results, so the target failed |
| `make test` | all checks passed: lint, model tests (18 passed, 7 listed misses), unit tests (330 check lines passed, 62 listed misses by check), 17 of 17 top-level scenarios, four-state run (a planted unknown caught), every planted checker error caught, the pnr_report.py self-test, pin plan, 16 live planted faults caught and the runner's own planted row, host receiver on the capture pcap |
| `make netlist` | every frame byte for byte at the pins of the reduced scenario, and its planted byte caught |
| `make model` | tap store 541,268 states and frame ring 16,104,352 states without a counterexample, and all four planted faults caught |
| `make -C tests coverage` | 97.6% of rtl/ lines, every file at 90% or more (lowest cdc_event.sv 90.5%, acq_bank.sv 92.8%, reset_ctrl.sv and spi_slave.sv 93.8%) |
| `make rates` | 6 of 6: 101 of 101 maximum frames at 90.368 Mb/s on rates_plus, rates_minus and rates_ch41 (worst latency 0.742 us), 10 of 10 on rates_short (0.743 us), 24 of 24 with a capture read out (worst 5.334 us), and the four planted runs caught |
| `make rates-set` | 23 of 23 with an empty miss list: every train delivers 101 of 101 maximum frames at 90.368 Mb/s, worst latency 0.743 us. The B delays are those of release 1.2 |
| `make bitstream` | not run by the target. ecppack on the routed seed 2 by hand: 1,477,846 bytes compressed |

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Longest crossing | Control pins | router1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 116.27 | 141.30 | 104.57 | 140.27 | 139.39 | 0 | 5.69 ns | 2.47 to 6.27 ns | 5,019 s |
| 2 (committed) | 109.12 | 139.74 | 106.86 | 136.04 | 136.99 | 0 | 6.06 ns | 2.26 to 6.17 ns | 3,377 s |
| 3 | 114.55 in the log | 141.90 in the log | 107.22 in the log | 133.99 in the log | 131.20 in the log | not reported | not reported | not reported | 9,554 s, then stopped by the time-out |
| 4 | 115.75 | 126.52 | 105.78 | 133.92 | 136.26 | 0 | 5.74 ns | 2.49 to 6.68 ns | 5,157 s |

The seed 3 figures are nextpnr's own log lines after routing, since pnr_report.py had no report to read. The longest crossing is eth_clk to reg_clk on seeds 1, 2 and 4, against its 8 ns bound. The control pins are the 36 ECLKSYNCB STOP, CLKDIVF RST and IDDRX2F RST pins, each against 20 ns. The worst core_clk path of seed 2 runs from the deframer's header_last flag to the aligned flag, with 7.51 ns of routing, and those of seeds 1 and 4 from the frame ring's write base to the deframer's frame_cancel:

```
| $glbnet$core_clk | 9.16 | 1.66 | 7.51 | framer.header_last_LUT4_Z_C_TRELLIS_FF_Q (90,69) | aligned_TRELLIS_FF_DI_Q_LUT4_B_1_Z_LUT4_Z_D_TRELLIS_FF_Q (66,75) |
| $glbnet$core_clk | 8.60 | 2.76 | 5.84 | ring.wr_base_TRELLIS_FF_Q_3 (81,75) | framer.frame_cancel_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1 (84,67) |
```

Against release 1.2, synthesis changes by +52 LUT and +2 flip-flops. The committed seed reaches core_clk 109.12 MHz against 124.47 MHz, although no core unit changed, which known issue 18 of the README describes. router1 took 3,377 to 5,157 s on seeds 1, 2 and 4, against 789 to 2,129 s for release 1.2.

The placement picture of the committed seed is release-5.png.
