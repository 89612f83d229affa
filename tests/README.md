# Verification

The receiver is verified at two levels. Unit testbenches drive one module each from its ports and check it against the receiver specification and the interface description. The top-level testbench drives uwb_rx_top at its pins, through the ECP5 behavioural models in sim/ecp5, and compares everything it sees with the bit-exact C++ model.

Every testbench prints one line that starts with PASS or FAIL and the test name, and exits nonzero on failure. A missing design file, testbench, vector, model source, a build failure or a time-out is a FAIL.

```
make -C tests unit       # unit testbenches
make -C tests top        # top-level scenarios
make -C tests planted    # each checker run once on a planted error, must fail
make -C tests receive    # host receiver tool on the capture scenario's pcap, and its unit tests
make -C tests coverage   # line coverage of rtl/ over every scenario, separate build
make -C tests rates      # trains of maximum frames at +-20 ppm on ch44 and ch41, capture under load
make -C tests rates-set  # the same trains on ten more channels
make -C tests random     # clock_random on further seeds (SEEDS="7 8"), outside CI
```

Build output goes to `../build/tb` unless `BUILD` is given. A runner rebuilds its testbench, vector maker or netlist only when the content of a source or of the build command has changed. It hashes them through flow/stage.py and keeps the stamps in the build folder, so file dates never decide, and a fresh clone builds what is committed. Each target prints its summary and the known misses, and fails if any test fails. Use `make -k` to run the top-level scenarios even when a unit test fails.

## Top-level testbench

tb_top is a SystemVerilog testbench run by Verilator with `--timing`. The C++ side is called through DPI-C.

| Part | File | Job |
|---|---|---|
| ADC source | top/adc_source.sv | Forwarded 250 MHz clock and 16 data lanes per ADC, drifting by a ppm offset, stoppable, with optional per-lane skew, random change times and the test pattern |
| Lane deskew | top/deskew.svh | The lane scan and tap choice of the board firmware, over SPI |
| SPI master | top/spi_master.sv | Mode 0 at 10 MHz, samples MISO on the rising edge and counts setup violations (5 ns) |
| RGMII monitor | top/rgmii_monitor.sv | Samples TXD and TX_CTL on both TXC edges |
| MDIO PHY | top/mdio_phy.sv | Clause 22 slave at PHY address 1 with 32 registers, answering reads 300 ns after each MDC rising edge, and checking the frame, MDC high and low times and the mdio change point |
| Link checker | top/link.cpp | Preamble, SFD, FCS, interframe gap, IPv4 header and checksum, flags exactly 0x4000 (DF set, MF clear, offset 0), UDP, application header version 2 with zero reserved bytes, split rule (part count, offset and size, second part right after the first), reassembly with equal status and finger fields in both parts, capture datagrams |
| Scoreboard | top/link.cpp | Repeated, corrupted, bad, out-of-order, late, and good-and-lost frames |
| Capture taps | top/harness.cpp | Symbol bus, arming and trigger of capture_buffer, and the check of each received capture against the bus |
| Model taps | top/trace.cpp | Model front on the RTL's FIFO words, model back and deframer on the RTL's symbol bus, trace comparison |
| Train checks | top/rates.cpp | Train of maximum frames: length, gaps on air, delivery of every frame, payload rate and latency at RGMII, and captures read out whole during the train |
| Vector maker | top/make_vectors.cpp | Pin vectors and the transmitted frames of a scenario, from the model's frame generator and ADC pair |

One ADC code is delivered per nanosecond. Each half period of the forwarded clock carries one even sample on the 8 primary lanes and the following odd sample on the 8 auxiliary lanes, with the data centred on the clock edge. Lane k carries bit k of the offset-binary code. While a clock is stopped its samples are dropped, so frames after the restart keep their place in time. ADC B runs half a sample after ADC A plus a scenario phase (`tb.b_phase_ps`).

The model front is stepped once for every pair of words the core reads from the sample FIFOs, and its symbols, c31 and detections are compared with rx_front's outputs. The model back and deframer then run on the RTL's own symbol bus, and their trace (z, bit, eight taps, eight weights) is compared with the rx_core trace ports symbol by symbol. The window end flag and the eight window sums and limits are read from the rx_back trace ports and compared on every symbol, and they are zero away from a window end and on idle fingers. The model restarts whenever the core leaves reset, with the configuration the testbench last wrote. Trace taps are taken in 6-bit fields and weights in 10-bit fields with finger 0 in the least significant bits.

A frame that the model decoded good from the RTL's symbols must reach RGMII, unless a scenario disturbance excuses it. At the end of each scenario the frame counters are read over SPI and must equal the model's counts of good, header error and CRC error frames since the core last left reset (good plus dropped for the good frames). A scenario may also give the number of header and CRC errors it sent. Every delivered frame must equal one transmitted frame byte for byte, appear once, in order, and start on RGMII within 10 µs of its last pulse. Its sequence number and the eight finger energies and tap offsets of its application header must equal those of the model frame with the same payload, which the model back reports at the frame's last decision (the sequence counts the model's good frames since its last restart), and the log gives the number of frames compared. In `make -C tests planted`, drift_plus with `+wrong_finger_byte` flips the low energy byte of finger 0 in the first expectation and must fail on it. A tap move must persist for at least three symbols and must lag the model's decision by at most 16 symbols. The interleave B delay must equal the model's.

### Scenarios

Each scenario is a case file in cases/top. Lines without a prefix go to the vector maker and lines starting with `tb.` become plusargs of the testbench.

| Scenario | Link and clocks | Disturbance | Reset control used |
|---|---|---|---|
| drift_plus | +20 ppm, B offset +5, 1,500-byte frame among 8 to 64 bytes | none | none |
| drift_minus | -20 ppm, B offset -7, idle gaps of 50 and 80 µs | header CRC, frame check, length 0 and 1,501 errors | none |
| header_gap | 0 ppm, B offset +3, ch00 with a 60 LSB pulse and 2 LSB noise | 20 frames with a header CRC error, each followed 2 µs later by a 16-byte frame | none |
| reset_core | +7 ppm | core reset alone for 2 µs, core configuration write ending as it ends | forced in the testbench |
| reset_eth | +7 ppm | eth reset alone for 2 µs, eth register write ending as it ends | forced in the testbench |
| reset_reg | +7 ppm | reg reset alone for 2 µs, SPI write starting as it ends | forced in the testbench |
| reset_sclk_a | +7 ppm | sclk_a reset alone mid-frame, core configuration write ending as it ends | forced in the testbench |
| reset_sclk_b | +7 ppm | sclk_b reset alone mid-frame, core configuration write ending as it ends | forced in the testbench |
| restart_register | -5 ppm | sample path restart command, with CLEAR in the same write | CONTROL register |
| clock_stop | +12 ppm, PLL lock time 1 ms | both ADC clocks stopped for 50 µs mid-frame | clock stop |
| stale_lock | +3 ppm, PLL lock time 50 µs | ADC A clock alone stopped for 30 µs, with the core PLL's LOCK stale high | clock stop |
| capture | +6 ppm, B offset +3, two 1,500-byte frames among 8 to 64 bytes | three capture readouts, MDIO accesses, detection count at its limit, counter clear | none |
| lock_loss | -9 ppm, B offset +3 | core PLL LOCK low for 1 µs in RUN, then in PLL_WAIT, EDGE_START, RELEASE_SCLK and RELEASE_CORE of the restarts that follow | forced in the testbench |
| clock_random | seeded, see below; link +14 ppm, B offset -5, one 1,500-byte frame | lane delays written at random taps inside the eye | none |
| lane_deskew | -11 ppm, B offset +4, ch03 | every lane skewed, random change times, ADC test pattern until the lane scan is done | CONTROL register |
| late_eye | +8 ppm, B offset -3, ch05 | every lane skewed so that its eye leaves out tap 0, taps 101 to 110, both ADC clocks stopped for 50 µs | CONTROL register, clock stop |
| spi_split | +7 ppm | board oscillator stopped for 2 µs while an SPI read of ID is held after SCK cycle 8, finished 150 µs after the oscillator returns | oscillator PLL lock |

