# sangamon-uwb receiver

This is the FPGA image of an impulse-UWB link receiver for an LFE5U-85F, speed grade 8, in the CABGA554 package. Two 8-bit ADCs, clocked half a sample apart, enter on LVDS at 2 Gsample/s. The core runs at 100 MHz and takes one 20-sample symbol per cycle: it acquires the preamble at every sample phase, aligns the two ADCs, estimates the channel from the pilot, picks the eight strongest paths and runs one rake finger with its own early-late loop per path, combines them by maximal ratio with decision-directed weights, and deframes. Good frames leave as UDP over RGMII, a raw-sample capture can be read out over the same link, and a microcontroller owns the registers over SPI.

Each payload datagram carries application header version 2, which adds the energy and tap offset of every rake finger at the end of its frame to the 16 bytes of version 1. The header is 40 bytes, so a frame is split into parts of at most 1,432 bytes, in place of 1,456, and capture datagrams keep their version 1 header (Receiver interface, UDP formats). tools/uwb_receive.py reads both payload header versions and writes the finger fields of each frame.

| Document | Contents |
|---|---|
| doc/specification.rst | Receiver specification: air frame, arithmetic of every unit, timeline, module ports, budgets |
| doc/interface.rst | Ports and pins, register map, SPI, UDP and capture formats, simultaneous requests |
| doc/user_guide.rst | Bring-up, lane deskew, register programming, capture, status and error handling, host reception of the UDP datagrams |
| doc/clocks_resets.rst | Clock and reset plan, PLL settings, clock crossings and their bounds |
| doc/floorplan.rst | Floorplan regions, the device geometry they follow and the rules that assign cells to them |
| doc/protocol_models.rst | Murphi models of the tap store and the frame ring, and the rules they fixed |
| doc/design_review.rst | Review findings, fixes and the tests that cover them |
| tests/README.md | Testbenches, scenarios and unit tests |
| tools/uwb_receive.py | Host receiver of the payload and capture datagrams, from UDP sockets or a pcap file |
| model/README.md | Bit-exact model, channel set, FER tool and vector formats |
| runs/ | Records of the runs that decided something |

## Building and testing

Test command: `make test`

`make test` is what continuous integration runs (`.ci/run`, which installs what it uses and calls this command). It lints the RTL with Verilator and compiles it with Icarus, runs the model tests, the unit testbenches and the top-level scenarios, runs the host receiver tool on the pcap of the capture scenario and its own unit tests, runs every checker once on a planted error, synthesises the whole design with yosys, packs it for the device with nextpnr and checks the pin plan, and applies the planted-fault table (tests/mutants.tsv) to copies of the tree. A listed known miss is reported and tolerated. Any other failure, a missing tool or an unfinished run fails the target.

Other targets, outside continuous integration:

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the whole design on the committed seed, report and placement picture |
| `make seeds` | the same on seeds 1 to 4 side by side |
| `make place`, `make places` | placement only on the committed seed or on seeds 1 to 4, with the placed netlist, the placer's SDF and flow/worst_paths.py's report of the latest paths by unit and the wire demand map |
| `make model` | the Murphi protocol models and their planted faults |
| `make fer` | the FER campaign of both receivers over the channel set |
| `make -C model fer-self` | the FER of both receivers with every trial aligned as after a start, per channel beside the same trials pre-aligned |
| `make -C model align-link` | trains of 40 maximum frames after a self-aligned start, with and without the B delay correction rules of the model study, at 22 and 14.55 dB and +-20 ppm and at 13.05 dB without offset (about 40 minutes on 3 threads) |
| `make rates` | trains of maximum frames with 2 us gaps at +-20 ppm through the top level on ch44 and ch41, and a capture read out during a train, with the payload rate and latency at the RGMII pins (about 19 minutes with `RATES_JOBS=3`) |
| `make rates-set` | the same trains on ten more channels of the set (about 40 minutes with `RATES_JOBS=3`) |
| `make -C tests coverage` | line coverage of rtl/ over the top-level scenarios |
| `make -C tests random SEEDS="..."` | the clock_random scenario on further seeds, each seed printed with the clocks it drew |
| `make release` | from a clean checkout: synthesis, then seeds 1 to 4 placed and routed beside `make test`, the netlist smoke test, the protocol models, line coverage, `make rates` and `make rates-set`, then the bitstream of the committed seed (not the FER campaign) |

Every stage and every test runner's build reruns when the content of its inputs changes, never on file dates. Build output goes to build/, which is empty in every CI run.

The tools are yosys with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5, Icarus Verilog 13, g++ and python3, and rumur for `make model`.

## Status

