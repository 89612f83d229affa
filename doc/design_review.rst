Design review
=============

The architecture was reviewed by working concrete cases through it against the requirements and recomputing its budgets. Findings R1 to R11 come from the first review and R12 to R15 from the second. R16 to R18 were found later, by the frame ring protocol model, in the RTL and by the model's alignment test, and R25 and R26 by top-level scenarios of the start-up. R32 and R33 are faults of a released design, shown at its ports. Each was reviewed the same way. R19 to R24 come from a review of the change that makes tracking independent of the B delay, in which idealised paths were worked through the running template and its tap rule. Every row is a fault shown by its failing case, and the architecture was changed for each. The last column names the test or run that covers the fault, and says "not yet written" where that check does not exist in the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The reacquisition budget took 1 ms for the core PLL to relock. A data sheet maximum of about 15 ms would bring the first good frame about 15.7 ms after the clock returns, against 2 ms.
     - critical
     - Release follows LOCK with no fixed wait, and the lock time is carried in the reacquisition budget. The target stays 2 ms, which is met for a lock time of at most 1.33 ms. Keeping the PLL reference alive was evaluated and rejected, because relocking after the reference returns has no data sheet bound either. REACQUIRE_LOCK and REACQUIRE_SEARCH give the time from the clock's return to the new LOCK and to the first search, so that the first board shows the real lock time.
     - Top-level scenario clock_stop, with the PLL model locking in 1 ms. Its short frames do not reach the preamble waits of the budget. clock_stop and stale_lock check both registers against the model's lock time and the testbench's own times.
   * - R2
     - Eight windows span up to 17 starts and drift adds 6 either way. With 40 tap positions and a reference that moves by whole symbols, 4 to 6 of the 20 estimate phases run a finger onto an end stop within a maximum frame at 20 ppm.
     - major
     - Taps take any of the 55 window starts, and the reference symbol is chosen per frame to centre the finger set. The worst margin is then 9 samples against 6 moves.
     - Model test r2 (four channels, plus and minus 20 ppm, all 20 phases). Top-level drift_plus and drift_minus cover one phase each.
   * - R3
     - The centre third of the die holds 54 multipliers and the fingers need 96. The symbol bus and the combiner sum would cross about 75 columns with two register stages.
     - major
     - Each finger sits over its own 12 multipliers, the symbol bus runs as a registered spine outside the loop, and the combiner tree stages count in the 12-symbol lag.
     - make release at 77d7177 (runs/release-1.md): with every finger beside its own multipliers, all four seeds route and meet every clock, core_clk 121.36 to 133.08 MHz; the floorplan history is in runs/pnr-1.md to runs/pnr-7.md. Lag checked by model test update_lag and by the testbench in every top-level scenario.
   * - R4
     - At 10 MHz with 50 MHz oversampling, MISO changed 40 to 65 ns after the falling SCK edge and the first read bit arrived 5 ns late.
     - major
     - MISO changes just after the detected rising edge, and a read has 8 dummy SCK cycles before the data.
     - Unit testbench reg_spi. Every top-level scenario reads status at 10 MHz and counts setup violations.
   * - R5
     - The correlator table needs 300 bits of read-modify-write per cycle against 144 from four block RAMs, and the fingers read about 432 record bits per cycle.
     - minor
     - The table is held in LUT RAM and the tap store in two register banks.
     - make synth (utilization report).
   * - R6
     - A core reset alone clears the core's ring pointers while eth keeps its own, so eth resends seven old frames and then sends frames with other frames' bytes. An eth reset alone replays frames the same way.
     - critical
     - Either reset leads, through a handshake between the two sides, to both sides' ring and descriptor pointers being cleared together, and eth finishes a started datagram (see R16).
     - Top-level reset_core and reset_eth, unit testbench frame_ring, and the frame ring Murphi model (make model).
   * - R7
     - After an even number of writes the update toggle is back at 0, so a core leaving reset runs with its reset defaults. A write in the release window is lost, and a trigger pending at a clock stop runs later on unaligned samples.
     - major
     - A destination loads every quasi-static value in its first cycle out of reset, reg counts a domain in reset until its ready bit returns, and a pending command fails.
     - Top-level clock_stop and every reset scenario, unit testbenches cdc_config and cdc_command.
   * - R8
     - Committing a 1,500-byte frame moves a Gray pointer by six bits at once, and eth can decode a value the core never held.
     - major
     - Frames are committed through the descriptor FIFO, whose pointer steps once per frame, and ring space returns through a pointer that steps once per byte.
     - Crossing table in Clocks and resets, section Clock crossings, unit testbench frame_ring, the frame ring Murphi model, and top-level clock_random, which draws the phase and frequency of every clock within tolerance from a printed seed and compares every datagram with the model.
   * - R9
     - chan_est writes one bank and the first update writes weights to the other and swaps, so fingers run new weights with the previous frame's taps. A single tap move alternates between two values on later swaps.
     - major
     - Every update writes the complete record of all eight fingers, and chan_est writes both banks. The RTL now keeps one record register per finger, which the model's two banks describe exactly because the select flips with every write.
     - Murphi model tap_store, model test update_lag, and the tap persistence check of the top-level testbench.
   * - R10
     - A reset of sclk_a alone shifts A about 10 samples against B, every odd phase is then wrong, and reset_ctrl sees good clocks and never restarts.
     - major
     - A reset of either sclk domain or a sticky FIFO flag restarts the whole sample path and reruns alignment.
     - Top-level reset_sclk_a and reset_sclk_b.
   * - R11
     - For a path sampled 0.4, 0.8, 1.0, 0.8, 0.4 the lags either side of the true A to B offset both score 1.12, so about half of all starts put B one sample off and lose 0.7 to 4.6 dB.
     - major
     - Alignment picks the adjacent pair of lags with the largest summed score and takes the member that puts B after A. The scores come from the block of the second detection after a start, because a preamble that begins inside the first block gave a weak table that set wrong lags, mostly 2 samples or more off, in about 1% of starts near the 1% FER point (runs/fer-4.md).
     - Model tests r11 (a listed miss, see R18) and r11_arrival, unit testbench rx_front.offset. Top-level drift_plus and drift_minus use offsets of +5 and -7. The cost of a wrong lag per channel is measured by fer --start self (runs/fer-4.md).
   * - R12
     - A window that cuts a pulse gives an early-minus-late offset at correct timing. For the template 0, 0, 2, 10 followed by -8 the difference is +80, so the loops move taps with no timing error.
     - major
     - Taps are held during training, each finger averages its early-minus-late over the last 64 training symbols, and that bias is subtracted during tracking.
     - Model test no_walk, unit testbenches rx_back.bias and rx_back.bias_low. The bias enters every window sum of the windowed tracking rule, and the trace of every top-level scenario compares those sums with the model.
   * - R13
     - At 7,530 frames per second the 16-bit IP identification repeats within 8.7 s, so a host can join fragments of two different frames into one datagram.
     - critical
     - No IP fragments are sent. A frame over the MTU leaves as two complete UDP datagrams that carry its sequence number and their part numbers.
     - Unit testbench eth_tx, and the link checker of every top-level scenario (drift_plus carries a 1,500-byte frame).
   * - R14
     - LOCK is registered by the PLL reference, so it can stay high while that reference is stopped, and the core could be released on an unlocked clock.
     - critical
     - The core PLL is held in reset while ADC A's clock is missing, and core is released only after a new LOCK and a correct core clock count.
     - Top-level clock_stop and stale_lock, whose PLL model keeps LOCK while its reference is missing, top-level lock_loss, unit testbench ecp5_pll, and unit cases reset_ctrl.lock (a LOCK held through the PLL reset) and reset_ctrl.<state> (LOCK lost in each state of the reset sequence).
   * - R15
     - An all-zero payload fills all 31 code phases at the pulse's sample phases, so the peak over the mean of the whole table reaches about 10 and can set a wrong A to B alignment.
     - major
     - The peak is compared with the mean over the 31 code phases at its own sample phase.
     - Model tests zero_payload and false_detection, unit testbench rx_front.zero_payload.
   * - R16
     - With a level request and acknowledge between core and eth, a reset on one side can make the other pop stale descriptors, accept a stale acknowledge, or clear the ring while frames are being committed. The frame ring model found five such cases.
     - critical
     - Request, served and complete toggles that no domain reset clears, crossing registers kept through a reset and cleared inside the handshake, and a side that moves only while its handshake is quiet. The capture hand-off uses the same protocol.
     - Frame ring Murphi model and its planted faults (make model), assertions in frame_ring and capture_buffer, unit testbench frame_ring, and unit case capture.eth_reset_completing (an eth reset between a trigger and the freeze).
   * - R17
     - A silent input gives an all-zero correlator table, which meets 124 max >= F sum at every block, so the receiver detected continuously and aligned B on nothing.
     - major
     - Detection also requires a nonzero peak.
     - Model acquisition, and unit case rx_front.silent, in which 8,000 all-zero symbols before the frames give no correlator detection and alignment comes from the first preamble after them.
   * - R18
     - On seven channels whose pulses reach about 0.9 GHz each ADC alone is aliased, and the pair rule of R11 picks a wrong lag at nearly every offset. The lag range also cannot reach an offset of -31.
     - major
     - Open in part. The lag range now reaches -32 to 30. Half-band and binomial filters over the scores resolve none of the seven channels, because a component at f and its image at 1 GHz - f enter the A to B products with opposite signs (runs/fer-2.md). The pair scores now choose only among the four lags around the distance between the leading edges of the profile magnitudes, which leaves no lag more than 3 samples off (runs/align-2.md), and tracking no longer depends on the B delay (R19 to R21).
     - Model test r11, a listed miss, and the rows of R21.
   * - R19
     - Once the prompt template equals the running mean, d (E - L) reduces to R[0] R[1] - R[4] R[5]. A path drifting later gives -0.14 to +0.14 at half a sample against a limit of 1.2 to 1.6, and the first move comes after about 3 samples, in the direction of the carrier phase, with the prompt energy down to 6 to 31%. This holds with the true B delay too.
     - critical
     - The tap decision takes no correlation with the running template. It comes from the energy centroids of the span (R20).
     - Open in part. Model test drift_path and the 16 rx_back.phase cases (ch36 and ch07, four carrier phases, true B delay) deliver every frame bit for bit with the model, but taps still move against the drift on flank fingers, so both are listed misses (runs/track-5.md, tests/README.md).
   * - R20
     - B delay 2 samples off, finger on the A half of a path drifting later. Early-minus-late energy less its training value is +0.29, +0.76 and +1.00 at 0.5, 0.75 and 1 sample of drift, which pushes the tap earlier, against -0.61, -0.90 and -1.00 with the true delay.
     - critical
     - The energy centroids of the A samples and of the B samples of the span, each against its own value at the end of training, summed, so that the carrier phase drops out.
     - Open in part. Model test track_follow and the 42 rx_back.delay cases (ch17, ch33 and ch36, B delay 1 to 5 and -1, -2 off, +-20 ppm) deliver all but one frame, with the delay 5 off on ch36, which the edge window alignment no longer leaves. About a third of the moves go against the drift, so both are listed misses.
   * - R21
     - B delay 4 samples off, B half 8 samples ahead of the A half, carrier phase 0 at the estimate. The B half lies at estimate index -4, outside every finger, and the share of the path inside the finger spans is 1.00, 0.53, 0.14, 0.65 and 1.00 at 0 to 2 samples of drift, a fade of 8.5 dB or more two or three times per maximum frame. About 300 of 8,000 starts at +-20 ppm are 4 or 5 samples off.
     - major
     - Interleave alignment takes the pair scores only among the four lags around the distance between the leading edges of the profile magnitudes, which removed every error beyond 3 samples over 48,000 starts (runs/align-2.md). The channel estimate also starts 10 samples earlier, so the far half of a path lies inside it.
     - Model tool align_errors (`make -C model align-errors` and `align-check`, runs/align-2.md), unit cases rx_front.ch30, rx_front.ch36 and interleave_align, and the model trains of runs/track-5.md, every frame of 400 trains delivered. The one-sample bound of the alignment check is a listed miss (ch36 is 2 off in about 40% of starts).
   * - R22
     - The receiver learns that the preamble has ended at the delimiter's last symbol, so up to 31 delimiter symbols would update R with the pilot chip, the inverse of what was sent. R ends at 0.57, 0.23 and -0.25 of its value for m = 7, 6 and 5, and with m of 5 or less every frame is lost as a header error.
     - major
     - Known chips drive R only in TRAIN (n_t to n_t + 123), and decisions from then on, the delimiter included.
     - Model test delimiter_template, unit cases rx_back.delimiter_ch17 and rx_back.delimiter_ch36_delay_2, which compare R with the model at the delimiter's last symbol and require the header decided.
   * - R23
     - R is a mean, so at template scale an entry of 250 becomes 258 and wraps to -254 in 9 bits, and fractional drift can raise a sample by 1.4 times. The weight can reach about 543 against its clamp at 511.
     - minor
     - The template and the weight are saturated in model and RTL, and the template shift S and the weight shift Sw are each one larger from n_t.
     - Model test full_scale and unit case rx_back.saturation, a gain step that reaches the template and weight clamps, counted equal in RTL and model.
   * - R24
     - 48 accumulators with a three-way shift at a tap move, 32 requantising shifts and the decision-lag delay come to about 5,100 LUTs against 2,500 in the rake, where rx_back closed at 138.72 MHz out of context with no spare spine stage.
     - minor
     - About 5,000 LUTs and 1,300 flip-flops are carried in the estimate and the floorplan, the early and late products are no longer formed, and the centroid test is one unit shared by the eight fingers.
     - Open. Synthesis of the whole design and out-of-context rx_back (flow/ooc/rx_back.sh) at 133 MHz, and the release run on four seeds, which has not been made for this change (README known issues).
   * - R25
     - After a start the DELAYF taps load 0 and walk to their register values at one tap per two sclk cycles, up to 2.03 µs for tap 127, while the sample FIFOs already run. With lane eyes that exclude tap 0 and taps 101 to 110, 160 FIFO words were written while a tap was still moving at each start of the release RTL.
     - major
     - reset_ctrl releases the core only once both ADCs report every tap in place, so the FIFOs start together with every tap at its value (Clocks and resets).
     - Top-level late_eye (taps 101 to 110, restart and clock stop), the FIFO watch of every top-level scenario, unit case reset_ctrl.run (runs/startup-1.md).
   * - R26
     - In lane_deskew the first search after alignment started 7 µs into a preamble, detected it too late to train, and waited out the delimiter time-out through the whole preamble of the next frame, which was lost.
     - major
     - After alignment the correlator runs check blocks whose detections are dropped, and the search starts after the first block without a detection.
     - Top-level lane_deskew and late_eye, which require every good frame from the first after each alignment (runs/startup-1.md).
   * - R32
     - After alignment, single path at 60 LSB over 2 LSB of noise: a frame whose header fails ends at its last header symbol while its payload is still on the air, and a search block that starts 13 to 25 symbols after the frame's last chip takes those chips through the correlator history over the silent gap. Its few filled code phases pass the detection test with a wrong code phase, and the attempt covers most of the next preamble, so a good frame 2 µs later is lost. A block whose last code period holds only the first chips of a preamble fails the same way.
     - major
     - Blocks last five code periods and take the samples of the first four, the correlator sees zero between blocks, and the first search block after a frame end starts at n_e + 77 (Acquisition, Receiver states). Every sample meets each code phase once inside its own block.
     - Model test header_gap (700 pairs), top-level header_gap (20 pairs), unit cases rx_front.restart and rx_front.restart_early, and `make fer` and `make -C model fer-self` with no frame lost at 30 dB (runs/acq-1.md, runs/fer-6.md).
   * - R33
     - The host sends SCK cycles 1 to 8 of a read of ID and holds SCK low. The board oscillator stops for 2 µs, so reg and eth are reset, and 150 µs after it returns the host sends cycles 9 to 64. The spi_cs_n synchronizer was reset to high, so the still-low pin read as a new transfer: spi_miso carried 1010 0000 in SCK cycles 9 to 16, and with the split after cycle 4 the next status byte reported an unknown command (0xA3).
     - major
     - The spi_cs_n synchronizer samples in reset as well, and spi_slave takes a transfer only after spi_cs_n has been seen high from the reg clock edge that ends the reset. A transfer already running is ignored with spi_miso at 0 (Receiver interface, SPI transfers and SPI timing).
     - Unit testbench spi_slave, with transfers held after every SCK cycle across a reset and transfers whose spi_cs_n falls from 70 ns before to 70 ns after the release edge, unit testbench reg_spi with the read of ID held after cycles 8 and 4, and top-level spi_split with the oscillator stopped (runs/spi-1.md).
