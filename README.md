# sangamon-uwb receiver

This is the FPGA image of an impulse-UWB link receiver for an LFE5U-85F, speed grade 8, in the CABGA554 package. Two 8-bit ADCs, clocked half a sample apart, enter on LVDS at 2 Gsample/s. The core runs at 100 MHz and takes one 20-sample symbol per cycle: it acquires the preamble at every sample phase, aligns the two ADCs, estimates the channel from the pilot, picks the eight strongest paths and runs one rake finger with its own early-late loop per path, combines them by maximal ratio with decision-directed weights, and deframes. Good frames leave as UDP over RGMII, a raw-sample capture can be read out over the same link, and a microcontroller owns the registers over SPI.

| Document | Contents |
|---|---|
| doc/specification.rst | Receiver specification: air frame, arithmetic of every unit, timeline, module ports, budgets |
| doc/interface.rst | Ports and pins, register map, SPI, UDP and capture formats, simultaneous requests |
| doc/clocks_resets.rst | Clock and reset plan, PLL settings, clock crossings and their bounds |
| doc/protocol_models.rst | Murphi models of the tap store and the frame ring, and the rules they fixed |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| tests/README.md | Testbenches, scenarios and unit tests |
| model/README.md | Bit-exact model, channel set, FER tool and vector formats |
| runs/ | Records of the runs that decided something |

## Building and testing

Test command: `make test`

`make test` is what continuous integration runs (`.ci/run`, which installs what it uses and calls this command). It lints the RTL with Verilator and compiles it with Icarus, runs the model tests, the unit testbenches and the top-level scenarios, runs every checker once on a planted error, synthesises the whole design with yosys, packs it for the device with nextpnr and checks the pin plan, and applies the planted-fault table (tests/mutants.tsv) to copies of the tree. A listed known miss is reported and tolerated. Any other failure, a missing tool or an unfinished run fails the target.

Other targets, outside continuous integration:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the whole design on the committed seed, report and placement picture |
| `make seeds` | the same on seeds 1 to 4 side by side |
| `make model` | the Murphi protocol models and their planted faults |
| `make fer` | the FER campaign of both receivers over the channel set |
| `make rates` | trains of maximum frames with 2 us gaps at +-20 ppm through the top level, with the payload rate and latency at the RGMII pins (about 25 minutes) |
| `make -C tests coverage` | line coverage of rtl/ over the top-level scenarios |
| `make -C tests random SEEDS="..."` | the clock_random scenario on further seeds, each seed printed with the clocks it drew |
| `make release` | everything above from a clean checkout, and the bitstream |

Every stage and every test runner's build reruns when the content of its inputs changes, never on file dates. Build output goes to build/, which is empty in every CI run.

The tools are yosys with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5, Icarus Verilog 13, g++ and python3, and rumur for `make model`.

## Status

Figures below name the commit and the make target or run record that produced them. `bash .ci/run` passed on a clean clone of commit a29c6fa with an empty HOME in 16 minutes 33 seconds, on a machine shared with place and route runs.