header_gap sends 20 frames of 106 to 159 bytes with a header CRC error, each followed by a 16-byte frame whose first chip comes 200 to 203 chips after the last chip of the bad one, and a 20 µs gap before the next pair. The `gain` line of the case scales both ADC streams after the noise is added, so ch00 (a unit-energy peak of 39.2 LSB) at 28.65 dB and a gain of 1.53 gives a pulse peak of 60 LSB over noise of 2.0 LSB. The bad frame ends at its last header symbol while it is still on the air, so the search blocks that follow fall in its payload and in the gap, wherever its length puts them. The lengths 106, 107, 121, 122, 137, 138, 152 and 153 bytes, each sent twice, are those for which a grid of 124-symbol blocks from n_e + 32 has a block start about 13 to 25 symbols after the bad frame's last chip, so that the 30 symbols of correlator history before that block hold the frame's last chips over the gap. The lengths 124, 136, 130 and 159 bytes put that block start about 1, 29, 77 and 93 symbols after the last chip. Every short frame must be decoded good by the model and delivered (`tb.frames_after_aligned` 20), and the header error count must equal the 20 frames sent with a bad header. The model comparison alone would not find a lost frame here, because the model and the RTL agree on it.

spi_split stops the board oscillator 1 µs after the host has held its read of ID with SCK low after cycle 8. The oscillator PLL model registers LOCK on its reference, so LOCK falls when the oscillator returns, and reg and eth stay in reset until the PLL has locked again (50 µs in the model). The ADC clocks and the traffic run on, as in reset_reg. reg must leave reset within 150 µs of the return. From the first reg edge after the reset until spi_cs_n rises the MISO pin must be driven 0, so every SCK cycle after the hold samples 0. The split read must reach no register and leave the next status byte at 0xA0 apart from IRQ, and the following read of ID must return its value with both status bytes at 0xA0. The host then writes the Ethernet settings again.

restart_register writes CLEAR together with RESTART. CLEAR must not be busy 5 µs later, and if it failed because the core went into reset while it was pending, LAST_ERROR must hold CONTROL with bit 17 and ACCESS_ERROR must be set.

lock_loss forces the LOCK output of the core PLL model low, because nothing at the pins makes a locked PLL lose lock alone. The later losses are timed from the reset sequence state: in PLL_WAIT once the new LOCK is up, at the last EDGE_START step so that the synchronised LOCK falls just before the sclk release would start, and at the start of RELEASE_SCLK and of RELEASE_CORE. One microsecond after each loss the sequence must be in HOLD, the core PLL must have been reset and sclk_a, sclk_b and core must be in reset. The core may then leave reset only after a LOCK rise that follows that PLL reset, except for a release already under way when LOCK fell in RELEASE_CORE (100 ns). `+plant_lock_release` releases the core early, and the planted run, ended at 700 µs by `+stop_us`, must report that release.

clock_random draws every clock from `tb.clock_seed`, or from `+seed=N` given to top/run.sh, and prints the values with the seed. The ADC clocks (both at one frequency) get an offset within 20 ppm, ADC A a start phase within one forwarded clock period and ADC B a phase within 2 ns either way of its half-sample place, and the oscillator, from which eth and reg are derived, an offset within 50 ppm (assumed tolerance) and a phase within one period. The core clock follows ADC A through its PLL. At 420 µs every lane delay of both ADCs is written with a random tap from 0 to 35, inside the 1 ns half eye, and no frame is excused for it. `make -C tests random` runs further seeds and keeps each log as random/seed<N>.log. In `make -C tests planted`, clock_random with `+plant` must report the corrupted frame, ended early by `+stop_us`.

lane_deskew gives each of the 32 lanes its own static skew, from -713 to 701 ps, within the 0.75 ns lane offset that the budget assumes (`tb.lane_skew_a`, `tb.lane_skew_b`), and moves every change of a lane by a random time within 600 ps either way (`tb.uncertainty_ps`). A lane then reads cleanly only where its sample point lies 400 ps or more from the nominal change, so lanes skewed by more than 400 ps fail at the default tap. Both ADCs send the test pattern from the start. top/deskew.svh runs the procedure of the specification (Budgets, ADC LVDS capture) over SPI, with taps 0 to 76 in steps of 4 (`tb.sweep_step`): a scan window per step on both ADCs, the eye map of every lane in the log, the eye width and the tap and PREVIOUS bit of each lane, a last window at the chosen settings that must be clean on every lane, then sample output and RESTART. In every step the COUNT of one lane must be nonzero exactly when its MISMATCH bit is set, and at tap 0 each ADC must show at least one failing lane. The receiver must align, and every good frame whose first pulse comes after the receiver aligned must then be decoded good by the model and delivered, at least 10 of them (`tb.frames_after_aligned`). With `tb.frames_after_aligned` this holds for every start of the run, from the receiver's alignment to the next core reset, leaving out frames excused by a disturbance. The time to link is counted from RESTART. In `make -C tests planted`, `+plant_deskew` moves the tap of ADC A lane 7, the most significant bit of the even samples, by one eye width into the changes, and the run, ended at 1,150 us by `+stop_us`, must report a frame after alignment that the model did not decode good, or no alignment at all.

late_eye skews every lane by -525 to -750 ps (`tb.lane_skew_a`, `tb.lane_skew_b`), with changes moved by up to 600 ps, so that the eye of its own bit time is centred at 21 to 30 taps and leaves out tap 0, and the eye of the previous bit time is centred at 101 to 110 taps. Both ADCs send the test pattern from the start. A scan window at tap 0 with SWEEP must show every lane of both ADCs failing, the taps of the case (`tb.lane_taps_a`, `tb.lane_taps_b`) are written with PREVIOUS set on every lane, and a window at those taps must show every lane clean. The ADCs then return to samples and RESTART is written. At 900 µs both ADC clocks stop for 50 µs as in clock_stop, with the reset settings kept, because the stop can fall inside a frame. After both starts every good frame from the first one whose first pulse comes after alignment must be delivered, at least 30 in all.

In every scenario the testbench watches both ADCs from each sclk reset until every DELAYF tap equals its lane delay in the register map, and fails on the first word written into a sample FIFO meanwhile. The log gives the time from the sclk release to the last tap arriving. The watch is off while SWEEP is set.