Release 1.0 is commit 99fa959. `make release` passed on a clean clone of it in 137 minutes (runs/release-2.md): synthesis, all four seeds placed and routed with every clock, hold and crossing met, `make test`, the netlist smoke test, the protocol models, line coverage, `make rates`, `make rates-set` with its listed misses, and the bitstream of the committed seed. The release includes header version 2 of the payload datagrams, the later change of the requirements. Figures below name the commit and the make target or run record that produced them, and rows marked `make release` at 99fa959 come from that run. What the release does not meet is in the rows marked open or not met and in the known issues, chiefly the sustained rate on the channels where interleave alignment sets a wrong B delay. The commits after the release add the rx_back cases that reach both ends of the finger energy clamp (tests only), the release record, and the model study of a B delay correction from the link (runs/align-1.md, model tools only). `bash .ci/run` passed on a clean clone of c8eab5b in 16 minutes 0 seconds on an otherwise idle machine, on one of 52bea77 in 21 minutes 0 seconds on a machine shared with the release run, and on one of a9bda9f in 18 minutes 42 seconds on an otherwise idle machine.

| Target | Figure | Status | Source |
|---|---|---|---|
| Whole design synthesised and packed for LFE5U-85F-8BG554 with every port on its planned pin and standard | 55 ports on banks 0, 3, 4, 6 and 8 | met | `make test` (synth, pack) |
| LUT, EBR and multiplier estimate (46,000, 132, 108) | 46,526 LUT (29,844 LUT4, 7,882 CCU2C, 459 DPR16X4), 47,892 flip-flops, 96 DP16KD, 110 MULT18X18D at 99fa959 | estimate only | `make release` at 99fa959 |
| Fixed-point loss at 1% FER, at most 1 dB, with the tracking rule of the RTL (windowed) | 0.00 dB at 0 ppm, 0.03 dB at +-20 ppm | met | runs/fer-3.md, `make fer` |
| 1% FER point over the channel set, tracking rule of the RTL | 13.05 dB at 0 ppm, 14.55 dB at +-20 ppm, no error from 23 to 27 dB at +-20 ppm | recorded | runs/fer-3.md |
| FER with the receiver's own alignment after every start, second-detection rule | 1.00% at 13.05 dB and 0 ppm; 13.4% (+20 ppm) and 12.6% (-20 ppm) at 14.55 dB, 6.0% and 3.7% at 30 dB, all but a few frames on nine channels (1.4%, 0.9% and 0.03% pre-aligned) | not met at +-20 ppm, see known issues | runs/fer-4.md, `make -C model fer-self` at a6f75d3 |
| The same with the earlier rules | absolute threshold: 13.46 dB and 21.16 dB with a floor of 0.4 to 0.5% (runs/fer-1.md); windowed with the amplitude at the window end, model only: 13.05 dB and 14.54 dB (runs/fer-2.md) | recorded | runs/fer-1.md, runs/fer-2.md |
| RTL matches the model bit for bit | every symbol's decision, taps and weights in all top-level scenarios | met | `make top` |
| Tracking lag at most 16 symbols | 12 symbols, checked on every tap move | met | `make top`, `make -C tests unit` |
| Good frame on RGMII within 10 us of its last pulse | worst 5.47 us measured in the capture scenario, during readouts, with header version 2 (5.48 us with version 1 at d8db144); 6.32 us derived for the worst interleaving | met | `make top` at 9b20977 and d8db144, Budgets in the specification |
| Link back within 2 ms after a reset of one domain | 10.3 us (eth) to 337.8 us (reg) after resets of sclk_a, sclk_b, core, eth and reg alone, a restart command and a stale-LOCK clock return | met | `make top` at 5c7a8b3 |
| Reacquire within 2 ms of clock return | 1.28 ms measured with a 1 ms PLL lock time; 2 ms holds for a lock time up to 1.33 ms; REACQUIRE_LOCK reads 1,020.08 us and REACQUIRE_SEARCH 1,250.54 us in the same scenario | open, see known issues | `make top` (clock_stop) at a12f8f1, Budgets |
| 90 Mb/s payload with 2 us gaps at +-20 ppm | at 99fa959 every train of `make rates` delivers 101 of 101 maximum frames at 90.368 Mb/s at the RGMII pins, worst latency 0.744 us, and 24 of 24 with a whole capture read out during the train, worst latency 5.33 us; of the 19 trains of `make rates-set` on ten further channels, 6 deliver every frame (worst latency 0.743 us) and 13 lose 4 to 101 frames where interleave alignment sets a wrong B delay | not met on every channel, see known issues 4 and 18 | runs/release-2.md (`make rates` and `make rates-set` in `make release` at 99fa959), runs/rates-3.md |
| Every clock met on the full device, hold too, and every crossing within its bound | met on all four seeds at 99fa959: committed seed 2 core_clk 108.92, eth_clk 138.70, reg_clk 118.69, sclk_a 133.62, sclk_b 135.91 MHz; seeds 1, 3 and 4 core_clk 118.72, 108.92 and 122.79 MHz; no hold violation; the longest crossing 5.26 ns against 8 ns (seed 1, reg_clk to sclk_b) | met | runs/release-2.md (`make release` at 99fa959), runs/pnr-7.md, runs/pnr-8.md |
| Out-of-context units at 133 MHz | rake_finger 199.2, acq_correlator 190.7, rx_ctrl 216.0, deframer 209.5, capture_buffer 192.05 (core) and 186.43 (eth) MHz at earlier commits; rx_front 160.21 MHz (seed 1) at fbe0cd7; chan_est 151.81 and 154.92 MHz and rx_back 138.72 and 140.77 MHz (seeds 1 and 2) | met on seeds 1 and 2, see known issue 2 | `flow/ooc/*.sh` at fbe0cd7, runs/ooc-core-2.md (rx_back at d9670b9, chan_est at 1cfd999), runs/ooc-rake-4.md, runs/ooc-core-1.md, `flow/ooc/capture_buffer.sh` at 77b7ba3, runs/ooc-acq-3.md |
| Protocol models | tap store and frame ring pass; four planted faults caught | met | `make model` in `make release` at 99fa959, Protocol models |
| Planted faults, at least three caught and one of them in the constraints | 17 live rows caught, one in the constraints and one in each of rake_finger, combiner, chan_est, rx_ctrl, acq_bank, interleave_align, frame_ring, capture_buffer and async_fifo; none missed and 5 equivalent, of 22 | met | `make mutants` at d8db144 and in `make release` at 99fa959, runs/mutants-1.md, runs/mutants-2.md |
| No unknown control output after reset (Icarus) | 0 unknown samples from 1 us after reset release through the first search | met | `make test` (fourstate), in `make release` at 99fa959 |
| Bitstream of the committed seed packs | ecppack on the routed seed 2, 1,407,718 bytes compressed | met | `make release` at 99fa959 |
| Netlist smoke test | every frame byte for byte at the pins in a reduced drift_plus scenario, and a planted byte caught | met | `make netlist` in `make release` at 99fa959 |
| ADC lanes deskewed by the board firmware through the lane scan | 32 lanes skewed by -713 to 701 ps with 600 ps of uncertainty around every change, 16 of them failing at the default tap; every chosen tap within 2 taps of its eye centre, link 271 us after RESTART, every frame after the first one after alignment delivered (14 of 14) | met in simulation | `make top` (lane_deskew) at 3782c46, runs/io-1.md |
| External interface budgets, assumed figures marked | ADC lanes 0.48 ns of margin after the scan (-0.22 ns at the default tap), RGMII 0.14 ns at the FPGA pins and 0.24 ns at the PHY, SPI MISO 19 ns at 10 MHz, MDIO 197 ns driving and 46 ns reading | budgeted, see known issues 10, 32 and 33 | Budgets in the specification, runs/io-1.md |
| Line coverage of rtl/ over the top-level scenarios, 90% for a release | 97.7% at 99fa959, every file at 90% or more (lowest cdc_event.sv 90.5%, acq_bank.sv 92.8%, reset_ctrl.sv 93.8%) | met | `make -C tests coverage` in `make release` at 99fa959 |