| Target | Figure | Status | Source |
|---|---|---|---|
| Whole design synthesised and packed for LFE5U-85F-8BG554 with every port on its planned pin and standard | 55 ports on banks 0, 3, 4, 6 and 8 | met | `make test` (synth, pack) |
| LUT, EBR and multiplier estimate (46,000, 132, 108) | 45,212 LUT, 96 DP16KD, 110 MULT18X18D | estimate only | `make synth` at 7ea239f |
| Fixed-point loss at 1% FER, at most 1 dB, with the tracking rule of the RTL (windowed) | 0.00 dB at 0 ppm, 0.03 dB at +-20 ppm | met | runs/fer-3.md, `make fer` |
| 1% FER point over the channel set, tracking rule of the RTL | 13.05 dB at 0 ppm, 14.55 dB at +-20 ppm, no error from 23 to 27 dB at +-20 ppm | recorded | runs/fer-3.md |
| The same with the earlier rules | absolute threshold: 13.46 dB and 21.16 dB with a floor of 0.4 to 0.5% (runs/fer-1.md); windowed with the amplitude at the window end, model only: 13.05 dB and 14.54 dB (runs/fer-2.md) | recorded | runs/fer-1.md, runs/fer-2.md |
| RTL matches the model bit for bit | every symbol's decision, taps and weights in all top-level scenarios | met | `make top` |
| Tracking lag at most 16 symbols | 12 symbols, checked on every tap move | met | `make top`, `make -C tests unit` |
| Good frame on RGMII within 10 us of its last pulse | worst 5.46 us measured in the capture scenario, during readouts; 5.92 us derived for the worst interleaving | met | `make top`, Budgets in the specification |
| Link back within 2 ms after a reset of one domain | 10.3 us (eth) to 337.8 us (reg) after resets of sclk_a, sclk_b, core, eth and reg alone, a restart command and a stale-LOCK clock return | met | `make top` at 5c7a8b3 |
| Reacquire within 2 ms of clock return | 1.28 ms measured with a 1 ms PLL lock time; 2 ms holds for a lock time up to 1.33 ms; REACQUIRE_LOCK reads 1,020.08 us and REACQUIRE_SEARCH 1,250.54 us in the same scenario | open, see known issues | `make top` (clock_stop) at a12f8f1, Budgets |
| 90 Mb/s payload with 2 us gaps at +-20 ppm | 90.368 Mb/s at the RGMII pins, 101 of 101 maximum frames delivered on ch44 at +20 and at -20 ppm and on ch41 at -20 ppm, 22 dB, worst latency 0.73 us | met on the two channels run | runs/rates-2.md, `make rates` at bdffa31 |
| Every clock met on the full device, hold too | not met; no seed of the current netlist routed with the floorplan | open, see known issues | runs/pnr-2.md, runs/pnr-4.md, runs/pnr-5.md |
| Out-of-context units at 133 MHz | rake_finger 199.2, rx_front 148.7, acq_correlator 190.7, chan_est 152.0, rx_ctrl 216.0, deframer 209.5, capture_buffer 192.05 (core) and 186.43 (eth) MHz; rx_back with windowed tracking 134.23 MHz on seed 1 and 133.23 MHz on seed 2 | met, rx_back with 0.01 ns of slack on seed 2 | runs/ooc-rake-4.md, runs/ooc-core-1.md, `flow/ooc/capture_buffer.sh` at 77b7ba3, runs/ooc-acq-3.md |
| Protocol models | tap store and frame ring pass; four planted faults caught | met | `make model`, Protocol models |
| No unknown control output after reset (Icarus) | 0 unknown samples from 1 us after reset release through the first search | met | `make test` (fourstate) |
| Netlist smoke test | every frame byte for byte at the pins in a reduced drift_plus scenario, and a planted byte caught | met | `make netlist` at 5c7a8b3 |
| Line coverage of rtl/ over the top-level scenarios, 90% for a release | 97.3%, every file at 90% or more (reset_ctrl.sv 93.1%, adc_capture.sv 90.8%) | met | `make -C tests coverage` at 1eb99b2 |

## Known issues


Each item gives the figure, the cause as far as it is known, and what follows.