No pin resets a single domain, so the domain resets are forced on the reset nets of uwb_rx_top. The frames excused by a disturbance are those whose last pulse lies from 10 µs before it to the end of its recovery time (`tb.recovery_us`).

Every scenario with a disturbance measures the time to link, from the end of the disturbance (reset released, restart written, clock back) to the RGMII start of the first delivered frame whose last pulse came after it, and fails above 2 ms (`tb.link_limit_us`). Frames are sent until the end of each run, so a late link shows as a missing frame and not as an empty run.

A reg reset restarts the whole sample path and returns every register to its reset value, as Clocks and resets (Reset of one domain alone) states. reset_reg therefore reads SCRATCH, ETH_CONTROL, ETH_DST_IP and CORE_CONFIG_0 back after the reset, checks that the core went through reset and that eth, which is not reset here, has loaded the reset values, and then writes the Ethernet settings again. stale_lock checks that core reset is released only after a LOCK rise that follows the clock's return, while the PLL model runs on frequency.

clock_stop, stale_lock and late_eye read REACQUIRE_LOCK and REACQUIRE_SEARCH at the end of the run. Both must be done, and each count of 20 ns cycles must lie from 10.2 µs below to 0.2 µs above the testbench's own time from the clock's return to the LOCK rise of the PLL model, or to the first core cycle in which the receiver has left ALIGN, because the registers count from the monitor window that sees the clock again. REACQUIRE_LOCK must also lie from 10 µs to 20.2 µs above the model's lock time, the one or two windows that reset_ctrl waits before it releases the PLL reset. clock_stop reads both registers again as the core leaves reset, when REACQUIRE_LOCK must be done and REACQUIRE_SEARCH still counting. `+wrong_reacquire` adds 25 µs to both readings, and the planted run of stale_lock must then fail on all three comparisons. No test reaches the saturation of the counts (335.5 ms), and the values left by the power-up start are not checked.

### Capture readout

Datagrams to the ETH_CAPTURE port are taken apart by the link checker. Each must have an IP total length of 556, an identification one above the previous capture datagram (0 first), version 1, type 2, a packet count of 360, a trigger source of 1 or 2, R at most 9,216 and zero reserved bytes. The packets of one capture must arrive in index order from 0 with equal headers, and a capture number must follow the previous one. A packet 0 that arrives before the previous capture is whole is reported as an abandoned capture.

The testbench records every valid symbol of the bus that feeds capture_buffer while the core is out of reset, and marks the cycles in which the buffer becomes armed and in which it takes a trigger. T is the first bus symbol at or after the trigger cycle, and P is the post-trigger count the testbench last wrote. Each trigger since the last core reset must come back as a whole capture whose number counts the triggers, with P and source in its header and R equal to the symbols from arming to T + P - 1, at most 9,216. The last R symbols of the capture must equal bus symbols T + P - R to T + P - 1 byte for byte. Every received capture must match a trigger.

The capture scenario starts the first readout 450 µs into the run and checks:

- TRIGGER with P = 100, its completion without error, CAPTURE_DONE and irq.
- a second TRIGGER while the capture is unread, which must end with the TRIGGER error bit set.
- during that readout, the status registers not read elsewhere (VERSION, RESET_STATUS, CLOCK_STATUS, both clock counts, CORE_STATUS_0 (aligned, no path error and a state from SEARCH to PAYLOAD) and CORE_STATUS_3, both ADC status registers, ETH_STATUS), the ADC trim and delay registers, an unmapped read, a write to ID, LAST_ERROR and PHY_RESET on phy_rst_n.
- an MDIO write of PHY register 4, a second command while busy (FAILED, LAST_ERROR, ACCESS_ERROR), MDIO_DONE on irq and its clearing, and MDIO reads of registers 2 (0x0022) and 4, with busy held for at least 28 µs after the end of each command's SPI write.
- the detection count of CORE_STATUS_0, forced to 65,532 inside the core and read after five more detections on the symbol bus, which must read 0xFFFF.
- CLEAR, after which the detection count must lie between the bus detections from the end of the command to the read and those from the write to the end of the read, and the end-of-run counter check is taken from the model counts around the clear.
- TRIGGER after the readout with P = 9,300, so the capture holds symbols after T only.
- capture on acquisition with P = 0, so the capture ends with the symbol before the detection.

Every payload frame keeps the 10 µs limit from last pulse to RGMII start while the readouts run. `+wrong_capture_byte` flips one expected sample byte of the first capture and `+wrong_phy_id` expects a wrong PHY identifier, and each must fail the scenario.

The design-review findings map to these checks:

| Finding | Check |
|---|---|
| R1 | clock_stop measures clock return to the first good frame on RGMII with the PLL model locking in 1 ms, and fails at 2 ms; clock_stop and stale_lock check REACQUIRE_LOCK and REACQUIRE_SEARCH against the model's lock time and the testbench's own times |
| R4 | every scenario reads core status over SPI at 10 MHz during traffic, with no setup violation, no unknown MISO bit and MISO 0 in SCK cycles 9 to 24 |
| R6 | reset_core and reset_eth, with the scoreboard |
| R7 | clock_stop writes the detection factor and tracking threshold twice each before the stop and checks them in use when the core leaves reset, and a counter clear during the stop must fail; each reset scenario writes as the reset ends |
| R9 | tap moves from the trace must persist, and drift_plus must show at least one; rx_back.drift and tap_store hold a move over three record writes |
| R10 | reset_sclk_a and reset_sclk_b, with the scoreboard and the B delay |
| R11 | drift_plus and drift_minus use nonzero A to B offsets and compare the B delay with the model, and rx_front.offset checks the delay against the true offset |
| R21 | interleave_align cases on the model's hand-made tables, rx_front.ch30 and rx_front.ch36 on channels where the release rule was 4 and 5 samples off |
| R8 | clock_random, with every datagram compared with the model under seeded random clock phases and frequencies |
| R14 | stale_lock, lock_loss and reset_ctrl.lock |

The later review cases are covered as follows.

| Case | Check |
|---|---|
| Early-late bias | rx_back.bias (0 ppm on ch30, reset threshold) and rx_back.bias_low (threshold 0x010000, where taps move at 0 ppm and reversals need twice the limit) count, per finger, the moves back to a tap it had left, and fail above one |
| No IP fragments | the link checker in eth_tx and at the top level, and drift_plus must deliver its 1,500-byte frame as two parts |
| Stale PLL LOCK | stale_lock, and ecp5_pll for the PLL model itself |
| Payload taken for a preamble | rx_front.zero_payload starts the sample path 6,000 chips into an all-zero 1,500-byte payload |
| Silent input detected (R17) | rx_front.silent feeds 8,000 all-zero symbols before the frames; the correlator must not detect, alignment blocks included, and alignment must come from the first preamble after the silence with the true offset. `+plant_silent` sends a copy of the frames in place of the zeros and must fail |
| Early-late against a running template (R19) | the rx_back phase cases, moves and drift lines at four carrier phases with the true B delay |
| Energy balance with a wrong B delay (R20, R21) | the rx_back delay cases, B delay 1 to 5, -1 and -2 off, moves, drift lines and every frame good |
| Known chips through the delimiter (R22) | rx_back.delimiter_ch17 and rx_back.delimiter_ch36_delay_2 |
| Template and weight overflow (R23) | rx_back.saturation |