## Known issues


Each item gives the figure, the cause as far as it is known, and what follows.

1. Fixed: every clock is met on the full device, with hold and every crossing bound, on all four seeds of the release run of 99fa959, release 1.0 (core_clk 118.72, 108.92, 108.92 and 122.79 MHz on seeds 1 to 4, runs/release-2.md), and before it of 77d7177 (runs/release-1.md), whose figures follow. The committed seed 2 gives core_clk 121.36 MHz (100 needed), eth_clk 135.10 (125), reg_clk 127.11 (50), sclk_a 134.28 (125) and sclk_b 136.50 (125), and seeds 1, 3 and 4 give core_clk 133.08, 129.62 and 124.84 MHz with every other clock met. The thinnest margin is sclk_a on seed 1 (126.09 MHz). router2 had stalled at 1,000 to 2,000 overused wires on every floorplanned run before (runs/pnr-1.md to runs/pnr-7.md). The run that closed it has the capture buffer organised by column, so that the bottom band carries one copy of the symbol bus instead of twelve, regions for the frame ring's RAMs and the rake's reset leaf, the rx_ctrl and chan_est changes of known issue 2, and router1 in place of router2. How much each contributed was not separated. On the committed seed the latest core_clk paths are chan_est's split decode into its age flip-flops (8.24 ns) and the deframer's frame end into rx_ctrl. The 250 MHz edge clocks drive only the IDDRX2F in the I/O logic, which nextpnr does not time (known issue 10). With header version 2 (d766fc0) the sclk_a to reg_clk crossing missed its 8 ns bound on every seed (8.33 to 11.17 ns), because a reg_clk flip-flop of the sclk_a status crossing was named after the sclk_b crossing and held on the B side, and its LUT followed it. reg_clk flip-flops of the sample clock crossings now take the side of the sample clock flip-flops that feed them (32d597d), and `make seeds` at 32d597d meets every clock, hold and crossing on all four seeds, core_clk 108.92 to 122.79 MHz (sclk_a to reg_clk 3.13 to 3.32 ns, runs/pnr-8.md).
2. Fixed on seeds 1 and 2, with little margin: rx_back and chan_est reach 133 MHz out of context. At d9670b9 rx_back gives 138.72 and 140.77 MHz (`flow/ooc/rx_back.sh`), and at 1cfd999, whose chan_est is that of d9670b9, chan_est gives 151.81 and 154.92 MHz (`flow/ooc/chan_est.sh`, runs/ooc-core-2.md). At fbe0cd7 they gave 123.90 and 138.60 MHz, and 132.82 and 149.05 MHz. rx_back's seed 1 was limited by rx_ctrl's restart compare, a 32-bit equality in four LUT levels in front of a 3.4 ns net into restart_pending and search_start (8.07 and 7.27 ns, the first named det_valid by synthesis), and chan_est's seed 1 by the test of the round winner into the synchronous reset of its record registers (7.53 ns). rx_ctrl now compares in registers a cycle ahead, and chan_est forms the round test a cycle earlier from per-finalist flags, with every cycle of behaviour unchanged. A frame start decision of one LUT from input-stage flags gave 145.99 MHz on seed 1 but 117.74 MHz on seed 2, because frame_over then reached flags placed beside the ports across the die, so it was taken out. frame_over, which takes df_end from the deframer in the cycle of the last decision and loads about 40 control flip-flops, is the next weak path of rx_ctrl. The spread between seeds comes from placement (rx_back gave 128.98 and 122.58 MHz on seeds 3 and 4 before windowed tracking, runs/ooc-rake-3.md). Seeds 3 and 4 were not run at d9670b9. The full design with these changes routes and meets core_clk on four seeds (known issue 1). The out-of-context top keeps about 460 trace flip-flops that the device drops.
3. The ECP5 PLL lock time could not be found in any document searched. The budget carries the 15 ms recalled by the review, marked assumed, with which the first good frame comes 15.66 ms after the clock returns. 2 ms is met only if the lock time is at most 1.33 ms (Budgets in the specification). Keeping the PLL reference alive through a clock loss was evaluated and rejected, because relocking after the reference returns has no data sheet bound either. The top-level clock_stop scenario uses a 1 ms lock time and measures 1.28 ms. The first board shows the real figure in REACQUIRE_LOCK, the reg_clk cycles from the clock's return to the new LOCK (which include the 10 or 20 us of clock checks before the PLL reset is released), and in REACQUIRE_SEARCH, the cycles to the first search (interface description, Reacquisition time).
4. Interleave alignment cannot find the true A-to-B offset on seven of the 50 channels (ch08, ch12, ch17, ch30, ch33, ch36, ch48), whose energy lies mostly between 0.4 and 0.7 GHz, and misses it at many fractional positions on ch21 and ch29. Each ADC alone samples at 1 GS/s, so a component at f and its image at 1 GHz - f enter the scores with opposite signs, and no rule built from the scores passed (model tests r11, r11_spectral and r11_fraction are listed misses). With every trial aligned as after a start, a wrong offset costs almost nothing at 0 ppm (80 misses of 8,000 at 13.05 dB against 76 pre-aligned, none at 30 dB). At +-20 ppm the nine channels lose every frame one sample off at 14.55 dB and half to four fifths of them at 30 dB, so the FER over the channel set is 13.4% and 12.6% at 14.55 dB and 6.0% and 3.7% at 30 dB, against 1.4%, 0.9% and 0.03% pre-aligned (runs/fer-4.md, `make -C model fer-self` at a6f75d3). Alignment now takes the table of the second detection after a start, which removed the misses of a partly filled first block on the other 41 channels, worth 47 and 50 frames of 8,000 at 14.55 dB and +-20 ppm. A path-energy rule and smoothed pair rules were compared and not taken (runs/fer-4.md). An alignment source outside the radio profile, such as a common ADC test pattern, needs board facts that the project does not hold, and a realignment after failed frames would need a frame status in rx_front.
5. Early-late tracking: the RTL implements the windowed rule of the specification, in which each finger's window sum is compared with a limit formed by shift and add from its amplitude 32 symbols before the window end, and matches the model bit for bit, window sums and limits included. It brings the 1% FER point at +-20 ppm from 21.16 dB with the earlier absolute threshold to 14.55 dB with no floor (runs/fer-3.md). The model test drift_steps (a listed miss) still finds a finger that moves more than 7 times in a frame in 25, 13 and 13 of 40 frames on ch17, ch33 and ch36 at +-20 ppm, with every frame good, and no move at all at 0 ppm. In 50 of the 58 finger-frames above 7, a finger 1.6 to 9.3 dB below finger 0 follows the drift exactly (net 5 samples) but steps forward, back and forward again at most whole-sample crossings, because on these channels the limit is reached before the half-sample point. In the other 8 a weak finger, whose limit sits at the floor, walks 20 to 35 samples away against the drift, and on the four channels of the test 72 of 1,246 finger-frames end more than one sample off the drift in this way. Refusing reversals for 4 windows, or every move against the drift, lowers the 1% FER point of the three channels from 14.24 to 14.17 dB (4,000 frames per point), below the 0.1 dB that was set beforehand as a cost, and refusing every move against the drift moves the point of the whole set from 14.64 to 14.63 dB, so the rule is kept (runs/drift-steps-1.md). The test's bound of one move per sample of drift and one more is therefore not a property of the rule of the specification, and the test stays as it is. The clock offset itself costs the three channels 2.35 dB (1% at 11.89 dB without offset), and the cause of the other 2.28 dB was not analysed. Whole-sample taps against a template fixed at the estimate leave a finger up to half a sample off between crossings, which is one likely part. Points between 16 and 23 dB and offsets between 0 and 20 ppm were not run with this rule, and one float receiver miss at 27 dB (ch01, -20 ppm, a detection away from the preamble timing, the same with every rule) was not investigated further. The window position is read from the low bits of the symbol count, so the window length must stay a power of two.
6. Line coverage over the top-level scenarios leaves in reset_ctrl.sv the core clock fault in PLL_WAIT, the sclk faults and restarts in the release states and RESTART in EDGE_START uncovered (8 of 130 lines over every scenario in `make -C tests coverage` at fbe0cd7, 93.8%). The unit cases reset_ctrl.<state> apply every one of them.
7. The netlist smoke test compares at the pins only (the trace taps do not exist in a flattened netlist), runs a reduced scenario, and its own DP16KD model stands in for sim/ecp5/DP16KD.v, which does not accept the parameters and widths that synthesis writes.
8. The frame ring protocol model checks one handshake for ring and capture together, while the RTL has one per module; it assumes in-order crossing of each direction's status, which rule 7 and the three-flop synchronisers are there to give, and which only RTL and timing can confirm.
9. MDC runs at exactly 20 reg_clk cycles, the 400 ns minimum of IEEE 802.3 clause 22; an oscillator 50 ppm fast gives 399.98 ns. Dividing by 22 would need the MDIO read budget reworked.
10. Several figures of the external interface budgets are assumed and marked so (Budgets in the specification): the DELAYF tap step (25 ps), the static lane offset of the ADC and board (0.75 ns), the ADC jitter and drift, every RGMII 2.0 figure (the document is not held), the ODDRX1F output skew, the PLL phase error, the clock tree difference at bank 4, the duty-cycle distortion, the PHY's setup and hold, the LVCMOS33 buffer delays, the pin routes of the full design and the board delays. The ADC test pattern in which every lane toggles is assumed as well, since no ADC data sheet is held.
11. IRQ sits on a bank 8 pin (DOUT/CSON) that may be driven during configuration, and RGMII RXC is not on a clock-capable pin; receive is unused.
12. The Ethernet addresses span several registers, so the host must clear the Ethernet enable while it changes them.
13. The design uses 110 multipliers, 2 more than the estimate's 108, for interleave alignment.
14. rumur is installed from the distribution for `make model` only; it is not needed by `make test`. `make release` runs `make model`, so a machine without rumur fails the release, which is how the first release run ended (runs/release-1.md).
15. Fixed: reset_ctrl asserts every sample path reset request in the cycle after the synchronised core PLL LOCK is seen low, in every state, and EDGE_START returns to HOLD on a lost LOCK (unit case reset_ctrl.edge_start passes).
16. The DELAYF simulation model used an intra-assignment delay, which Verilator runs as a blocking wait, so it lost every change that came within the delay of the previous one (beyond 80 taps on clean data, and from about 32 taps on the lanes of the lane_deskew scenario, whose changes come at random times). It now queues each change with its due time. A small Verilator test with 0.8 ns pulses at 78 taps lost 20 of 64 bits with the old model and none with the queue. adc_capture.delay still checks lane data below 80 taps only and the end of the range (127) as a tap value, and lane_deskew sweeps taps 0 to 76, so the model beyond 80 taps has not been run on lane data.
17. Verilator gives the lines inside functions no coverage hits, so the trim and clamp functions of adc_capture.sv (10 lines) count as never covered, and the automatic offset clamp cannot be reached, because the mean of 8-bit samples never leaves [-128, 127].
18. The sustained rate holds only where interleave alignment sets the true B delay. In 22 top-level trains of 101 maximum frames at 22 dB and +-20 ppm on eleven channels, the eight with the true B delay delivered every frame at 90.368 Mb/s (ch03, ch41 and ch44 at both offsets, ch08 at +20 and ch48 at -20 ppm), and the 14 with a wrong one lost 6 to 101 frames to frame check errors (ch08 at -20 ppm, ch12, ch17, ch21, ch30, ch33 and ch36 at both offsets, ch48 at +20 ppm), which are listed misses of `make rates-set` (runs/rates-3.md, commits d4c1af1 and 4b32604). In the release run of 77d7177 the same trains gave the same split except ch36 at -20 ppm, where alignment set B delay 37 against the true 39 and yet every frame was delivered (worst latency 0.741 us), so 6 trains passed and 13 lost frames, and rates_ch36_minus has left the miss list (runs/release-1.md). The RTL matched the model on every symbol, and the model on the same pin samples with the true B delay forced lost none of those frames. Counted over 200 starts with random fractional pulse positions at 22 dB, alignment finds the true B delay always on 40 channels, in 199 of 200 on ch10, about 65% on ch29, 16 to 54% on ch08, ch12, ch21, ch30 and ch48, and never on ch17, ch33 and ch36, with about the same counts at 40 dB. ch10, ch21 and ch29 therefore add to the seven channels of item 4. A capture read out during a train at +20 and at -20 ppm on ch44 left every frame delivered with a worst latency of 5.09 us. ch10, ch29 and 37 other channels were screened in the model only, with one start each, and only 22 dB was run.
19. The reset trees, the registered ring port of the deframer, the input stage of chan_est and the capture write tree were measured out of context (runs/ooc-core-1.md) and at full size as placements (runs/pnr-6.md), where the correlator reset leaf was among the latest core_clk paths until each bank took its own leaf. In the routed seeds of the release none of them is among the 50 latest core_clk endpoints (runs/pnr-7.md).
20. rx_back takes one core reset leaf for about 4,000 reset flip-flops spread over the rake. The floorplan holds the leaf at the rake's centre (region back_reset), and in the routed seeds of the release no reset path is among the 50 latest core_clk endpoints (runs/pnr-7.md). Left free, the placer had put it at one corner, 130 tiles from the farthest combiner flip-flops. A leaf per finger would need a reset port per finger in rx_back. Each correlator bank has its own leaf on its own side.
21. chan_est now loads the tap store 16 cycles after bus symbol n_t, so rx_back's spine has no spare stage. Any further cycle in chan_est needs another spine stage, and the decisions must still leave rx_back before cycle 29, because rx_ctrl compares the restart symbol a cycle ahead (rx_back stops elaboration otherwise).
22. The capture drain count (4 cycles after the last write) cannot be told from 3 by the capture tests, because the readout starts microseconds after the freeze.
23. Synthesis builds chan_est's window split decode as 5 LUT levels with a synchronous set on the age flops, which was the worst path of chan_est out of context at 152.04 MHz (runs/ooc-core-1.md). At fbe0cd7 the worst path on seed 1 was the store stage into the synchronous reset of the pick and amplitude registers, which is also the latest core_clk path of the last full-size placement (runs/pnr-6.md). The test of the round winner is now formed from per-finalist flags a cycle earlier, and at 1cfd999 the split decode into the age flops is again the worst path of chan_est on seed 1 (6.59 ns, 151.81 MHz, runs/ooc-core-2.md). On seed 2 of rx_back at d9670b9 the same reset is still the worst path (7.10 ns), now through the step 10 restart that takes priority over a store. In the release's routed seed 2 the split decode into the age flops is the latest core_clk path of the whole design (8.24 ns, 121.36 MHz, runs/release-1.md).
24. Synthesis merges identical registers of different instances, and `(* keep *)` on a variable declaration does not prevent it with read_slang, only on the always_ff block. A copy meant to sit beside its own logic (a finger's history, a per-finger decision or bank select) must therefore be written in a kept block, and the eight finger histories cost about 4,700 flip-flops.
25. The floorplan assigns flip-flops, carry chains and LUT RAM by instance path or by the source file that yosys records, because yosys names many cells after a net of a neighbouring unit. A LUT outside a carry chain or LUT RAM takes only the region of its loads and is left free when they lie in several regions. A cell without a source attribute falls back to its name, so a change of synthesis version can still move flip-flops between regions without an error.
26. A floorplan with the register bus and Ethernet in corners below the lowest RAM row and the side regions cut above it stalled strict legalisation of the static placer on every seed tried, although every region was below 60 % fill. The cause was not found, and the bottom regions share rows instead (runs/pnr-4.md).
27. With the capture buffer rows in their own regions, router2 was left with a few hundred overused wires at the inner edge of the register region, on the reg_file write and read decode nets (runs/pnr-4.md). reg_file now loads each held value from bus_write and a registered select per register decoded from the held SPI address, reset_ctrl has one sclk reset request flop per side, and the capture buffer one copy of its column and row selects per buffer row. Their effect at full size is in runs/pnr-5.md. router2 is no longer used (known issue 1). The longest placed reg_clk to sclk_b path of the fourth floorplan was 7.9 to 8.6 ns against its 8 ns crossing bound, and core_clk to sclk_b 7.1 to 8.1 ns.
28. The reg_file write selects assume that bus_write never comes in the cycle after bus_address changes. spi_slave leaves at least 96 reg cycles between them, and the simulation model asserts it on every write, but nothing outside simulation checks it.
29. The per-side sclk request flops of reset_ctrl have no floorplan rule, so the placer chooses their sides.
30. Fixed: the detection count of CORE_STATUS_0 (bits 31:16) stops at 0xFFFF and returns to 0 on CLEAR, as the interface description states, where it used to wrap and to clear only on a core reset. The capture scenario forces the count to 65,532 inside the core, requires 0xFFFF after five more detections, and after CLEAR requires a count bounded by the detections on the symbol bus since the write; with the RTL before the fix it failed on both (runs/mutants-2.md). The deframer counters (CORE_STATUS_1 to CORE_STATUS_3) saturate by the same rule, but no test takes them near 0xFFFF.
31. After every start of the sample path the lane taps load 0 and walk to their register values at one tap per two sclk cycles, up to 2.03 us for tap 127. The core is released a few reg cycles after the sclk domains and the first correlator block begins 64 symbols after the aligner starts, so a tap above about 60 can still be moving when the first preamble is used for alignment, and a lane whose eye does not contain tap 0 can then deliver wrong bits. This follows from adc_capture and the start-up order and was not simulated. The top-level scenarios use taps inside the eye from tap 0.
32. The lane scan shows whether a lane's sample is stable and toggling, not which bit time it samples, because the test pattern repeats every two bit times. The procedure therefore takes an eye centred below 40 taps as the lane's own bit time and one at 40 taps or more as the previous one, which holds for a static lane offset within the assumed 0.75 ns and a tap within 25 percent of the assumed 25 ps. A larger offset or another tap step makes lanes sample different sample pairs, which only the frames show.
33. The lane_deskew scenario sweeps taps 0 to 76 in steps of 4, because the DELAYF model was never run on lane data beyond 80 taps. Lanes whose eyes are both cut by that range are placed by the eye width of the other lanes (Budgets, ADC LVDS capture). On the device a sweep of all 128 taps needs that rule only for eyes wider than 46 taps.
34. The SPI and MDIO pin paths were measured out of context (`flow/ooc/io_pins.sh`). In the routed committed seed of the release the MDIO pin reaches its first synchroniser flop in 3.13 ns (the asynchronous table of flow/pnr_report.py), and the SPI pin paths were not extracted from it. Their first synchronizer flops and output flops are fabric flops, not I/O registers, so their pin delays depend on placement, and the budgets carry allowances for it. nextpnr gives no delay for the LVCMOS33 buffers.
35. No item of the RGMII transmit budget comes from a routed design. nextpnr-ecp5 has no timing arc through the I/O logic or between the eth and 90 degree clock trees, so the ODDRX1F clock-to-out and the TXC to TXD skew at the pins are data sheet and assumed figures only. The placement of the six ODDRX1F in their own I/O logic is checked in every `make pack`.
36. In lane_deskew the first frame that started after the receiver aligned (frame 22, 8.6 us after alignment) ended as a header error in the RTL and in the model alike, and every later frame was delivered. The first search block after alignment started inside the frame before it, which may have cost that preamble. It was not investigated further, and the scenario requires every good frame from the second one after alignment.
37. reset_ctrl sees the core PLL LOCK through a two-flop synchroniser, so a release of sclk_a, sclk_b or core that it requested in the two or three reg cycles before the synchronised LOCK falls still goes ahead, and that domain can leave reset for a few of its own cycles before the request is set again. lock_loss forces LOCK low at the start of RELEASE_SCLK and RELEASE_CORE, and the testbenches let through a release that began less than 100 ns before LOCK fell.
38. Fixed: every rx_back case compares each change of the receiver state with the model's, in order and at one delay per kind of change, and rx_back.header_error adds the return from HEADER to SEARCH after a header error. Planted faults 13 and 19 now fail rx_back.drift and their rows are live (runs/mutants-2.md). A return to ALIGN and the delimiter time-out are still not compared, and the top-level testbench checks only that CORE_STATUS_0 bits 2:0 hold one of SEARCH to PAYLOAD while the receiver is aligned, not which one.
39. Fixed: frame_ring commits 16 frames after an eth reset and after a core reset before the first pop, requires a 17th to be refused, and checks that the 16 are popped in order with their bytes and descriptor fields. Planted fault 16 now fails it at the sixth commit and its row is live (runs/mutants-2.md).
40. `make test` runs 17 planted-fault rows and one planted runner check, 7 at a time. With them `bash .ci/run` took 18 minutes 42 seconds on a clean clone of a9bda9f and 16 minutes 0 seconds on one of c8eab5b, each on an otherwise idle machine and within the aim of 20 minutes, but 24 minutes 19 seconds on one of d766fc0 and 24 minutes 57 seconds on one of 726b600 on a machine shared with place and route and release runs, and 26 minutes 8 seconds on one of 7a7c4e2. On one shared core, one at a time, the planted rows took 1,991 s, most of it the Verilator build of each testbench (runs/mutants-1.md).
41. Both ends of the finger energy clamp are now reached and compared with the model in rx_back unit cases, and the tap offset clamp cannot be reached at either end. Samples are 8 bits and templates 9 bits, so abs(P_i) is at most 4 x 256 x 128 = 2^17, and A0_i is at most 123,008, because a template shift of 7 leaves every g[k] within 248. Each update moves Af_i a 32nd of the way toward 16 d P_i without passing it, so Af_i stays within 2^21 either way and Af_i >>> 4 within 2^17. The energy is clamped to 65,535 from Af_i = 2^20, which needs d P_i near 2^16 or more over the last few tens of symbols and therefore a mean sample magnitude of at least 64 over the finger's four samples. The model's signal scale puts the strongest sample of a channel at 24 to 42 LSB, so only a path near full scale reaches it. An energy of 0 from a negative amplitude needs d P_i below zero over those symbols, which happens on a weak finger whose prompt output is mostly noise and on a path whose sign has turned against the others since the estimate. Taps lie in 0 to 54, so u_i - u_i(n_t) stays within 54 either way and never meets the clamp to -128 and 127. The RTL forms the 8-bit difference without it, and the code is left as it is.

    rx_back.full_scale runs ch07 at -20 ppm with both ADC gains at 5, where the strongest samples clip, and finger 0 ends all three frames at energy 65,535 (Af_0 from 1,208,514 to 1,342,433). On the same input `+gain=2` and `+gain=3` give no field of 65,535, `+gain=4` ends finger 0 at 65,014 at most (Af_0 of 1,040,238, just below 2^20), and `+gain=4.5` clamps all three frames. rx_back.inverted_path runs ch30 at -20 ppm and inverts every path from 7 samples on from the first payload chip of the last frame, which still decodes good, and three fingers end it at energy 0 from Af of -29,111, -7,663 and -7,151. Both cases fail unless their end is reached. rx_back.drift and rx_back.header_error also end 5 fields each at 0 from small negative amplitudes of weak fingers (lowest -74 and -69), and every rx_back case now counts these fields and logs the amplitude behind each field. In copies of the tree at aeb781e, an upper clamp moved from bit 20 to bit 21 of Af in combiner.sv failed rx_back.full_scale alone (energy 16,315 for 65,535 on finger 0), and the sign test removed from the energy made negative amplitudes report 65,535 and failed rx_back.full_scale, rx_back.inverted_path, rx_back.drift and rx_back.header_error. The figures come from the unit tests of a `make test` at aeb781e, whose steps ran with -j2 and MUTANT_JOBS=2 on two cores of a shared machine and passed in 47 minutes, and from rx_back.full_scale run by hand on the same test files with the gains named. The two cases take about 2 s each, and their four planted runs about as long. The top-level scenarios still never reach 65,535, so that line of combiner.sv stays uncovered in `make -C tests coverage`, which was not rerun, and they were not checked for a negative amplitude at a frame end. A finger whose amplitude has gone negative reports energy 0, and if its tap has not moved, a host cannot tell it from an idle finger. With its amplitude negative, the early-late sum d (E_i - L_i) of the finger changes sign too, so its tracking pushes it away from its path. In rx_back.inverted_path the frame ends 544 symbols after the inversion and those three fingers did not move, and longer frames were not run.
42. Fixed: `make rates-set` now runs with header version 2. In the release run of 99fa959 it gave 6 passed and 13 listed misses, with every train delivering exactly as many frames as with version 1 at 77d7177 and worst latencies of 0.729 to 0.744 us (runs/release-2.md). `make netlist` passed in the same run, and its link checker reads the version 2 header but has no model to compare the finger values with. The budget gives 0.39 us more for the worst interleaving with the 40-byte header (6.32 us) and a payload load of 10.3 percent of the link in place of 10.0 (Budgets in the specification). The padding branch of eth_tx was removed, because no payload datagram is shorter than the Ethernet minimum now.
43. The finger fields add to synthesis what it used to remove. At 9b20977 `make synth` gives 46,526 LUT (29,844 LUT4, 7,882 CCU2C, 459 DPR16X4), 47,892 flip-flops, 96 DP16KD and 110 MULT18X18D, and the same target on a checkout of ebe8558, where this change starts, gives 46,047 LUT (29,505, 7,860, 411) and 47,479 flip-flops. Before the change eth_tx did not read the finger fields, so synthesis removed them from the descriptor FIFO and the combiner. Now the combiner holds them in 192 frame-end flip-flops at the rake, the descriptor FIFO takes 48 more DPR16X4 and eth_tx keeps a 192-bit copy for the datagram under way, and its header multiplexer grows from 66 to 90 bytes. The descriptor write carries them from the rake to the frame ring in one core cycle, straight from their registers. The bottom band that holds the frame ring and eth_tx is where router2 overuse concentrated. At 32d597d the design with these fields routes with router1 and meets every clock on all four seeds (runs/pnr-8.md).
44. Fixed: release 1.0 is commit 99fa959. `make release` on a clean clone of it passed every step in 137 minutes (runs/release-2.md). Two earlier release runs failed: that of ebe8558 stopped in `make model` because rumur was not installed (known issue 14), and that of 77d7177 failed the verdict of `make rates-set`, because rates_ch36_minus, listed as a known miss, delivered every frame (runs/release-1.md).
45. A correction of the B delay from the link after alignment was studied in the model only (runs/align-1.md, `make -C model align-link` at 4a505a2 and 14fc499). The rule that steps to the next candidate when the summed finger amplitudes collapse after the first tap move of finger 0, or when a failed frame shows a milder drop, lost 0.30 to 0.43 frames per 40-frame train at 22 dB and +-20 ppm against 2.5 to 3.0 without it, and none after its last step, but the search still loses a frame or more per candidate, so a train on the nine channels of item 4 does not deliver every frame. With the true delay the amplitudes of ch42 at -20 ppm come back to only 0.73 to 0.85 of their first peak, so the rule steps away from a true first choice on 5 of 8 starts there, and at the 1% FER point it made 26 to 50 such steps per 400 starts. The rule is in neither the specification nor the RTL.