1. Timing is not closed on the full device. On commit f21e75d with the second floorplan, seeds 2 and 3 routed with core_clk at 83.65 and 81.23 MHz (100 MHz needed), eth_clk at 99.49 and 109.59 MHz (125) and sclk_b at 119.67 and 119.08 MHz (125), with sclk_a, reg_clk, hold and every clock crossing bound met (runs/pnr-2.md). Since then the netlist has grown from 40,685 to 48,265 flip-flops and from 49,312 to 51,204 LUT4 cells (one history per finger, reset trees, windowed tracking, select copies), and no run with a floorplan has converged in router2: its least overuse lay between 470 and 1,952 wires on every seed tried (runs/pnr-3.md, runs/pnr-4.md, runs/pnr-5.md). Without a floorplan, seed 2 of commit e81cc69 routed with core_clk at 69.09 MHz and eth_clk at 83.94 MHz, limited by finger logic placed far from its multipliers. The placed core_clk estimate of the current netlist is 55 to 64 MHz, against about 70 MHz for f21e75d. A congestion map of the current netlist puts about two thirds of the overuse at x 80 to 95, y 80 to 95, at the inner end of the Ethernet region above the bank 4 pins, and most of the rest at x 40 to 71 near the register region (runs/pnr-5.md). The release rule (every clock met on the committed seed and one other) is therefore not met.
2. rx_back reaches 133 MHz out of context only just: with windowed tracking 134.23 MHz on seed 1 and 133.23 MHz on seed 2, 0.01 ns of slack (runs/ooc-rake-4.md). The late paths are rx_ctrl's search_start and chan_est's store enables, and the combiner stays below 6.8 ns. Seeds 3 and 4 were not run with windowed tracking, and before it they gave 128.98 and 122.58 MHz on the same rx_ctrl and chan_est paths (runs/ooc-rake-3.md). The out-of-context top keeps about 460 trace flip-flops that the device drops.
3. The ECP5 PLL lock time could not be found in any document searched. The budget carries the 15 ms recalled by the review, marked assumed, with which the first good frame comes 15.66 ms after the clock returns. 2 ms is met only if the lock time is at most 1.33 ms (Budgets in the specification). Keeping the PLL reference alive through a clock loss was evaluated and rejected, because relocking after the reference returns has no data sheet bound either. The top-level clock_stop scenario uses a 1 ms lock time and measures 1.28 ms. The first board shows the real figure in REACQUIRE_LOCK, the reg_clk cycles from the clock's return to the new LOCK (which include the 10 or 20 us of clock checks before the PLL reset is released), and in REACQUIRE_SEARCH, the cycles to the first search (interface description, Reacquisition time).
4. Interleave alignment cannot find the true A-to-B offset on seven of the 50 channels (ch08, ch12, ch17, ch30, ch33, ch36, ch48), whose energy lies mostly between 0.4 and 0.7 GHz. Each ADC alone samples at 1 GS/s, so a component at f and its image at 1 GHz - f enter the scores with opposite signs, and no rule built from the scores passed (model tests r11, r11_spectral and r11_fraction are listed misses). An alignment source outside the radio profile, such as a common ADC test pattern, needs board facts that the project does not hold.
5. Early-late tracking: the RTL implements the windowed rule of the specification, in which each finger's window sum is compared with a limit formed by shift and add from its amplitude 32 symbols before the window end, and matches the model bit for bit, window sums and limits included. It brings the 1% FER point at +-20 ppm from 21.16 dB with the earlier absolute threshold to 14.55 dB with no floor (runs/fer-3.md). Strong fingers still move more than 7 times in a frame in 25, 13 and 13 of 40 frames on ch17, ch33 and ch36, with every frame good (model test drift_steps, a listed miss). Points between 16 and 23 dB and offsets between 0 and 20 ppm were not run with this rule, and one float receiver miss at 27 dB (ch01, -20 ppm, a detection away from the preamble timing, the same with every rule) was not investigated further. The window position is read from the low bits of the symbol count, so the window length must stay a power of two.
6. Line coverage over the top-level scenarios leaves in reset_ctrl.sv the core clock fault in PLL_WAIT, the sclk faults and restarts in the release states and RESTART in EDGE_START uncovered (8 of 116 lines; 8 of 130 after the LOCK fix, in `make -C tests coverage` run on lock_loss, clock_stop, stale_lock, restart_register and reset_sclk_a only, at 82db269, where reset_ctrl.sv reached 93.8% and reacquire_timer.sv 100%). The unit cases reset_ctrl.<state> apply every one of them.
7. The netlist smoke test compares at the pins only (the trace taps do not exist in a flattened netlist), runs a reduced scenario, and its own DP16KD model stands in for sim/ecp5/DP16KD.v, which does not accept the parameters and widths that synthesis writes.
8. The frame ring protocol model checks one handshake for ring and capture together, while the RTL has one per module; it assumes in-order crossing of each direction's status, which rule 7 and the three-flop synchronisers are there to give, and which only RTL and timing can confirm.
9. MDC runs at exactly 20 reg_clk cycles, the 400 ns minimum of IEEE 802.3 clause 22; an oscillator 50 ppm fast gives 399.98 ns. Dividing by 22 would need the MDIO read budget reworked.
10. Several figures of the external interface budgets are assumed and marked so: the DELAYF tap step (25 ps), the ADC output timing, the RGMII output skew and the board delays.
11. IRQ sits on a bank 8 pin (DOUT/CSON) that may be driven during configuration, and RGMII RXC is not on a clock-capable pin; receive is unused.
12. The Ethernet addresses span several registers, so the host must clear the Ethernet enable while it changes them.
13. The design uses 110 multipliers, 2 more than the estimate's 108, for interleave alignment.
14. rumur is installed from the distribution for `make model` only; it is not needed by `make test`.
15. Fixed: reset_ctrl asserts every sample path reset request in the cycle after the synchronised core PLL LOCK is seen low, in every state, and EDGE_START returns to HOLD on a lost LOCK (unit case reset_ctrl.edge_start passes).
16. The DELAYF simulation model loses bits under Verilator once its delay exceeds the 2 ns bit time (80 taps), so lane data is checked only below 80 taps and the end of the range only as a tap value.
17. Verilator gives the lines inside functions no coverage hits, so the trim and clamp functions of adc_capture.sv (10 lines) count as never covered, and the automatic offset clamp cannot be reached, because the mean of 8-bit samples never leaves [-128, 127].
18. The sustained rate is shown on two channels only. `make rates` delivers every one of 101 maximum frames with 2 us gaps at 90.368 Mb/s on ch44 at +20 and at -20 ppm and on ch41 at -20 ppm, all at 22 dB (runs/rates-2.md). With the earlier absolute rule ch41 lost 6 of 101 frames (runs/rates-1.md). The model screen of other channels was not repeated with the windowed rule.
19. The reset trees, the registered ring port of the deframer, the input stage of chan_est and the capture write tree were measured out of context only (runs/ooc-core-1.md). At full size they were routed only without a floorplan (run A of runs/pnr-5.md), where the finger paths dominate, so their effect on the core paths of known issue 1 is not known.
20. The two correlator banks share one core reset leaf, because acq_correlator passes one rst to both, and that leaf still reaches both edges of the die. rx_back likewise takes one leaf for about 4,000 reset flip-flops spread over the rake. A leaf per bank or per finger needs a reset port per bank in acq_correlator and per finger in rx_back.
21. chan_est now loads the tap store 16 cycles after bus symbol n_t, so rx_back's spine has no spare stage. Any further cycle in chan_est needs another spine stage, and the decisions must still leave rx_back before cycle 30.
22. The capture drain count (4 cycles after the last write) cannot be told from 3 by the capture tests, because the readout starts microseconds after the freeze.
23. Synthesis builds chan_est's window split decode as 5 LUT levels with a synchronous set on the age flops, the worst path of chan_est out of context (152.04 MHz).
24. Synthesis merges identical registers of different instances, and `(* keep *)` on a variable declaration does not prevent it with read_slang, only on the always_ff block. A copy meant to sit beside its own logic (a finger's history, a per-finger decision or bank select) must therefore be written in a kept block, and the eight finger histories cost about 4,700 flip-flops.
25. The floorplan assigns the bottom units by the source file that yosys records in each cell, because yosys names many of their cells after a net of a neighbouring unit. A cell without a source attribute falls back to its name and to the region of its loads, so a change of synthesis version can move cells between regions without an error.
26. A floorplan with the register bus and Ethernet in corners below the lowest RAM row and the side regions cut above it stalled strict legalisation of the static placer on every seed tried, although every region was below 60 % fill. The cause was not found, and the bottom regions share rows instead (runs/pnr-4.md).
27. With the capture buffer rows in their own regions, router2 was left with a few hundred overused wires at the inner edge of the register region, on the reg_file write and read decode nets (runs/pnr-4.md). reg_file now loads each held value from bus_write and a registered select per register decoded from the held SPI address, reset_ctrl has one sclk reset request flop per side, and the capture buffer one copy of its column and row selects per buffer row. Their effect at full size is in runs/pnr-5.md. The longest placed reg_clk to sclk_b path of the fourth floorplan was 7.9 to 8.6 ns against its 8 ns crossing bound, and core_clk to sclk_b 7.1 to 8.1 ns.
28. The reg_file write selects assume that bus_write never comes in the cycle after bus_address changes. spi_slave leaves at least 96 reg cycles between them, and the simulation model asserts it on every write, but nothing outside simulation checks it.
29. The per-side sclk request flops of reset_ctrl have no floorplan rule, so the placer chooses their sides.
30. reset_ctrl sees the core PLL LOCK through a two-flop synchroniser, so a release of sclk_a, sclk_b or core that it requested in the two or three reg cycles before the synchronised LOCK falls still goes ahead, and that domain can leave reset for a few of its own cycles before the request is set again. lock_loss forces LOCK low at the start of RELEASE_SCLK and RELEASE_CORE, and the testbenches let through a release that began less than 100 ns before LOCK fell.