### Rate runs

`make rates` and `make rates-set` run long trains of maximum frames through the same testbench. They are kept out of `make test` because one train of 101 frames takes 5 to 12 minutes of wall time on one core. `RATES_JOBS=N` runs N scenarios side by side once the first of the list has built the testbench (top/rates_run.sh), and each keeps its log in its own folder.

| Scenario | Target | Link and clocks | Train |
|---|---|---|---|
| rates_short | rates | +20 ppm, B offset +5, ch44 at 22 dB | 16 frames of 1,500 bytes with 2 µs gaps, at least 8 in the train |
| rates_plus | rates | +20 ppm, B offset +5, ch44 at 22 dB | 106 frames, at least 90 in the train |
| rates_minus | rates | -20 ppm, B offset -7, ch44 at 22 dB | the same |
| rates_ch41 | rates | -20 ppm, B offset -7, ch41 at 22 dB | the same |
| rates_capture_plus | rates | +20 ppm, B offset +5, ch44 at 22 dB | 30 frames, at least 20 in the train, a capture triggered 900 µs into the run |
| rates_capture_minus | rates | -20 ppm, B offset -7, ch44 at 22 dB | the same |
| rates_gap | rates | as rates_short, with a gap of 30 µs after frame 8 | planted, at least 20 in the train |
| rates_chNN_plus | rates-set | +20 ppm, B offset +5, chNN at 22 dB | 106 frames, at least 90 in the train |
| rates_chNN_minus | rates-set | -20 ppm, B offset -7, chNN at 22 dB | the same |

rates-set runs both offsets on ch03, ch08, ch12, ch17, ch21, ch30, ch33, ch36 and ch48, and +20 ppm on ch41. Together with ch44 and ch41 of `make rates` these are eleven channels: the seven on which interleave alignment misses the true offset in the model (ch08, ch12, ch17, ch30, ch33, ch36, ch48), ch21, which lost frames in the model screen, a short line-of-sight channel (ch03), and the two channels of the earlier runs. 22 dB is kept from the earlier rate runs. It lies about 7.5 dB above the 1% FER point of the windowed rule at +-20 ppm, so a lost frame there points at something other than noise.

The train starts with the first frame whose first pulse comes after rx_front raises aligned, because the frames before it are used up by interleave alignment or fall in the alignment wait. It ends with the last frame whose 10 µs deadline lies inside the run. `tb.train_bytes` turns the train checks on and `tb.train_min` gives the shortest train accepted. On top of every check of the other scenarios, the harness requires:

- every train frame good and of the train length, and every gap 2 µs on air (from the end of the last chip to the next first pulse) within 0.5 ns;
- every train frame decoded good by the model and delivered at the RGMII pins;
- a payload rate of at least 90 Mb/s, taken as the payload bits of every delivered train frame but the last over the time from the first to the last RGMII start of a delivered train frame;
- every train frame on RGMII within 10 µs of its last pulse.

The log gives the time of alignment and the B delay chosen, lists every train frame with its first and last pulse, RGMII start and latency, and ends the list with a line that starts with `train:`.

In rates_capture_plus and rates_capture_minus the testbench writes ETH_CAPTURE at the start, and at `tb.train_capture_us` it writes TRIGGER with the reset post-trigger count (4,608), waits for CAPTURE_DONE and then for all 360 packets while the train goes on. Every check of Capture readout applies, so the capture must match the symbol bus byte for byte. With `tb.train_captures` the train checks also require that many captures, each with all 360 packets, R = 9,216 and every packet between the first and the last RGMII start of the train. The log gives one `train capture` line per capture with its readout time and the worst latency of the train frames delivered meanwhile.

Every `make rates` also shows each train check failing once:

| Run | Plant | Must fail with |
|---|---|---|
| rates_short | `+drop_train_frame` takes the middle train frame off the received list | a lost frame and a rate below 90 Mb/s |
| rates_short | `+delay_train_frame` moves its RGMII start 10 µs later | latency |
| rates_gap | its 30 µs gap | gap, rate and train length |
| rates_capture_plus | `+wrong_capture_byte` flips one expected sample byte, and `+cut_capture` takes one packet and one symbol off the checker's copy of the capture and moves its end past the train | sample bytes, packets, R, readout inside the train and the count of whole captures |

The known misses are listed in top/rates_misses.txt for `make rates` and in top/rates_set_misses.txt for `make rates-set`.

top/rates_screen.sh runs the same kind of train through the model alone, one case per channel, Eb/N0, offset and seed, with an alignment frame first and a B offset given as its last argument. A point that loses frames is run again by top/rates_probe.cpp on the same samples with the B delay forced to the true one, which tells a loss through alignment from a loss through tracking.

rates_probe also runs the model on the pin vectors of a top-level scenario with the B delay that alignment picks and with forced ones (`--pins DIR FROM_US TO_US B_DELAY...`), and counts the B delays that alignment alone picks over many starts with random fractional pulse positions (`--align CHANNEL_DIR EBN0 PPM B_OFFSET STARTS [CHANNEL...]`). It is built by top/rates_screen.sh, or by hand with g++ -std=c++17 -O2 against the model library.

## Unit testbenches

