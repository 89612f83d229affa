# Release runs of 77d7177 and ebe8558

`make release` ran on a clean clone of commit 77d7177 with an empty HOME and no standard input, on a machine shared with simulation and place and route jobs, and stopped after 144 minutes 10 seconds. It synthesised the design once, placed and routed seeds 1 to 4 beside the simulation checks, and every target passed except the verdict of `make rates-set`, so its last step, the bitstream, did not run. Release 1.0 is therefore not declared by this run.

```
git clone -b main <repository> rel2 && cd rel2
env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=$(mktemp -d) make release
make bitstream          # by hand, after the release stopped
```

## Full-size timing

Every seed routed with router1 (864 to 974 s of routing) and met every clock, with no hold violation and every clock crossing within the bound that Clocks and resets gives it.

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Crossings over their bound |
|---|---|---|---|---|---|---|---|
| 1 | 133.08 | 143.97 | 106.19 | 126.09 | 140.10 | 0 | 0 of 14 |
| 2 (committed) | 121.36 | 135.10 | 127.11 | 134.28 | 136.50 | 0 | 0 of 14 |
| 3 | 129.62 | 146.33 | 120.64 | 134.81 | 134.63 | 0 | 0 of 14 |
| 4 | 124.84 | 147.23 | 106.88 | 136.63 | 139.16 | 0 | 0 of 14 |

Figures are nextpnr's maximum frequencies in MHz, with the constraint in the heading. The latest path of each clock on the committed seed (flow/pnr_report.py):

```
| $glbnet$core_clk | 8.24 | 2.12 | 6.12 | core.u_back.u_est.phase_local_TRELLIS_FF_Q_4 (55,55) | core.u_back.u_est.age_TRELLIS_FF_Q_20 (29,59) |
| $glbnet$eth_clk  | 7.40 | 2.15 | 5.26 | ethernet.desc_status_... (91,91) | ring.eth_open_step_..._TRELLIS_FF_CE_1 (73,81) |
| $glbnet$reg_clk  | 7.87 | 2.94 | 4.93 | monitor.counters[1].gray_synchronizer.cdc_stage_TRELLIS_FF_Q_3 (69,90) | registers.select_mdio_... (63,91) |
| $glbnet$sclk_a   | 7.45 | 3.36 | 4.08 | adc_a.measured_... (17,81) | adc_a.measured_TRELLIS_FF_Q_4 (22,81) |
| $glbnet$sclk_b   | 7.33 | 2.79 | 4.53 | adc_b.raw_TRELLIS_FF_Q_50 (115,74) | adc_b.measured_... (119,78) |
```

The longest crossing of the committed seed is reg_clk to sclk_b at 4.94 ns against its 8 ns bound, and core_clk to reg_clk 2.94 ns against 10 ns. The 250 MHz edge clocks drive only the IDDRX2F in the I/O logic, where nextpnr has no timing arc, so their input timing rests on the lane budget and the lane scan (Budgets in the specification). The same holds for the ODDRX1F of RGMII and the 90 degree eth clock. The placement of the committed seed, with the floorplan regions outlined, is runs/release-1.png.

Resources of the routed design: 52,073 TRELLIS_COMB, 47,479 TRELLIS_FF, 411 TRELLIS_RAMW, 96 DP16KD, 110 MULT18X18D, 2 EHXPLLL, 2 ECLKSYNCB, 2 CLKDIVF, 55 I/O. Synthesis gives 46,047 LUT.

## Checks

| Check | Result |
|---|---|
| `make test` | all checks passed: lint clean in Verilator and Icarus; model tests 16 passed with the 4 listed misses (r11, r11_spectral, r11_fraction, drift_steps); 50 unit cases and 14 top-level scenarios passed, RTL and model bit for bit; 34 planted checker errors caught; four-state run with no unknown control output and its planted X caught; 55 ports on their pins and standards, six ODDRX1F in their I/O logic; 17 live planted faults caught and the runner's planted check failed as it must; host receiver tool on the capture scenario's pcap (372 frames, 3 captures) and its 12 unit tests |
| `make netlist` | every frame byte for byte at the pins of the synthesised netlist in the reduced drift_plus scenario, and the planted corrupted byte caught |
| `make model` | tap_store (541,268 states) and frame_ring (16,104,352 states) with no error, each planted variant caught by its own assertion |
| `make -C tests coverage` | 97.7 % of the lines of rtl/, every file at 90 % or more (lowest cdc_event.sv 90.5 %, acq_bank.sv 92.8 %, reset_ctrl.sv 93.8 %) |
| `make rates` | 6 of 6: ch44 at +20 and -20 ppm and ch41, 101 of 101 maximum frames each at 90.368 Mb/s with 2 us gaps, worst latency 0.742, 0.743 and 0.744 us; a whole 9,216-symbol capture read out during a train at both offsets with 24 of 24 frames delivered, worst latency 5.09 us; 4 planted errors caught |
| `make rates-set` | failed its verdict: "6 passed, 13 known misses, 1 problems", the problem being "rates_ch36_minus passes but is listed as a known miss; take it off the list". The 6 passing trains (ch03 at both offsets, ch08 at +20, ch36 at -20, ch41 at +20 and ch48 at -20 ppm) deliver 101 of 101 frames at 90.368 Mb/s, worst latency 0.743 us; the 13 others lose frames where interleave alignment sets a wrong B delay, as listed. rates_ch36_minus had lost 73 of 101 frames with B delay 44 at d4c1af1 (runs/rates-3.md); here alignment set 37 against the true 39 and every frame was delivered |
| `make bitstream` | not run by the release; run by hand in the same clone afterwards, ecppack packed the routed seed 2 (1,399,282 bytes, compressed) |


## Runs that failed

The first release run, on a clean clone of ebe8558 on the same day, placed, routed and timed the four seeds exactly as above, passed `make test` and the netlist smoke test, and then stopped in `make model`, because rumur was not installed on the machine. rumur was installed from the distribution (2025.02.02-1). `make model` then failed in its planted variants: frame_ring_fault2, which lets the core run as soon as its own reset ends, breaks both the ring and the capture exclusion invariants, and with 15 threads rumur reported the capture one first, where the check expects the ring one. The frame ring variants are now generated for one thread (71e64e4), on which the search and its first error are the same on every run, and the run was repeated on 77d7177, which changes nothing else that a release builds.

The second run, above, failed the `make rates-set` verdict. The miss list no longer holds rates_ch36_minus, and `make release` has to be run again on a clean clone before release 1.0 is declared.

## Not run or not met

- The FER campaign (`make fer`, `make -C model fer-self`) is not part of `make release` and was not run again. Its figures are those of runs/fer-3.md and runs/fer-4.md.
- Release 1.0 itself, because `make rates-set` failed its verdict (above).
- The sustained rate holds only on the channels where interleave alignment sets the true B delay, or a neighbouring one that happens to work (README known issues 4 and 18).
- The reacquisition time depends on the PLL lock time, which no document searched gives (README known issue 3).
- The 250 MHz edge clock inputs and the RGMII outputs are not timed by nextpnr, and their budgets carry data sheet and assumed figures (README known issues 10 and 35).
- The routing of the finger fields of header version 2 (the commits after this run) is in the README, not in this record.

## Later history

The known-issue numbers in this record are those of the README at a9bda9f. The README was renumbered later, and its items 3, 4, 10, 18 and 35 became 1, 2, 5, 13 and 9. The release run of 99fa959 passed every step (runs/release-2.md).
