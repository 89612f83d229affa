# sangamon-uwb receiver

This is the FPGA image of an impulse-UWB link receiver for an LFE5U-85F, speed grade 8, in the CABGA554 package. Two 8-bit ADCs, clocked half a sample apart, enter on LVDS at 2 Gsample/s. The core runs at 100 MHz and takes one 20-sample symbol per cycle. It acquires the preamble at every sample phase, aligns the two ADCs, estimates the channel from the pilot and picks the eight strongest paths. One rake finger with its own early-late loop runs per path, and the fingers are combined by maximal ratio with decision-directed weights before the deframer. Good frames leave as UDP over RGMII, a raw-sample capture can be read out over the same link, and a microcontroller owns the registers over SPI.

Each payload datagram carries application header version 2, which adds the energy and tap offset of every rake finger at the end of its frame to the 16 bytes of version 1. The header is 40 bytes, so a frame is split into parts of at most 1,432 bytes in place of 1,456, and capture datagrams keep their version 1 header (Receiver interface, UDP formats). tools/uwb_receive.py reads both payload header versions and writes the finger fields of each frame.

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
| runs/ | Records of the runs that decided something, and the later history of their known issues |

## Building and testing

Test command: `make test`

Continuous integration runs `make test` through `.ci/run`. It lints the RTL with Verilator and compiles it with Icarus, runs the model tests, the unit testbenches, the top-level scenarios and the host receiver tool on the capture scenario's pcap, and runs every checker once on a planted error. It then synthesises the design with yosys, packs it with nextpnr, checks the pin plan and applies the planted-fault table (tests/mutants.tsv) to copies of the tree. A listed known miss is reported and tolerated, and any other failure, a missing tool or an unfinished run fails the target.

The other targets run outside continuous integration.

| Target | What it does |
|---|---|
| `make full` | synthesis, place and route of the whole design on the committed seed, report and placement picture. Fails unless flow/pnr_report.py finds every check met: every fabric clock timed at the derived constraint of the clock chapter and met, no hold violation, every crossing and edge clock control pin within its bound, nextpnr exit status 0 |
| `make seeds` | the same on seeds 1 to 4 side by side. Each run's summary.md lists its unmet checks, and the target does not fail on them |
| `make place`, `make places` | placement only on the committed seed or on seeds 1 to 4, with the placed netlist, the placer's SDF, the report of flow/worst_paths.py by unit and the wire demand map |
| `make model` | the Murphi protocol models and their planted faults |
| `make fer` | the FER campaign of both receivers over the channel set, with the running-template rule of the specification |
| `make -C model fer-self` | the FER of both receivers with every trial aligned as after a start, per channel beside the same trials pre-aligned, with the running-template rule |
| `make -C model fer-windowed`, `make -C model fer-self-windowed` | the same two campaigns with the windowed rule of release 1.0 |
| `make -C model align-link` | trains of 40 maximum frames after a self-aligned start, with and without the B delay correction rules of the model study, at 22 and 14.55 dB and +-20 ppm and at 13.05 dB without offset (about 40 minutes on 3 threads) |
| `make -C model fer-running`, `make -C model trains-running` | the FER campaign and the model trains of the running-template rule (about 40 minutes on 7 threads) |
| `make -C model align-errors`, `make -C model align-check` | the interleave alignment errors over the channel set for each alignment rule, and the checks of the edge window rule |
| `make rates` | trains of maximum frames with 2 us gaps at +-20 ppm through the top level on ch44 and ch41, and a capture read out during a train, with the payload rate and latency at the RGMII pins (about 19 minutes with `RATES_JOBS=3`) |
| `make rates-set` | the same trains on twelve more channels of the set (about 50 minutes with `RATES_JOBS=3`) |
| `make -C tests coverage` | line coverage of rtl/ over the top-level scenarios |
| `make -C tests random SEEDS="..."` | the clock_random scenario on further seeds, each seed printed with the clocks it drew |
| `make release` | from a clean checkout: synthesis, seeds 1 to 4 placed and routed beside `make test`, the netlist smoke test, the protocol models, line coverage, `make rates` and `make rates-set`, then the bitstream of the committed seed (not the FER campaign). Fails unless all four seeds are routed and reported, the committed seed meets every check of `make full`, and at least one other seed does |

Every stage and every test runner's build reruns when the content of its inputs changes, never on file dates. Build output goes to build/, which is empty in every CI run. The tools are yosys with read_slang, nextpnr-ecp5 0.11, ecppack, Verilator 5, Icarus Verilog 13, g++ and python3, and rumur for `make model`.

## Status