| Test | Module | Checks |
|---|---|---|
| frame_ring | frame_ring | Commit and rewind under random stalls, descriptor FIFO full at 16, ring full with a frame that fills it exactly, core reset alone during a read, eth reset alone, a start in the first cycle after a reset, and after an eth reset and a core reset 16 commits before the first pop, a 17th refused and all 16 popped in order |
| deframer | deframer | Delimiter found with 3 errors and not with 4, delimiter starting before dec_start, header CRC, length 0 and 1,501, frame check error, 1 to 1,500 bytes, ring refusals, counter clear, reset in mid-payload |
| cdc_config | cdc_config | Even number of writes then a destination reset, writes during reset, a write in each of the first cycles after release, no torn value |
| cdc_command | cdc_command | Done, error, command during destination reset, destination reset while pending, no replay after a reset |
| reg_spi | spi_slave, reg_file | Reset values, read-write and read-only registers (every held register, the lane scan controls included), failed status for a domain in reset, command during reset, aborted transfer, MISO setup at 10 MHz, and every register written with ones, where each bit that the register map does not list must read 0 and stay out of the vectors sent to core, eth, sclk_a and sclk_b (CORE_CONFIG_1 written with 0xFFFC1200 and MDIO_COMMAND with 0xEC000000 among them). A read of ID held after SCK cycle 8, and one held after cycle 4, while clk stops for 2 us and reg is reset until 62 us after clk returns, finished 150 us after the return. The rest of the read must leave MISO driven 0 from the first reg edge after the reset, reach no register, and leave the next status byte at 0xA0 apart from IRQ, and ID and SCRATCH (its reset value) must then read correctly |
| mdio | mdio_master | Reg clock 50 ppm fast (19.999 ns); MDC period, high and low times and the setup and hold of the driven mdio at the ports against clause 22 (400, 160, 160, 10 and 10 ns), 64 MDC periods and one done pulse per transaction, a write seen whole by a PHY model, reads at a PHY output delay of 0 and 300 ns with 8 ns from MDC to the PHY and 6 ns from the PHY to the synchronizer, a read with every delay at 0 ns, and the latest delay from 300 ns up in 1 ns steps that still reads |
| eth_tx | eth_tx | Lengths around the part size (1,432 bytes), two-part frames, ring reads in order, finger fields from the descriptor over their whole range (energies above 0x7FFF, negative offsets) in both parts, every link check |
| cdc_status | cdc_status | Snapshots from a faster and a slower source, never torn or older than the request, a failed read keeps the old snapshot, source reset anywhere in a request, requests in the first cycles after a source reset, destination reset while busy |
| spi_slave | spi_slave | 10 MHz with MISO sampled on the rising edge and 10 ns setup, writes at bit 56, reads answered in each of the dummy cycles and too late, failed and invalid answers, unknown command, CS_N aborts at every point, short transfers, extra SCK cycles, IRQ bit, reset in mid-transfer, and reads cut after each SCK cycle from 9 to 63 and writes cut after 9 to 55 with every data bit 1, each followed by a whole read with or without a status byte between; MISO must be 0 in SCK cycles 9 to 24 of every transfer. Reads held with SCK low after each SCK cycle from 1 to 63 and writes after 1 to 55 while a reset comes and goes, then finished, and transfers whose spi_cs_n falls from 70 ns before to 70 ns after the release edge of a reset. A transfer whose spi_cs_n fell before the release edge must be ignored, with no bus access and a next status byte of 0xA0, and this includes falls within 0.1 ns of one reg cycle before the edge. A later one must be served whole with status byte 0xA0. Within 0.1 ns of the edge itself either outcome passes, but never part of a transfer. From the release until spi_cs_n rises, the MISO of every ignored transfer must never be 1 and must be 0 whenever it is driven, and it must be driven from the later of 1 ns after the first reg edge after the release and 60 ns after spi_cs_n fell |
| ecp5_iddr | ECLKSYNCB, CLKDIVF, IDDRX2F | Q0 is the earliest of four serial bits, and after the start-up order the word boundary is the same on every start |
| ecp5_pll | EHXPLLL | Lock time after RST and after the reference returns, 15 percent fast until then, LOCK stale while the reference is stopped, RST, the oscillator PLL's outputs and the 2 ns CLKOS phase |
| tap_store | tap_store | One tap move held over three record writes, chan_est loads in mid-run, reset |
| rx_front.offset | rx_front | FIFO words from the model's ADC pair on ch14 at -20 ppm with B 9 samples early; symbols, c31, detections, aligned and B delay compared with the model symbol by symbol, the B delay against the true offset, and the alignment block, found from the first symbol with the new B delay, inside the alignment preamble |
| rx_front.zero_payload | rx_front | The same, started inside an all-zero payload; the alignment block must end inside the next preamble |
| rx_back.drift | rx_back | Symbols and detections from the model's front on ch07 at +20 ppm; z, bit, taps and weights compared per symbol, every tap move held for three record writes and 12 symbols after the model's decision, every receiver state change compared with the model's, and the finger energies and tap offsets of every frame end against the model's |
| rx_back.bias, rx_back.bias_low | rx_back | As rx_back.drift at 0 ppm on ch30, with the moves back to an earlier tap counted |
| rx_back.header_error | rx_back | As rx_back.drift with a wrong header CRC in the second frame, so that the state returns from HEADER to SEARCH |
| rx_back.full_scale | rx_back | As rx_back.drift on ch07 at -20 ppm with both ADC gains at 5, so that the strongest samples clip; at least one finger energy must be 65,535 from an amplitude of 2^20 or more |
| rx_back.inverted_path | rx_back | As rx_back.drift on ch30 at -20 ppm with every path from 7 samples on inverted from the first payload chip of the last frame; an energy of 0 must come from an amplitude of -8,192 or below |
| rx_back.phase_0_ch36_plus to rx_back.phase_67_ch07_minus | rx_back | The running template rule at 30 dB on ch36 (most energy near 0.5 GHz) and ch07 (one path), at +20 and -20 ppm, with the first chip at samples 7, 7.25, 7.5 and 7.75; every tap move goes with the drift, the taps stay within one sample of their drift lines, and all three frames are good in the model and at the RTL deframer |
| rx_back.delay_1_ch17_plus to rx_back.delay_minus_2_ch36_minus | rx_back | The same checks with the B delay 1 to 5, -1 and -2 samples off its true value, on ch17, ch33 and ch36 at +20 and -20 ppm |
| rx_back.delimiter_ch17, rx_back.delimiter_ch36_delay_2 | rx_back | R of every finger across each start delimiter, R, z, taps and weights of the RTL at the delimiter's last symbol, and every header decided, the second with the B delay 2 samples off |
| rx_back.saturation | rx_back | Both ADC gains step from 1 to 4 at the first payload chip; template entries of R beyond -256..255 and weights at -512 or 511 must occur, counted equal in the RTL and the model |
| rx_front.silent | rx_front | 8,000 all-zero symbols, then the frames of rx_front.offset on ch05 at +12 ppm with B 6 samples early |
| rx_front.ch30 | rx_front | As rx_front.offset on ch30 at -20 ppm with B 5 samples late, where the edge window finds the true offset and the release pair rule is 4 samples off |
| rx_front.ch36 | rx_front | As rx_front.offset on ch36 at +20 ppm with B 6 samples early, where the edge window is 1 sample off and the release pair rule 5. The B delay is compared with the model's only (`+offset_free`) |
| rx_front.restart, rx_front.restart_early | rx_front | As rx_front.offset and rx_front.ch30 (at +20 ppm), with search_start 300 and 40 bus symbols after every reported detection, so that each search block starts inside a preamble with the frame's symbols ahead of it; the model takes the start with the symbol it names, and at least two starts must be made |
| interleave_align.edge, .wrap, .signs, .pedestal, .clamp_high, .clamp_low, .zero | interleave_align | One hand-made alignment table each, from the model's own edge window checks: a pulse of 10, 40, 80, 40 in A at entry 100 and in B 5 entries later, A at 300 and B at 2 across the wrap, alternating signs in A, a pedestal of 20 under A below the floor, B 40 entries after and before A (distance clamped), and an all-zero table |
| interleave_align.sequence | interleave_align | The seven tables and 40 random ones (full-scale noise, or a random pulse in A and a scaled copy in B up to 40 entries away over low noise), run back to back without a reset |
| capture.no_symbol | capture_buffer, capture_readout, eth_tx | TRIGGER in a cycle without a symbol, among random gaps, with P = 0, 1 and 700; T is the next symbol |
| capture.eth_reset_completing | capture_buffer, capture_readout, eth_tx | eth reset after a trigger and before the freeze: a short one that discards the capture unfrozen, and one that spans the freeze; no packet of either, and the capture numbers that follow |
| capture.gaps | capture_buffer, capture_readout, eth_tx | A payload datagram offered during the first capture packet after an eth reset and during a later one, and after a second eth reset a capture waiting behind a two-part frame and a short frame; every gap is at least 12 byte times, and exactly 12 behind a datagram that a descriptor, a second part or a capture request kept waiting, as in every capture case |
| reset_ctrl.hold, .pll_wait, .edge_start, .release_sclk, .release_core, .run | reset_ctrl | The state is reached by a restart from RUN, and there a window shows sclk_a, sclk_b or core wrong, LOCK falls, path_error rises or RESTART is written |
| reset_ctrl.lock | reset_ctrl | A LOCK that stays high through the PLL reset, and the oscillator lock lost |
| adc_capture.manual | adc_capture | FIFO words against the pin samples with the manual trim stepped through 127, -128, 45, -77, 0 and -128; both saturation limits must occur |
| adc_capture.delay | adc_capture | Lane delays moved up and down inside the eye, two lanes past it and one to the end of the range, a rewrite of the same values, and a sample path restart |
| adc_capture.auto | adc_capture | Automatic trim on samples with a strong positive offset: the block estimate, the first word that uses it, the offset status and low saturation |