Release 1.3 is commit cfcf8a5. It is release 1.2 with one mend at the SPI port: a transfer whose spi_cs_n fell before reg left reset is ignored, with spi_miso at 0 until spi_cs_n rises, where before the port took it up in its middle (Receiver interface, SPI transfers, and runs/spi-1.md). Its RTL is that of 3be8346, and cfcf8a5 adds only the 4-hour place and route time-out. `make release` passed on a clean clone of cfcf8a5 in 168 minutes (runs/release-6.md), and the rows marked cfcf8a5 come from that run. An earlier release run of 3be8346 routed all four seeds, but the 3-hour time-out of that commit stopped seed 3 while it wrote its results (runs/release-5.md).

Release 1.2 is commit c665e46. `make release` passed on a clean clone of it in 111 minutes (runs/release-4.md), and the rows marked `make release` at c665e46 come from that run. Its RTL differs from release 1.3 only in spi_slave.sv. Release 1.1 is commit b037236 (runs/release-3.md) and release 1.0 commit 99fa959 (runs/release-2.md).

Release 1.2 changes three things. Acquisition blocks last five code periods and take the samples of the first four, and the first search block after a frame end starts at n_e + 77, so no block takes a sample across its edges (Receiver specification, Acquisition, and runs/acq-1.md). A frame 2 us after a frame with a header error is no longer lost, and the model loses no frame at 30 dB at any offset, where release 1.1 lost 2 to 4 of 8,000. eth_tx leaves exactly 12 idle byte times after the first capture datagram of an eth reset, spi_miso is 0 in the address cycles of every read, and the unlisted bits of CORE_CONFIG_1 and MDIO_COMMAND read as 0 and reach no domain. `make release` now fails unless the committed seed and at least one other meet every check, a unit-test known miss names the single check that fails, and the release checks of the clock chapter are made.

Release 1.1 made tracking independent of the B delay that interleave alignment sets (Receiver specification, Weight and tap updates, and Design review, R19 to R24). Each finger keeps a decision-directed running template of its six-sample span, which becomes its prompt template at every record write, and its tap follows the energy centroids of the span's A and B samples. Interleave alignment takes the pair scores only among four lags around the distance between the leading edges of the two profiles.

Open: the taps do not follow the drift as R19 and R20 ask, after three designs that missed (known issue 3), and reacquisition within 2 ms holds only for a PLL lock time of at most 1.33 ms (known issue 1). `bash .ci/run` passed on a clean clone of 6e97910 in 14 minutes 41 seconds on an otherwise idle machine. Commits after cfcf8a5 change only run records and this README.

| Target | Figure | Status | Source |
|---|---|---|---|
| Design packed for LFE5U-85F-8BG554, every port on its planned pin and standard | 55 ports on banks 0, 3, 4, 6 and 8 | met | `make test` (synth, pack) |
| LUT, EBR and multiplier estimate (46,000, 132, 108) | 50,757 LUT (34,449 LUT4, 7,599 CCU2C, 555 DPR16X4), 49,018 flip-flops, 96 DP16KD, 56 MULT18X18D. Release 1.2: 50,705 LUT, 49,016 flip-flops. Release 1.1: 50,423 LUT, 48,767 flip-flops. Release 1.0: 46,526 LUT, 47,892 flip-flops, 110 MULT18X18D | estimate only, known issue 17 | `make synth` in the release run of cfcf8a5 (runs/release-6.md) |
| Fixed-point loss at 1% FER at most 1 dB | -0.02 dB at 0 ppm, 0.06 dB at +-20 ppm | met | `make fer` at d26273a, runs/fer-6.md |
| 1% FER point over the channel set, pre-aligned, no more than 0.1 dB above release 1.0 (13.05 dB at 0 ppm, 14.55 dB at +-20 ppm) | 13.08 dB at 0 ppm, 12.92 dB at +-20 ppm, no error of either receiver at 23, 25 and 27 dB at +-20 ppm | met | `make fer` at d26273a, runs/fer-6.md |
| FER with the receiver's own alignment after every start, a 1% point at 0 and +-20 ppm with no floor up to 30 dB | 0.90% at 13.05 dB and 0 ppm, 0.29% and 0.03% at 14.55 dB and +20 and -20 ppm, and no frame lost of 8,000 at 30 dB at 0 and +-20 ppm. 1% points of release 1.1 12.97 dB at 0 ppm, 13.90 dB at +20 ppm and 12.52 dB at -20 ppm (runs/track-5.md), not run again. Release 1.0: 13.4% and 12.6% at 14.55 dB, 6.0% and 3.7% at 30 dB | met in the model | `make -C model fer-self` at d26273a, runs/fer-6.md, runs/fer-4.md |
| Model trains of 101 maximum frames with 2 us gaps at +-20 ppm, 22 dB, all 50 channels, self-aligned | 0 of 20,200 frames lost at +20 ppm and 0 of 20,200 at -20 ppm (seed 2) with the acquisition of release 1.1, not run again with the blocks of release 1.2. The ch31 train of seed 3 that lost one frame delivers all 404 with the new blocks | met at seed 2 with release 1.1, known issue 13 | runs/track-5.md, runs/track-7.md, runs/acq-1.md |
| RTL matches the model bit for bit | every symbol's decision, taps, weights and running templates, and the moment and energy of every tap test, in all 17 top-level scenarios | met | `make top` in the release run of cfcf8a5 (runs/release-6.md) |
| Tracking lag at most 16 symbols | 12 symbols, checked on every tap move | met | `make top` and `make unit` in the release run of cfcf8a5 (runs/release-6.md) |
| Good frame on RGMII within 10 us of its last pulse | worst 5.47 us in the capture scenario during readouts with header version 2 (5.48 us with version 1 at d8db144), 6.32 us derived for the worst interleaving | met | `make top` at 9b20977 and d8db144, Budgets in the specification |
| Link back within 2 ms after a reset of one domain | 10.3 us (eth) to 337.8 us (reg) after resets of sclk_a, sclk_b, core, eth and reg alone, a restart command and a stale-LOCK clock return | met | `make top` at 5c7a8b3 |
| Reacquire within 2 ms of clock return | 1.28 ms with a 1 ms PLL lock time (1,276.6 us to link, REACQUIRE_SEARCH 1,253.24 us), 2 ms held for a lock time up to 1.33 ms | open, known issue 1 | `make top` (clock_stop) at 307538b (runs/startup-1.md), Budgets in the specification |
| 90 Mb/s payload with 2 us gaps at +-20 ppm | `make rates`: 101 of 101 maximum frames per train at 90.368 Mb/s, worst latency 0.743 us, and 24 of 24 with a capture read out, worst 5.334 us. `make rates-set`: 23 of 23 trains on 12 more channels deliver 101 of 101 at 90.368 Mb/s, worst 0.743 us, eleven of them with the B delay off (ten by one sample, ch36 at -20 ppm by two). Release 1.0: 6 of 19 | met | the release run of cfcf8a5 (runs/release-6.md), runs/rates-5.md |
| Every clock, hold and crossing bound met on the full device | cfcf8a5: seed 2 (committed) core_clk 109.12, eth_clk 139.74, reg_clk 106.86, sclk_a 136.04, sclk_b 136.99 MHz. Seeds 1, 3 and 4: core_clk 116.27, 114.55 and 115.75 MHz, eth_clk at least 126.52 MHz, sclk_a and sclk_b at least 131.20 MHz. No hold violation, longest crossing 6.20 ns against 8 ns (seed 3, eth_clk to reg_clk), the 36 edge clock control pins at most 6.68 ns against 20 ns, every derived constraint present | met on all four seeds | the release run of cfcf8a5 (runs/release-6.md) |
| Out-of-context units at 133 MHz | rx_back with the running template 136.48 and 134.07 MHz (seeds 1 and 2, 6c0f921) with the floorplan; rx_front 158.68 and 151.13 MHz (seeds 1 and 2, d2888e9, whose rx_front is that of c665e46); acq_correlator 190.7, deframer 209.5, capture_buffer 192.05 (core) and 186.43 (eth) MHz at earlier commits | met on seeds 1 and 2, known issue 18 | `flow/ooc/rx_back.sh`, runs/ooc-rake-5.md, runs/align-3.md, runs/ooc-acq-3.md, runs/ooc-core-1.md, `flow/ooc/capture_buffer.sh` at 77b7ba3 |
| Protocol models | tap store (541,268 states) and frame ring (16,104,352 states) pass, four planted faults caught | met | `make model` in the release run of cfcf8a5 (runs/release-6.md) |
| Planted faults, at least three caught and one of them in the constraints | 16 live rows of 22 caught, one in the constraints and at least one in each of nine hard units, 6 equivalent | met | `make mutants` in the release run of cfcf8a5 (runs/release-6.md), runs/mutants-1.md, runs/mutants-2.md |
| No unknown control output after reset (Icarus) | 0 unknown samples from 1 us after reset release through the first search, and a planted unknown caught | met | `make test` (fourstate) in the release run of cfcf8a5 (runs/release-6.md) |
| Bitstream of the committed seed packs | 1,477,846 bytes compressed. Release 1.2: 1,468,865 bytes | met | `make bitstream` in the release run of cfcf8a5 (runs/release-6.md) |
| Netlist smoke test | every frame byte for byte at the pins in a reduced drift_plus scenario, and a planted byte caught | met | `make netlist` in the release run of cfcf8a5 (runs/release-6.md) |
| ADC lanes deskewed by the board firmware through the lane scan | 32 lanes skewed by -713 to 701 ps, 16 failing at the default tap. Every chosen tap within 2 taps of its eye centre, link 271 us after RESTART, every good frame from the first after alignment | met in simulation | `make top` (lane_deskew) at 3782c46 and 307538b, runs/io-1.md, runs/startup-1.md |
| Every lane tap in place before the sample FIFOs start, with eyes that exclude tap 0 | late_eye: taps 101 to 110, restart and a 50 us stop of both ADC clocks, no FIFO word written during a tap walk in any scenario, every good frame from the first after each alignment | met in simulation | `make top` (late_eye) at 307538b, runs/startup-1.md |
| External interface budgets, assumed figures marked | ADC lanes 0.48 ns of margin after the scan (-0.22 ns at the default tap), RGMII 0.14 ns at the FPGA pins and 0.24 ns at the PHY, SPI MISO 19 ns at 10 MHz, MDIO 215.99 ns setup and hold at the PHY driving, 84.98 ns setup and 39.00 ns hold reading | budgeted, known issues 5 to 9 | Budgets in the specification, runs/io-1.md |
| MDC period, high and low times of IEEE 802.3 clause 22 with the reg clock 50 ppm fast | 439.98, 219.99 and 219.99 ns against 400, 160 and 160 ns, reads correct up to 385 ns of PHY delay | met | `make -C tests unit` (mdio) at 529007b, runs/mdio-1.md |
| Line coverage of rtl/ over the top-level scenarios, 90% for a release | 97.6%, every file at 90% or more (lowest cdc_event.sv 90.5%, acq_bank.sv 92.8%, reset_ctrl.sv and spi_slave.sv 93.8%) | met | `make -C tests coverage` in the release run of cfcf8a5 (runs/release-6.md) |