A name with a dot is a case of the testbench named before the dot. Its line in unit/tests.txt holds plusargs, and the testbench line holds the files. rx_front and rx_back link the model sources and take their stimulus from unit/core_case.h.

Every rx_front case requires the B delay after alignment to equal the model's, and all but rx_front.ch36 require the true offset as well. The alignment engine must raise done within 20,458 cycles of its start, when rx_front loads the new delay. The interleave_align cases feed a table through a model of the correlator's snapshot port (three cycles) and require the B delay that the model's edge window rule (alignment_lag_edge) gives for the same table, and done within the same 20,458 cycles. The PASS line gives the engine's cycle count and how many tables the release pair rule would have aligned differently. With `+plant`, interleave_align.sequence expects a lag one higher on its first table and must fail in `make -C tests planted`.

Every rx_back case records each change of rx_back's state output with the number of symbols put on the bus so far, and each change of the model's receiver state with its symbol. The two lists must hold the same changes in the same order, and each kind of change (from, to) must come at one delay after the model's symbol throughout the run. The delays are 2 to 4 bus symbols for the changes that the bus timeline makes (ALIGN to SEARCH, SEARCH to ESTIMATE, ESTIMATE to TRAIN, TRAIN to HEADER) and 29 or 30 for those that follow the decisions (HEADER to PAYLOAD, and the return to SEARCH at a frame end or a header error). The log lists each delay. A return to ALIGN and the delimiter time-out are not reached by these cases.

Every rx_back case also takes finger_energy and finger_offset in the cycle after each one with dec_valid and df_end, which is when the frame ring stores them, and compares them with the model back's report at the frame end, in order. Header error frames are compared too. With `+wrong_finger`, rx_back.drift changes one expected tap offset of the first frame and must fail on it in `make -C tests planted`.

The log gives the energy, tap offset and model amplitude Af of every finger at each frame end, and the PASS line counts the energies of 65,535 from an amplitude of 2^20 or more and those of 0 from a negative amplitude, with the lowest such amplitude. `+need_full=N` requires N energies of 65,535, and `+need_negative=M` an energy of 0 from an amplitude of -M or below. `+gain` sets both ADC gains. `+invert_frame=F` and `+invert_delay=D` negate every channel path at D samples or later from the first payload chip of frame F on. The inverted stream is a second synthesis of the same frames and noise, spliced in 8 samples before that chip, and the channel model normalises it to the same pulse energy, so the earlier paths change slightly as well. In `make -C tests planted`, rx_back.saturation runs with `+wrong_clamp`, which expects the low 16 bits of Af >>> 4 in place of the clamp, and must fail at a field of 65,535 and at a field of 0. With the running template a constant gain no longer reaches the upper clamp and an inverted path no longer drives Af negative, so rx_back.full_scale and rx_back.inverted_path are listed misses, and their runs without the input that reaches the clamp (`+gain=1`, `+invert_frame=-1`) fail whatever the clamp does.

The mdio testbench holds a second mdio_master with the divider of 20 (`HALF_PERIOD` 10). In `make -C tests planted` its outputs replace those of the first with `+plant`, and the run must fail on an MDC period of 399.98 ns.

The application header and the ETH_PORTS bit order have been checked against the interface description (UDP formats, Register fields): the header is read as version, type, sequence, radio length, part offset, part index, part count and status, 5 reserved bytes, then the energy (16 bits) and signed tap offset (8 bits) of fingers 0 to 7, 16-bit fields in network byte order, and ETH_PORTS holds the source port in bits 15:0.

### Running template cases

The cases named phase, delay, delimiter and saturation run the model back with the running template rule (`+tracking=running`), whatever rule the other rx_back cases use. Their checks live in unit/rx_back_cases.cpp. The tap checks run on the model's taps as well as on the RTL's, so a failure of the rule itself shows apart from a difference of the RTL, and the log gives for each frame the start and last tap of every finger, its number of moves and its farthest distance from its drift line, with the fingers below the energy floor marked.

A path moves by -20 p / (1 + p) bus samples per symbol, where p is the clock offset (20 ppm is p = 2e-5), which is one sample every 2,500 symbols at 20 ppm. The drift line of a finger starts at its tap on the first tracked symbol (n_t + 124) and follows this rate from the estimate centre (n_s + 123.5). The energy floor is one eighth of the prompt energy of finger 0 at the end of TRAIN, the prompt energy of a finger being the sum of the squares of R[1] to R[4], each taken as |R| with two fraction bits. `+need_drift` requires the following, on the model's taps and on the RTL's:

- every tap move of a finger above the floor, at the end of TRAIN or at the move, goes in the direction of the drift,
- every finger above the floor at the end of TRAIN stays within one sample of its drift line on every traced symbol,
- at least one finger above the floor moves.

`+need_frames` requires every frame sent to be good in the model and at the RTL deframer, with no header error. The RTL's count is frames_good plus frames_dropped, because the testbench acknowledges a commit one cycle late.

`+start=S` puts the first chip at interleaved sample S instead of the seed's draw, and the noise stays that of the seed. One sample is 90 degrees of a 0.5 GHz carrier, and a whole sample only moves the path to the other ADC, which the rule treats alike, so the phase cases step the start by a quarter sample (0, 22.5, 45 and 67.5 degrees). `+b_error=E` sets the B delay to 32 - b_offset + E, so the A and B halves of a path lie 2E bus samples apart.

`+need_delimiter` takes R of the model after the symbol before each start delimiter and after the delimiter's last symbol, the symbol at which the deframer finds it, and requires the projection of the second on the first to be at least 0.8 of the first, for every finger above the floor at the end of TRAIN. Known chips through the delimiter would leave 2 (1 - 1/128)^31 - 1 = 0.57 of it, R moving 1/128 of the way per symbol. At the delimiter's last symbol the RTL's trace must then carry the model's R, z, taps and weights.

`+need_saturation` counts the template entries that the rule requantises from R[1] to R[4] of the active fingers with the shift F + S - 7 (F = 10 fraction bits of R) and rounding, on every traced symbol, where they fall outside -256..255, and the finger symbols whose weight is -512 or 511. The model must reach both, and the RTL's trace, with its own R, must give the same counts. A constant gain cannot saturate the template, because S keeps every estimate entry within -256..255 and the template is taken one shift lower, so R would have to double. rx_back.saturation therefore steps both ADC gains from 1 to 4 at the first payload chip of the first frame (`+gain_frame=0 +gain_after=4`), through a second synthesis with the same noise that is spliced in like the inverted paths.

`+tracking=default` keeps the rule of the other rx_back cases, and `+tracking=genie` gives the model taps that follow the drift line exactly (Tracking::genie). In `make -C tests planted` each check must fail once:

| Run | Bad input | Must report |
|---|---|---|
| rx_back.phase_0_ch36_plus `+tracking=genie +expect_reversed_drift` | drift expected the wrong way, after the genie run passes the model's tap checks | every model move against the drift and symbols outside the band |
| rx_back.phase_0_ch36_plus `+tracking=genie +ppm=0` | no drift | no model tap move of a finger above the floor |
| rx_back.phase_0_ch36_plus `+expect_extra_frame` | one frame more expected | the good frame counts |
| rx_back.delimiter_ch17 `+cycles=1000` | run ends before the first delimiter | no start delimiter |
| rx_back.delimiter_ch17 `+pilot_until_delimiter` | the model takes the pilot chip as known until the delimiter is found (Tracking::pilot_until_delimiter) | R at a delimiter's last symbol below 0.8 of its start |
| rx_back.delimiter_ch17 `+tracking=default +expect_inverted_delimiter` | R before the delimiter inverted, one bit of R and of a weight changed in the expectation | the ratio, R and the weight at the delimiter's last symbol |
| rx_back.saturation `+tracking=default +expect_extra_saturation` | one saturated entry and one clamped weight more expected | both counts |
| rx_back.saturation `+gain_after=1` | no gain step | no template entry beyond -256..255 |

### Reset sequence cases

reset_ctrl is driven at its ports with windows of 16 reg cycles, a PLL model that locks 10 reg cycles after RST and a path_error that the core clears by its reset. Each case brings the sequence to its state by a restart and then applies one event. The expected outcome follows Clocks and resets (Start-up sequence) as below. A clock fault lasts three windows, and a LOCK stays low until the PLL is reset or two windows have passed.

| Event | HOLD | PLL_WAIT, RELEASE_SCLK, RELEASE_CORE, RUN | EDGE_START |
|---|---|---|---|
| window with sclk_a missing | stays in HOLD, PLL reset | HOLD, PLL reset | not applied |
| window with sclk_b missing | stays in HOLD, no PLL reset | HOLD, no PLL reset | not applied |
| window with core_clk wrong | PLL reset at the first full window after LOCK | HOLD, PLL reset | not applied |
| LOCK falls | no release while LOCK is low; the PLL reset is not checked | HOLD, PLL reset | HOLD, PLL reset |
| path_error | ignored | ignored, except in RUN: HOLD, no PLL reset | ignored |
| RESTART | stays in HOLD, no PLL reset | HOLD, no PLL reset | HOLD, no PLL reset |

Window events are not applied in EDGE_START, because the state begins on a window and lasts 8 of the 500 reg cycles of a window in the device. The specification does not say whether a LOCK lost in HOLD makes a PLL reset pending, so both are accepted. A path_error outside RUN is a 4-cycle pulse with the release that the state waits for held back, so that it ends before RUN. Throughout every case a sample path reset may be released only after LOCK has been high for a whole window and after a last window with sclk_a, sclk_b and core correct (a release issued within 100 ns before the event is let through), the edge clock start-up must have run in order with steps of at least two cycles, the core is released after both sclk domains and after the lane-tap flags of both (which rise 60 and 90 sclk cycles after each sclk release), the core PLL RST is asserted only in HOLD, the state moves only to the next state or to HOLD, and the sclk_a, sclk_b and core reset requests are all set in every cycle that follows a cycle with the synchronised LOCK low. `+plant` hides RESTART while the sequence is in RELEASE_CORE, and reset_ctrl.release_core must then fail.

### ADC capture cases

adc_capture takes a 250 MHz forwarded clock with the data centred on its edges and a core clock at exactly the sample rate, and the reader starts at a fill level of 8 like the sample aligner. The first word after a release is located in the recent samples, and every word after it must hold the next ten samples, converted to two's complement and trimmed with saturation to [-128, 127]. After a manual trim change every word must carry either the old or the new offset, the new one within 20 words and never the old one again. A tap must move by one at a time toward its setting and reach it within 600 sclk cycles, and a tap beyond 40 (1 ns) must show the bit of the previous sample pair on its lane. The DELAYF model loses bits under Verilator once its delay exceeds the 2 ns bit time, so data is checked below 80 taps and the end of the range (127) is checked as a tap value only. `+plant` offsets the expected trim of one word by 1 and must fail.

## Host receiver

`+pcap=FILE` makes the top-level testbench write every Ethernet frame seen at the RGMII pins to a pcap file with nanosecond time stamps in simulated time. Each record runs from the destination MAC address to the FCS, which is kept, and the link type field states the 4-byte FCS. `+accepted=FILE` writes, at the end of the run, the ports and the frames and captures that the link checker accepted, as text. A relative path names a file in the scenario's folder. The capture scenario sets both (link.pcap and accepted.txt), so `make top` leaves a pcap with short payload frames, two frames in two parts and three captures.

`make -C tests receive` runs receive/check.py, which feeds that pcap to tools/uwb_receive.py and requires exit status 0, the same frames in the same order with equal sequence, status, part count, finger fields and bytes, and the same captures with equal header fields and every sample byte. It then runs the tool's unit tests (tools/test_uwb_receive.py), which build their own pcap files and send datagrams to a local socket, and cover truncated and foreign files, malformed headers, header versions 1 and 2, the finger fields at their limits, parts that disagree on them, the split rule, lone parts, repeats, gaps, out-of-order datagrams, the sequence wrap, a restart at 0, missing and repeated capture packets and a wrong FCS. They take about ten seconds together and run in `make test` after the top-level scenarios.

`make -C tests planted` runs the check twice on a copy of the planted capture run's pcap. `--plant drop` removes the first part of the first two-part frame, which must fail on the lone second part and the frame count. `--plant flip` flips capture sample byte 100 of the first capture datagram under a recomputed FCS, which the tool cannot see and the comparison must catch.

## Coverage

`make -C tests coverage` builds tb_top again with `--coverage-line` into its own folder, runs every scenario, merges the data with verilator_coverage and prints the line coverage of each file in rtl/ and the total. It fails below the release figure of 90%, and a scenario that writes no coverage data is a FAIL.

## Planted faults

`make mutants` plants each fault of mutants.tsv in its own copy of the tracked files and runs the check named in its row inside that copy, with a build folder of its own. `make test` runs it after packing, several rows at a time (`MUTANT_JOBS`, 7 by default). A live row must make its check fail. A missed row is a known miss, and its check must still pass. An equivalent row is not run. A row that does not build, a live row whose check passes and a missed row whose check fails all fail the target, as do fewer than three live rows. Equivalent row 1 is then run once more as if it were live, and the runner must report it uncaught and fail.

The runner finds a row's line by its text, taking the occurrence nearest the recorded line number, so a fault follows a line that has moved. If the line has been renamed or rewritten, the run stops until the row is given the same fault on the new text by hand.

Rows are drawn by flow/mutants.py and only ever appended. Each `--unit FILE[:FIRST-LAST,...] CHECK` on its command line draws one row from FILE, from the given lines only if any are given, with CHECK as the check. The random generator is seeded with `--seed` and the row number, and the table keeps the command line of every draw in a comment, so a draw is repeated by running that command with `--table` on the table and RTL of the commit before it. The script picks a line, then one of the operators that apply to it, then one site on the line.