## Known issues

Closed items and their history are in the run records.

1. The ECP5 PLL lock time was found in no document searched. With the assumed 15 ms that the budget carries, the first good frame comes 15.66 ms after the clock returns, and 2 ms is met only for a lock time of at most 1.33 ms (Budgets in the specification). The clock_stop scenario measures 1.28 ms with a 1 ms lock time (`make top` at a12f8f1). Keeping the PLL reference alive through a clock loss was rejected, because relocking after the reference returns has no data sheet bound either. On a board, REACQUIRE_LOCK and REACQUIRE_SEARCH give the real figures (interface description, Reacquisition time).
2. Interleave alignment cannot always find the true A-to-B offset on ten channels whose energy lies mostly between 0.4 and 0.7 GHz (ch08, ch10, ch12, ch17, ch21, ch29, ch30, ch33, ch36, ch48). Each ADC alone samples at 1 GS/s, so a component at f and its image at 1 GHz - f enter the pair scores with opposite signs. The edge window rule of release 1.1 bounds the error by the leading edges of the profile magnitudes: over 48,000 starts no lag was more than 3 samples off, against 1,802 starts 4 or 5 off with the pair rule alone, and ch36 is still 2 off in 396 of its 960 starts (runs/align-2.md, model tests r11, r11_spectral and r11_fraction and the one-sample check of `make -C model align-check` are listed misses). Model test r11_arrival, which asks that all 2,583 starts on the other channels align right at 13.05 dB, misses 2 with the acquisition blocks of release 1.2 (ch10 by one sample, ch27 by three) and is a listed miss. Over four further seed sets of that test the rule of release 1.1 missed 6 and the new blocks 4 of 10,332, so neither holds every start at that level (runs/acq-1.md). With the running template a wrong B delay costs little. Every train of `make rates-set` delivers all its frames, eleven of them with the B delay off, ten by one sample and ch36 at -20 ppm by two (`make release` at c665e46), and the self-aligned FER at 30 dB and +-20 ppm is 0 of 8,000 (runs/release-4.md, runs/fer-6.md). Release 1.0 has the pair rule and the fixed template, and there the FER at +-20 ppm floors at 6.0% and 3.7% at 30 dB (runs/fer-4.md). With the windowed rule of release 1.0 the edge window loses more frames at 30 dB than the pair rule (583 against 478 of 8,000 at +20 ppm), so it must not be combined with that rule. interleave_align takes 553 LUT and 255 flip-flops more than in release 1.0 (runs/align-3.md).
3. The running template keeps the fingers correlated, but its taps do not follow the drift as the design review asks (R19 and R20). With taps held still, the energy centroids of the span's A and B samples point against the drift in 19 to 33% of the tests on ch17, ch33, ch36 and the single paths of drift_path. Each half is a 1 GS/s view in which the energy of a path near 0.4 GHz swings with the carrier phase, the reference of each half is bound to bus parity while its samples change grid after an odd number of moves, and with the B delay off the two images of a path trade energy as the carrier turns (runs/track-6.md). In track_follow (30 dB) 2,886 of 7,653 moves go against the drift, 1,111 of them of fingers below the energy floor, and 125 of its 132 frames are good, the other 7 on ch36 with the B delay forced 3 to 5 samples off (known issue 35). The target has now missed with three different designs: the centroid test with its constants (runs/track-1.md), the division-free test (runs/track-4.md) and four further estimators (runs/track-6.md). The best of these, follow_tracking() in the model only, passes drift_path and loses 402 of 12,800 frames of the forced-error trains against 2,519, but with the B delay off it follows the energy between the images (3,612 moves against the drift). Taps held exactly on the drift line lose 3,299 of those frames and fail the weight check of track_follow, so R20 as written conflicts with frame delivery for B delay errors of 3 to 5. In the RTL the 57 rx_back phase and delay cases are listed for their drift check alone, and every other check of them, bit-exactness with the model and frame delivery among them, is enforced. delay_5_ch36_plus is listed for its drift and frame checks, because it loses one frame of 126 with the B delay 5 samples off, which the edge window alignment no longer leaves. A planted weight error in a listed case fails `make unit` (`make -C tests planted`). The model tests track_follow and drift_path are listed misses too (tests/README.md, Running template cases). drift_steps, a test of the windowed rule of release 1.0, stays a listed miss (runs/drift-steps-1.md).
4. MDC is the reg clock divided by 22, 440 ns, which leaves 38.98 ns over the 400 ns minimum of IEEE 802.3 clause 22 with the oscillator 50 ppm fast and 1 ns of jitter, both assumed (runs/mdio-1.md). A transaction takes 28.16 us. The top-level PHY model still checks MDC high and low against 190 ns rather than the 160 ns of clause 22.
5. Several figures of the external interface budgets are assumed and marked so (Budgets in the specification): the DELAYF tap step (25 ps), the static lane offset of the ADC and board (0.75 ns), the ADC jitter and drift, every RGMII 2.0 figure (the document is not held), the ODDRX1F output skew, the PLL phase error, the clock tree difference at bank 4, the duty-cycle distortion, the PHY's setup and hold, the LVCMOS33 buffer delays, the pin routes of the full design and the board delays. The ADC test pattern in which every lane toggles is assumed as well, because no ADC data sheet is held, and so are the board oscillator's tolerance (50 ppm), the reg clock jitter (1 ns) and the rise and fall difference of mdc (2 ns).
6. The lane scan shows whether a lane's sample is stable and toggling, not which bit time it samples, because the test pattern repeats every two bit times. The procedure therefore takes an eye centred below 40 taps as the lane's own bit time and one at 40 taps or more as the previous one, which holds for a static lane offset within the assumed 0.75 ns and a tap step within 25 percent of the assumed 25 ps. Otherwise lanes can sample different sample pairs, which only the frames show.
7. The DELAYF simulation model has not been run on lane data beyond 80 taps (runs/io-1.md). lane_deskew sweeps taps 0 to 76 in steps of 4, and places lanes whose eyes are both cut by that range by the eye width of the other lanes (Budgets, ADC LVDS capture). On the device a sweep of all 128 taps needs that rule only for eyes wider than 46 taps.
8. The SPI and MDIO pin paths were measured out of context (`flow/ooc/io_pins.sh` at a035500, runs/io-1.md). In the routed committed seed of `make release` at 99fa959 the MDIO pin reaches its first synchroniser flop in 3.13 ns, and the SPI pin paths were not extracted. These flops are fabric flops, so their pin delays depend on placement, and the budgets carry allowances for it.
9. nextpnr-ecp5 has no timing arc through the I/O logic (IDDRX2F, ODDRX1F), between the eth and 90 degree clock trees or through the LVCMOS33 buffers. The 250 MHz lane inputs therefore rest on the lane budget and the lane scan, and the RGMII clock-to-out and TXC to TXD skew on data sheet and assumed figures (runs/release-2.md). `make pack` checks that the six ODDRX1F sit in their own I/O logic.
10. IRQ sits on a bank 8 pin (DOUT/CSON) that may be driven during configuration, and RGMII RXC is not on a clock-capable pin. Receive is unused.
11. The Ethernet addresses span several registers, so the host must clear the Ethernet enable while it changes them.
12. The reg_file write selects assume that bus_write never comes in the cycle after bus_address changes. spi_slave leaves at least 96 reg cycles between them (Register writes in the specification), and the simulation model asserts it on every write, but nothing outside simulation checks it.
13. The model trains of 101 maximum frames at 22 dB and +-20 ppm on all 50 channels delivered every frame at seed 2 with the acquisition of release 1.1 (runs/track-5.md), and were not run again with the blocks of release 1.2. At seed 3 release 1.1 lost one frame of ch31 at -20 ppm, after a search block that held only noise of the 2 us gap passed the detection test (runs/track-7.md). With the blocks of release 1.2 the same train delivers all 404 frames (runs/acq-1.md), but only because the later search start moved the blocks. A block of noise alone passes the unchanged detection test in fewer than about 1 in 130,000 blocks at 22 dB, and such an attempt can still cost the frame that follows. The model option `--train-check 8`, which drops an attempt whose first 31 TRAIN decisions disagree with the known chips more than 8 times, is in neither the specification nor the RTL.
14. After a start the core is released only once every lane tap of both ADCs has walked to its value, up to 2.03 us for tap 127, which adds up to 2.03 us to every start and to the reacquisition budget (runs/startup-1.md). The taps-ready flags reach reg_clk through a two-flop synchroniser that has no floorplan rule. Its routed delay lies within the sclk_a and sclk_b to reg_clk crossings of the place and route report, which give the worst path of each clock pair against its bound, but it was not extracted on its own.
15. After alignment the search starts only after a check block without a detection, so that it never starts inside a preamble already on the air. This adds up to 12.61 us to alignment and 1.55 us to the reacquisition budget, and it needs at least 278 symbols without preamble between two preambles, which the shortest frame after a preamble and its 2 us gap give (295 symbols). A signal that makes every check block detect keeps the receiver in ALIGN, and a detection missed inside a preamble ends the check early, so that frame can still be lost (runs/startup-1.md).
16. A correction of the B delay from the link after alignment was studied in the model (runs/align-1.md, `make -C model align-link`). It loses at least a frame per wrong candidate, so it was not taken, and the running template replaced it.
17. Release 1.3 synthesises to 50,757 LUT and 49,018 flip-flops (`make release` at cfcf8a5). Release 1.2 synthesised to 50,705 LUT and 49,016 flip-flops (`make release` at c665e46), 282 LUT and 249 flip-flops more than release 1.1, mostly the registered lane tap settings of adc_capture (224 flip-flops, runs/release-4.md). Release 1.1 synthesised to 50,423 LUT and 48,767 flip-flops, 3,897 LUT and 875 flip-flops more than release 1.0 (46,526 LUT, 47,892 flip-flops, 110 multipliers), against the plan's 46,000 LUT and its allowance of about 5,000 LUT and 1,300 flip-flops for the running template (Design review, R24). It uses 56 multipliers against the estimate's 108, because the fingers no longer form early and late correlations and the centroid test shares its squares between the fingers. The tap store holds one record register per finger in place of two banks, which saved about 580 LUT and 584 flip-flops (runs/ooc-rake-5.md). The finger fields of header version 2 add 479 LUT and 413 flip-flops (runs/pnr-8.md).
18. The timing margins are small. rx_back meets 133 MHz out of context with 0.19 and 0.06 ns to spare on seeds 1 and 2 (136.48 and 134.07 MHz at 6c0f921), and its rake rectangle is 74.3% full, while global placement stalled above about 77% (runs/ooc-rake-5.md). In the whole design core_clk reaches 109.12 to 116.27 MHz on the four seeds of release 1.3, whose only RTL change is in spi_slave, with 7.51 ns of routing from the deframer's header_last flag to the aligned flag on seed 2 (`make release` at cfcf8a5, runs/release-6.md), and 112.80 to 124.47 MHz on the four seeds of release 1.2 (`make release` at c665e46), with worst paths of 6.0 to 7.3 ns of routing in the frame ring, from rx_back's time-out flag to rx_ctrl and from rx_ctrl's decision register to the aligned flag. A merge of the same receiver before the adc_capture change reached only 103.98 to 105.49 MHz on three seeds, with 7.66 to 7.82 ns of routing from the combiner to finger 2, and missed sclk_a on seed 2 at 122.59 MHz (runs/pnr-10.md). Release 1.1 reached 106.34 to 114.53 MHz, and two seeds of 005eb4b missed core_clk at 89.73 and 97.55 MHz on the loop from rx_ctrl's decision through the deframer's df_end (runs/release-3.md, runs/pnr-9.md). The figures move by 10% or more between netlists that differ in units far from the worst path.
19. chan_est loads the tap store 16 cycles after bus symbol n_t, so rx_back's spine has no spare stage. A further cycle in chan_est needs another spine stage, and the decisions must still leave rx_back before cycle 29, because rx_ctrl compares the restart symbol a cycle ahead (runs/ooc-core-2.md). rx_back stops elaboration otherwise.
20. Synthesis merges identical registers of different instances, and with read_slang `(* keep *)` prevents it only on an always_ff block. A copy meant to sit beside its own logic (a finger's history, decision or record) must be written in a kept block. The eight finger histories cost about 4,700 flip-flops (commit 046347c, runs/ooc-rake-3.md). Each finger's copy of its update sign also takes the finger's active flag, only so that synthesis cannot merge the eight selects in front of the copies into one LUT, which cost 117.04 MHz out of context (runs/ooc-rake-5.md).
21. The floorplan assigns cells by instance path or by the source file that yosys records, because yosys names many cells after a net of a neighbouring unit (runs/pnr-4.md). A cell without a source attribute falls back to its name, so a new synthesis version can move flip-flops between regions without an error. A LUT whose loads lie in several regions, and the per-side sclk request flops of reset_ctrl, are left to the placer.
22. reset_ctrl sees the core PLL LOCK through a two-flop synchroniser, so a release of sclk_a, sclk_b or core requested in the two or three reg cycles before the synchronised LOCK falls still goes ahead, and that domain can leave reset for a few cycles. The testbenches let through a release that began less than 100 ns before LOCK fell.
23. A finger whose amplitude has gone negative reports energy 0, and if its tap has not moved, a host cannot tell it from an idle finger. With the running template of release 1.1 the template follows a path whose sign turns, so rx_back.inverted_path no longer drives the amplitude negative and is a listed miss. The upper energy clamp at 65,535 is reached by rx_back.saturation, a gain step after the estimate, and no longer by rx_back.full_scale, because the finger energy is now about half its release value.
24. The top-level scenarios leave 8 of 130 lines of reset_ctrl.sv uncovered (93.8%, `make -C tests coverage` at fbe0cd7), the faults and restarts in PLL_WAIT, EDGE_START and the release states, which the unit cases reset_ctrl.<state> apply. Verilator gives lines inside functions no hits, so the trim and clamp functions of adc_capture.sv (10 lines) count as uncovered, and its offset clamp cannot be reached by 8-bit samples.
25. The netlist smoke test runs a reduced scenario and compares at the pins only, because the trace taps do not exist in a flattened netlist. It uses its own DP16KD model, because sim/ecp5/DP16KD.v does not accept the parameters that synthesis writes, and it does not check the finger fields against a model.
26. The frame ring protocol model checks one handshake for ring and capture together, while the RTL has one per module, and assumes that each direction's status crosses in order, which only RTL and timing can confirm (Protocol models, Frame ring and capture hand-off).
27. Some behaviour is reached by no test: the capture drain count (4 cycles, not told from 3), the deframer counters near 0xFFFF, a return to ALIGN and the delimiter time-out in the rx_back state compare, and the exact receiver state in the top-level testbench, which checks only that CORE_STATUS_0 bits 2:0 hold one of SEARCH to PAYLOAD while aligned (runs/mutants-2.md).
28. rumur is needed by `make model` and therefore by `make release`, but not by `make test`, so `.ci/run` does not install it. Two release runs stopped for want of it after the machine was replaced (runs/release-1.md, runs/release-3.md), and `make release` now checks for rumur before synthesis.
29. `bash .ci/run` takes 16 minutes 0 seconds (c8eab5b) and 18 minutes 42 seconds (a9bda9f) on an otherwise idle machine, and 17 minutes 18 seconds at c665e46 beside a release run, and 14 minutes 41 seconds at 6e97910 on an idle machine, within the aim of 20 minutes, but 20 minutes 32 seconds at 3be8346 and 21 to 26 minutes on a machine shared with place and route or release runs. Most of it is the 17 planted-fault rows and the planted runner check, run 7 at a time, which took 1,991 s one at a time on one core (runs/mutants-1.md).
30. The 30-sample channel estimate of runs/track-4.md, which starts 10 samples earlier, gives 1.7 to 1.9 dB lower 1% points at 0 and +20 ppm than the 20-sample estimate of the specification, mostly on channels whose paths start more than 4 samples before the detected peak. It grows rx_back by about 8,400 LUT in out-of-context synthesis (40,076 against 31,681) and no longer fits the rake region of the floorplan, so it was not taken (runs/track-5.md).
31. The model library's default tracking is still the windowed rule of release 1.0. The RTL implements running_tracking(), which the testbenches and the running-rule tools use, and the vector writer (model/tools/vectors.cpp) and the C API have no running rule, so the vector cases of `make model-test` check the windowed rule against itself only.
32. The 2 or 3 of 8,000 frames that release 1.1 lost at 30 dB at every offset, after a first search block that held only the first chips of a preamble and detected with a wrong code phase, are no longer lost. The blocks of release 1.2 take no sample across their edges, so a partial preamble adds at its own code phase, and `make fer` and `make -C model fer-self` lose none of 8,000 frames at 30 dB at 0 and +-20 ppm, pre-aligned or self-aligned (runs/acq-1.md, runs/fer-6.md).
33. CORE_CONFIG_0 bits 31:8, the tracking threshold of release 1.0, are written and read back but no longer used (interface description). The scenarios that write them still pass.
34. Model test r2 (R2, the tap range) runs the windowed rule of release 1.0 by default and passes, but fails with the running rule that the RTL implements (`model_test --tracking running r2`). On ch41 at +20 ppm finger 1 takes the reference centroid of its A half while that half holds 4% of the span energy, and as the 0.63 GHz path drifts into the A samples the finger walks 11 samples to tap 0, with its frame good (runs/track-7.md). A whole-span reference for a weak half (`--weak-half 3`) or one centroid over the span passes r2, but both lose more frames on ch41 at -20 ppm and 12 to 13 dB, so they were not taken.
35. With the B delay 3 samples off, which the edge window alignment still leaves in 1 to 3 of 8,000 starts, the B half of every path lies 6 samples earlier, outside the estimate window, and every finger holds the A half only. On channels with their energy near 0.5 GHz the A samples fade once the path has drifted about 0.76 of a sample, the combiner falls to noise, and the running templates and weights decay to zero for the rest of the frame. The forced-error trains at 22 dB lose 198 of 2,560 frames with the error 3 and 2,519 of 12,800 with the errors 3, 4 and 5 (runs/track-7.md). An estimate window starting 6 samples earlier leaves 13 and 209, at a cost in chan_est that was not synthesised (known issue 30).
36. `make fer` ends with exit status 2, because its last run, 23 to 27 dB at +-20 ppm, finds no 1% crossing in a range where almost no frame is lost (runs/fer-3.md, runs/fer-5.md, runs/fer-6.md). The figures of that run are read from its table.
37. A unit-test known miss names a case and one of its checks. It tolerates any failure of that check, so `rx_back.delay_5_ch36_plus/frames` would also pass with more than one frame lost.
38. nextpnr 0.11 times IDDRX2F RST as a path from reg_clk into sclk_a or sclk_b, not to `<async>`, so the worst of these paths falls under the 8 ns crossing bound as well as the 20 ns bound of the clock chapter. The check that every fabric clock carries its derived constraint reads nextpnr 0.11's log text, so a change of its wording makes the check fail.
39. The top-level scenario header_gap loses 4 of its 20 frames on the correlator of release 1.1 at its seed 18, and a model screen of seeds 1 to 80 lost 0 to 3 per seed, so it catches that defect only at chosen seeds. The model test header_gap sends 700 pairs and loses 2 with the old correlator (`model_test --history header_gap`).
40. No top-level scenario cuts an SPI read with spi_cs_n, and the top-level link checker holds the interframe gap to at least 12 byte times, while only the capture unit cases hold it to exactly 12. The GAP length of eth_tx and the 10-cycle WAIT of capture_readout agree by timing alone, with no assertion. No testbench checks that spi_miso is high-impedance during a reg reset and until the first reg clock edge after it. In the top-level scenario spi_split the oscillator PLL model keeps LOCK high while the oscillator is stopped and drops it only when the oscillator returns, so reg is reset after the stop and not during it, and the ADC clocks and traffic run on. A reg reset during a stop is applied only by the unit testbench reg_spi (runs/spi-1.md).
41. The interface description states that TX_ER is asserted in the byte in which an eth reset ends TX_EN between the two halves of a cycle. That rests on the project's ODDRX1F simulation model, whose reset acts at once. If the device's reset waits for the clock, TX_ER is never asserted.
42. When a failed access is recorded in LAST_ERROR in the same reg cycle as a command that fails after its write, reg_file keeps the access, so the late command failure is missing from LAST_ERROR, while ACCESS_ERROR is still raised.
43. Routing the full design takes long. On the netlist of release 1.3, router1 took 3,599 to 8,825 s on the four seeds with the machine otherwise idle, and seed 3 ran 9,790 s in all, 68% of the 4-hour place and route time-out (PNR_TIMEOUT), so `make release` took 168 minutes (runs/release-6.md). The four seeds of release 1.2 took 789 to 2,129 s of router1. The same seeds took as long beside a second place and route run and a CI run (runs/release-5.md), so machine load is not the cause. Why this netlist routes more slowly was not investigated, and a netlist that routes more slowly still can fail the time-out.