| Operator | Fault |
|---|---|
| relational | `==` and `!=` exchanged, `<` with `>=`, `>` with `<=` (a `<=` only inside parentheses) |
| arithmetic | binary `+` and `-` exchanged |
| constant | least significant bit of a sized literal inverted, or `'0` and `'1` exchanged |
| condition | an `if` condition inverted |
| mux_arms | the two arms of a conditional operator exchanged |
| io_standard | `IO_TYPE=LVDS` or `IO_TYPE=LVCMOS33` replaced by `LVCMOS25` (constraints) |
| frequency | a `FREQUENCY` constraint halved (constraints) |

No operator changes an index, a part select or the width of a cast, because a select that grows by one unused bit is folded away. Declarations, loop headers, instance connections and parameters, simulation-only code and reset branches are not drawn. Reset branches are left out because a reset removal for timing deletes exactly those lines. Rows 1 to 9 were drawn with an earlier list whose off_by_one operator added one to any number. Four of its six faults widened a bit slice whose extra bit is then truncated or always zero (the CRC-8 step, the FCS byte and two SPI status writes), and they stay listed as equivalent.

Rows 10 to 23 place at least one caught fault in each of rake_finger, centroid, chan_est, rx_ctrl, acq_bank, interleave_align, frame_ring, capture_buffer and async_fifo. Each check runs the cases of one unit testbench in turn and stops at the first failure, because no cheaper check covers these units. The interleave_align draws are limited to the score arithmetic (lines 74 to 84 and 174 to 178). Row 22 was drawn from rx_ctrl without its receiver state block, because rows 13 and 19 showed that no test read the state. The results are those of runs/mutants-1.md, except for rows 13, 16 and 19, which that run missed and runs/mutants-2.md catches.

| Row | Unit | Operator | Check | Result |
|---|---|---|---|---|
| 10 | rake_finger | constant | rx_back cases | caught by rx_back.drift, 16,111 trace mismatches |
| 12 | chan_est | relational | rx_back cases | caught by rx_back.drift, 16,232 trace mismatches |
| 13 | rx_ctrl | condition | rx_back cases | caught by rx_back.drift, a change from SEARCH to ALIGN where the model enters ESTIMATE |
| 14 | acq_bank | arithmetic | rx_front cases | caught by rx_front.offset, never aligned |
| 15 | interleave_align | constant | rx_front cases | equivalent, see below |
| 16 | frame_ring | constant | frame_ring, ring_protocol cases | caught by frame_ring, the sixth commit after an eth reset refused before the first pop |
| 17 | capture_buffer | condition | capture cases | caught by capture.register, assertion "capture done while a readout is open" |
| 18 | async_fifo | arithmetic | adc_capture cases | caught by adc_capture.manual, 2,800 word errors |
| 19 | rx_ctrl | condition | rx_back cases | caught by rx_back.drift, a change from HEADER to SEARCH where the model enters PAYLOAD |
| 20 | interleave_align | condition | rx_front cases | caught by rx_front.zero_payload, B delay 25 where the model gives 26 (with the edge window rule at 8f5f18a; rx_front.offset caught it under the release rule) |
| 21 | frame_ring | condition | frame_ring, ring_protocol cases | caught by frame_ring, assertion "descriptor read pointer moved outside a pop or a handshake clear" |
| 22 | rx_ctrl | relational | rx_back cases | equivalent since tag_sample has no load under the running template (it was caught by rx_back.drift with the windowed rule, 15,931 trace mismatches) |
| 23 | centroid | arithmetic | rx_back cases | caught (flow/mutants.py at the merge of the running template, with rx_back.saturation in the checks) |

Row 15 adds 1 to every low-lag score of interleave alignment. Each pair score sums exactly one low-lag score, so every pair that is compared grows by 1, the pick and B delay are unchanged, and the fault is equivalent.

Rows 13 and 19 change only when rx_ctrl moves its receiver state (the first steps it only in cycles without a symbol, the second keeps the header count from reaching 24, so the state never reaches PAYLOAD). The state leaves the core only in CORE_STATUS_0 bits 2:0. The rx_back cases compare it with the model's state, so both faults now fail rx_back.drift.

Row 16 sets the eth side's Gray descriptor read pointer to all ones at a handshake clear instead of zero, until the next pop. Until then the core decodes a read pointer of 21 and takes the descriptor FIFO as full with five entries instead of sixteen. frame_ring commits 16 frames between a clear and the first pop, and the fault refuses the sixth.

## Known misses

The lists printed by make are unit/known_misses.txt, top/known_misses.txt and, for the rate runs, top/rates_misses.txt (`make rates`) and top/rates_set_misses.txt (`make rates-set`).

Each line of a list is `name: reason`. A FAIL line is tolerated only if its name is listed, and a listed name that passes or does not run fails the target.

The rx_back cases and spi_slave report each of their checks on its own line (`PASS rx_back.phase_0_ch36_plus/trace`, `FAIL rx_back.phase_0_ch36_plus/drift: ...`), and unit/run.sh passes these lines on in place of the case line. Such a case is listed by the check that fails, never as a whole, so its other checks are still enforced. unit/run.sh fails the case as a whole if it times out, crashes, or its case line disagrees with its check lines. The checks of rx_back are listed below.

| Check | Fails on |
|---|---|
| trace | any difference from the model: decisions, taps, weights, window sums, running templates, finger fields, state changes, search_start, the delimiter's last symbol and the saturation counts |
| frames | a frame sent that the model or the RTL does not deliver good, or fewer than three frame ends |
| states | fewer than 16 receiver state changes (15 with `+header_error`) |
| drift | `+need_drift`, below |
| moves, returns | `+need_moves` and `+most_returns` |
| clamp_high, clamp_low | `+need_full` and `+need_negative` |
| delimiter, saturation | `+need_delimiter` and `+need_saturation`, below |
| setup | a stimulus that cannot be built or an unknown tracking rule |

The checks of spi_slave are these.

| Check | Fails on |
|---|---|
| transfers | any check of the transfers without a reset |
| reset_cut | a write cut by a reset while SCK runs that is not ignored, or its MISO outside the rule for an ignored transfer |
| split | a transfer held with SCK low across a reset whose later SCK cycles carry a MISO bit other than 0, that reaches the register bus, or that is reported in the next status byte, or a whole read after it that fails |
| split_drive | MISO of such a transfer outside the rule for an ignored transfer |
| release_edge | a transfer starting near the release edge with the wrong outcome or with part of a transfer |
| edge_drive | MISO of an ignored transfer starting near the release edge outside the rule for an ignored transfer |
| reset_timing | a setup violation or an unknown MISO bit at the master in the cases after reset_cut |

In `make -C tests planted` a planted run of spi_slave must fail on the check that its plant reaches, not merely fail: `+plant` expects a write to fail and must fail spi_slave/transfers, and `+wrong_ignored_status` expects FAILED in the status byte after every ignored transfer and must fail spi_slave/split.

In `make -C tests planted`, rx_back.phase_0_ch36_plus runs with `+plant`, which flips the model's weight of finger 0 at symbol 9000, and the known misses of that case must not cover the trace check that fails. The same run with the case listed as a whole must fail as well.

