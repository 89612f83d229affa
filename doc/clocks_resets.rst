Clocks and resets
=================

The receiver runs on eight clocks. Each ADC forwarded clock drives an edge clock tree in its own bank and, divided by two, a geared fabric clock. The core clock comes from a PLL locked to ADC A's forwarded clock. The Ethernet and register clocks come from a second PLL on the 25 MHz board oscillator. Every pair of fabric domains is asynchronous. reset_ctrl, in the reg domain, owns every reset and brings the sample path up after power-up, after a clock loss and after a restart request, with no host write.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
     - Logic
   * - eclk_a
     - 250 MHz
     - adc_a_clk_p through ECLKSYNCB
     - bank 6 edge clock
     - IDDRX2F of ADC A
   * - eclk_b
     - 250 MHz
     - adc_b_clk_p through ECLKSYNCB
     - bank 3 edge clock
     - IDDRX2F of ADC B
   * - sclk_a
     - 125 MHz
     - CLKDIVF on eclk_a, DIV 2.0
     - primary
     - lane delay control, offset trim, gearbox, FIFO write of ADC A
   * - sclk_b
     - 125 MHz
     - CLKDIVF on eclk_b, DIV 2.0
     - primary
     - the same for ADC B
   * - core_clk
     - 100 MHz
     - core PLL, CLKOP
     - primary
     - rx_core, deframer, frame ring write side, FIFO read sides
   * - eth_clk
     - 125 MHz
     - oscillator PLL, CLKOP
     - primary
     - eth_tx, RGMII data, frame ring read side
   * - eth_clk90
     - 125 MHz, 90 degrees after eth_clk
     - oscillator PLL, CLKOS
     - primary
     - the RGMII TXC output register only
   * - reg_clk
     - 50 MHz
     - oscillator PLL, CLKOS2
     - primary
     - SPI, registers, MDIO, clock monitor, reset control

eth_clk90 clocks a single ODDRX1F with constant inputs (D0 high, D1 low), so no path runs between eth_clk and eth_clk90.

PLL settings
~~~~~~~~~~~~

Both PLLs take their feedback from CLKOP. The output frequency is f_in x CLKFB_DIV / CLKI_DIV, and the VCO runs at CLKOP_DIV times the CLKOP frequency. A coarse phase of DIV - 1 gives an output in phase with CLKOP, and every further step delays it by one VCO period.

.. list-table::
   :header-rows: 1

   * - Setting
     - Oscillator PLL
     - Core PLL
   * - Reference
     - osc_25m, 25 MHz
     - adc_a_clk_p, 250 MHz
   * - CLKI_DIV, CLKFB_DIV
     - 1, 5
     - 5, 2
   * - Phase detector
     - 25 MHz
     - 50 MHz
   * - VCO
     - 500 MHz
     - 500 MHz
   * - CLKOP_DIV, CLKOP_CPHASE
     - 4, 3 (125 MHz)
     - 5, 4 (100 MHz)
   * - CLKOS_DIV, CLKOS_CPHASE
     - 4, 4 (125 MHz, 2 ns or 90 degrees late)
     - unused
   * - CLKOS2_DIV, CLKOS2_CPHASE
     - 10, 9 (50 MHz)
     - unused
   * - RST
     - tied low
     - from reset_ctrl, PLLRST_ENA set to ENABLED
   * - Site chosen by nextpnr
     - EHXPLL_UL
     - EHXPLL_LL

Both VCOs lie inside the 400 to 800 MHz range and both references inside the 8 to 400 MHz input range of ECP5 and ECP5-5G Family Data Sheet, section sysCLOCK PLL Timing. Fine phase is not used.

Clock pins
~~~~~~~~~~

The oscillator enters on A2, the true pin of ULC_GPLL1, which is a dedicated input of the upper-left PLL. nextpnr places the oscillator PLL on that site.

Each ADC clock enters on the true pin of PCLK0 of its own bank (H2 for ADC A, H25 for ADC B). From there dedicated routing reaches the bank's ECLKSYNCB, and nextpnr promotes the edge clocks to bank 6 ECLK0 and bank 3 ECLK0. A PCLK pin is not a dedicated PLL input, so ADC A's clock reaches the core PLL over the primary clock network. This adds insertion delay ahead of the PLL, which does not matter because the phase between sclk_a and core_clk is never used.

Timing constraints
~~~~~~~~~~~~~~~~~~

The constraint file gives a FREQUENCY for the three clock pins only: 250 MHz for adc_a_clk_p and adc_b_clk_p and 25 MHz for osc_25m. nextpnr derives the edge clocks (250 MHz), sclk_a and sclk_b (125 MHz) through CLKDIVF, and every PLL output from the PLL settings. Each fabric clock that has timed paths (sclk_a, sclk_b, core_clk, eth_clk and reg_clk) must carry the constraint that nextpnr derived for it, at the frequency of the clock table. flow/pnr_report.py reads the derived constraints from the nextpnr log and the constraint that each clock was timed at from the report. A run fails its checks when one of these clocks has no derived constraint, is derived or timed at another frequency, or has no timed path, and when a clock outside them is timed. A lost derivation would otherwise leave the clock at nextpnr's default frequency, where it passes and widens every crossing bound taken from its period. The edge clocks and the 90 degree eth clock drive only I/O primitives and have no timed fabric paths.

Clock monitor
-------------

clock_monitor counts the edges of sclk_a, sclk_b, core_clk and eth_clk in windows of 500 reg_clk cycles (10 us). Each measured clock runs a free 4-bit Gray counter with no reset, so the count continues while that domain is held in reset. reg_clk samples each counter through two flops and adds the steps between samples. The step stays below 16 up to 800 MHz, so a clock that runs far too fast still reads as wrong and never aliases to a good count.

At the end of each window the monitor sets, per clock, present (at least one edge) and correct (the count within 2 percent of the expected value), and pulses window_done. The first window after a reg reset reports neither flag.

.. list-table::
   :header-rows: 1

   * - Clock
     - Expected edges per window
     - Accepted as correct
   * - sclk_a, sclk_b
     - 1,250
     - 1,225 to 1,275
   * - core_clk
     - 1,000
     - 980 to 1,020
   * - eth_clk
     - 1,250
     - 1,225 to 1,275

The 2 percent tolerance covers the edge clock start-up, which stops sclk for 120 ns (15 edges), and one edge of sampling error, with 9 edges to spare. An unlocked PLL is far outside it. The core PLL simulation model runs 15 percent fast until it locks.

Clock crossings
---------------

Every crossing ends on a cdc_sync flop (cdc_meta) or is qualified by a signal that does. Multi-bit values cross only as Gray-coded pointers that move by one step, or as held vectors that a synchronised toggle or pointer qualifies. No binary count crosses.

The routed delay of every path from one fabric domain into another must not exceed the shorter of the two clock periods. For a Gray pointer this bounds the skew between its bits, so a sample sees at most one bit in flight. For a held vector or a LUT RAM word it ensures that the data have settled before the qualifying signal has passed its two flops. nextpnr reports the longest path of every ordered pair of clocks as a cross-domain critical path, and the release run compares each with the bound below. Paths from reg_clk into the edge clock control pins have their own bound, described under Edge clock start-up.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Synchroniser
     - Bound
   * - Sample FIFO write pointer
     - sclk_a, sclk_b to core_clk
     - 5-bit Gray, two flops
     - 8 ns
   * - Sample FIFO read pointer
     - core_clk to sclk_a, sclk_b
     - 5-bit Gray, two flops
     - 8 ns
   * - Sample FIFO words
     - sclk_a, sclk_b to core_clk
     - LUT RAM, read after the write pointer has crossed
     - 8 ns
   * - Sample FIFO overflow
     - sclk_a, sclk_b to core_clk
     - sticky level, two flops
     - 8 ns
   * - Sample FIFO side resets
     - sclk_a, sclk_b to core_clk and back
     - reset synchroniser, driven from a leaf of the other domain's reset tree
     - 8 ns
   * - Core ready, gating gearbox writes
     - core_clk to sclk_a, sclk_b
     - level, two flops
     - 8 ns
   * - Domain resets
     - reg_clk to sclk_a, sclk_b, core_clk, eth_clk
     - reset synchroniser at the root of each reset tree, driven by its own request flop
     - 8, 8, 10, 8 ns
   * - Oscillator PLL lock
     - PLL to reg_clk, eth_clk
     - reset synchroniser
     - none, asynchronous source
   * - Ready bits, lane taps ready, path_error, core PLL lock
     - sclk_a, sclk_b, core_clk, eth_clk, PLL to reg_clk
     - levels, two flops
     - 8 ns from sclk and eth, 10 ns from core
   * - Receiver out of ALIGN (reacquire_timer)
     - core_clk to reg_clk
     - level, two flops
     - 10 ns
   * - Clock monitor counters
     - sclk_a, sclk_b, core_clk, eth_clk to reg_clk
     - 4-bit Gray, two flops
     - 8, 8, 10, 8 ns
   * - Configuration bundles
     - reg_clk to sclk_a, sclk_b, core_clk, eth_clk
     - held vector and update toggle (cdc_config)
     - 8, 8, 10, 8 ns
   * - Commands
     - reg_clk to core_clk and back
     - toggle handshake (cdc_command)
     - 10 ns
   * - Status snapshots
     - sclk_a, sclk_b, core_clk, eth_clk to reg_clk and back
     - request and acknowledge toggles with a held vector (cdc_status)
     - 8, 8, 10, 8 ns
   * - Events (frame error, capture done)
     - core_clk to reg_clk
     - toggle (cdc_event)
     - 10 ns
   * - Descriptor FIFO write pointer
     - core_clk to eth_clk
     - Gray, one step per frame, two flops
     - 8 ns
   * - Descriptor FIFO read pointer and descriptors
     - eth_clk to core_clk, core_clk to eth_clk
     - Gray pointer, two flops, descriptor held until the pointer crosses
     - 8 ns
   * - Ring read pointer
     - eth_clk to core_clk
     - Gray, one step per byte, two flops
     - 8 ns
   * - Ring and capture handshakes (request, served, complete)
     - core_clk to eth_clk and back
     - toggles, three flops, each held at least 3 core or 4 eth cycles after any other status change
     - 8 ns
   * - Capture done and release
     - core_clk to eth_clk and back
     - levels inside the capture handshake, two flops
     - 8 ns
   * - Ring bytes and capture samples
     - core_clk to eth_clk
     - DP16KD with one port per clock
     - no fabric path
   * - SPI pins
     - board to reg_clk
     - two flops, oversampled
     - none, pin input

Resets
------

Every reset is asserted asynchronously and released through two flops of its own clock. reg_rst and eth_rst follow the lock of the oscillator PLL and nothing else. sclk_a_rst, sclk_b_rst and core_rst follow requests from reset_ctrl, and each of them reaches the units of its domain through a reset tree. sclk_a and sclk_b have a request flop each, set and cleared in the same cycles, so that each synchroniser is driven from a flop that can be placed on its own side of the die. The two flops carry the keep attribute, because synthesis would otherwise merge them into one. A domain's ready bit is a flop on a leaf of that tree, which rises one cycle after the leaf is released, and reset_ctrl reads every ready bit back through two flops.

Reset trees
~~~~~~~~~~~

A tree stage (reset_stage) is a flop that is set asynchronously by the stage above it and loads 0 on every clock edge. Assertion therefore passes through all stages at once and needs no clock, which matters while the core PLL is held in RST. Release moves down one stage per cycle. Every leaf of a tree lies the same number of stages below its synchroniser, so all units of a domain leave reset in the same cycle, as they did when one flop drove them all, and no stage has to reach across the die.

.. list-table::
   :header-rows: 1

   * - Domain
     - Root
     - Stages to every leaf
     - Leaves
   * - sclk_a, sclk_b
     - sclk_a_reset_sync, sclk_b_reset_sync
     - 2
     - adc_capture, the domain's side of reg_file, the ready flop
   * - core
     - core_reset_sync
     - 3
     - sample aligner, acquisition correlator, interleave alignment and the control of rx_front, rx_back, the detection counter, deframer with the frame error flags, frame ring write side, capture buffer core side, both sample FIFO read sides, the core side of reg_file, the ready flop

uwb_rx_top holds a three-stage chain for every core unit except those of rx_front, which get two stages there and the third inside rx_front. rx_core takes separate resets for rx_front and rx_back, and its own rst is a leaf, so it shows exactly when the core units leave reset. The stages carry the keep attribute, because synthesis would otherwise merge the first stages of all chains into one flop.

Compared with a single flop, every unit is released two sclk cycles or three core cycles later, all in the same cycle, and the ready bits rise that much later. The order of the start-up sequence is unchanged, because reset_ctrl still releases the core only after both sclk ready bits, which now come from leaves, are seen. The testbench forces the synchroniser outputs (sclk_a_rst, sclk_b_rst, core_rst), so the reset scenarios pass through the trees.

Start-up sequence
~~~~~~~~~~~~~~~~~

reset_ctrl steps through the states below after a reg reset, after a clock fault and after a restart request. Its state is readable as the reset sequence field of the register map.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Outputs
     - Leaves when
   * - HOLD
     - 0
     - sclk_a, sclk_b and core held in reset, IDDRX2F RST asserted, CLKDIVF running, core PLL RST asserted if a PLL reset is pending
     - two consecutive windows (20 us) show sclk_a and sclk_b correct, then the PLL RST is released
   * - PLL_WAIT
     - 1
     - as HOLD, PLL RST released
     - LOCK is high (after a PLL reset, only a rise after a low counts), and the next full window shows core_clk correct
   * - EDGE_START
     - 2
     - the edge clock start-up below
     - its four steps are done, or LOCK falls
   * - RELEASE_SCLK
     - 3
     - sclk_a and sclk_b released
     - both ready bits are seen and every lane tap of both ADCs has reached its setting
   * - RELEASE_CORE
     - 4
     - core released
     - the core ready bit is seen
   * - RUN
     - 5
     - all released
     - on a fault or a restart request, back to HOLD

A PLL reset becomes pending whenever a window shows sclk_a missing or wrong, and when the core PLL loses LOCK or its clock measures wrong after having locked. The core PLL is therefore held in RST for as long as ADC A's clock is away. This matters because LOCK is registered by the reference clock, so it can stay high while the reference is stopped, and it is the reason that only a LOCK rising after the PLL reset is accepted. There is no fixed wait for the PLL. A path_error from the core, seen in RUN while the core is ready, and a sample path restart command from the register map both return to HOLD without a PLL reset.

The DELAYF taps load 0 at the sclk release and step one tap every two sclk cycles toward the lane delays of the register map, so a tap of 127 arrives 2.03 µs after the release. Each adc_capture raises taps_ready once every lane has reached its setting for the first time since its reset, and reset_ctrl sees it through two flops. RELEASE_SCLK waits for both, and the gearbox writes start at the core release, so no sample taken while a lane moved through the transitions reaches a FIFO, and both FIFOs start together. A lane whose eye does not contain tap 0 would otherwise deliver wrong bits into the first blocks after a start, and an ADC whose taps settle later would start its FIFO later than the other, by 16 samples per tap of difference. The compare of tap and setting in the first sclk cycle after the release is not used, because the configuration crossing replaces the reset value of the settings in that cycle.

From the cycle after the synchronised LOCK is seen low, the sclk_a, sclk_b and core reset requests are asserted whatever the state, and every state after the lock was taken, EDGE_START included, returns to HOLD. A release state drops its request only in a cycle in which it stays in that state. A fault or a restart in the first cycle of RELEASE_SCLK or RELEASE_CORE therefore never lets a domain out of reset for a few cycles.

Edge clock start-up
~~~~~~~~~~~~~~~~~~~

The ECLKSYNCB, CLKDIVF and IDDRX2F of both ADCs follow the start-up order that ECP5 and ECP5-5G High-Speed I/O Interface gives for the reset synchronisation of generic DDR receive interfaces with x2 gearing. Each step lasts two reg_clk cycles (40 ns).

#. ECLKSYNCB STOP is asserted, which stops the edge clock.
#. CLKDIVF RST and IDDRX2F RST are asserted.
#. Both resets are released while the edge clock is still stopped.
#. STOP is released, so the divider and every IDDRX2F gearbox start on the same edge clock edge.

CLKDIVF otherwise runs free, including in HOLD, because the clock monitor measures the ADC clocks through sclk_a and sclk_b. IDDRX2F RST is held for as long as the sample path is in reset. These control pins are driven from reg_clk registers and sampled inside the I/O primitives, so the min-period rule does not apply. Because each step lasts two reg_clk cycles, the bound on these paths is 20 ns. nextpnr times STOP and CLKDIVF RST as paths from reg_clk to <async>. IDDRX2F RST becomes the LSR pin of its IOLOGIC, which nextpnr times as a path from reg_clk into the sclk of that IOLOGIC, so the worst of these paths also falls under the 8 ns crossing bound of that pair. flow/pnr_report.py finds every one of these pins in the routed netlist (two STOP, two CLKDIVF RST and 32 IDDRX2F RST) and lists each with its arrival time from the timing report. A run fails its checks when a pin arrives later than 20 ns, is launched by a clock other than reg_clk, or is missing from the timing report.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Cause
     - Effect
   * - reg
     - oscillator PLL loses lock
     - eth resets with it. Registers return to their reset values, and reset_ctrl restarts in HOLD with a PLL reset pending, so the whole sample path restarts and realigns. An SPI transfer whose spi_cs_n fell before reg left reset is ignored up to its end (interface description, SPI transfers).
   * - eth
     - oscillator PLL lock, or a reset forced in simulation
     - eth asks the core, through the ring and capture handshakes, to clear both sides of the frame ring and the capture state, as the interface description states. The sample path runs on.
   * - sclk_a or sclk_b
     - a reset forced in simulation
     - The sample FIFO clears both of its sides and its reader raises the sticky error. rx_front reports path_error, and reset_ctrl restarts the whole sample path without a PLL reset, because the A to B offset is lost.
   * - core
     - reset_ctrl always resets it together with sclk_a and sclk_b, alone only when forced in simulation
     - Both sample FIFOs clear both sides. The gearboxes hold their writes until the synchronised core ready bit returns, and then restart with an empty gearbox and a new offset estimate. After the core leaves reset it clears the frame ring and the capture state on both sides through their handshakes. reset_ctrl sees the ready bit fall, but it does not restart by itself.

Clock loss and return
~~~~~~~~~~~~~~~~~~~~~

When an ADC clock stops, its sample FIFO underflows within a few core cycles. path_error then sends reset_ctrl to HOLD, and the next window marks the clock missing. If ADC A's clock is the one missing, the core PLL is held in RST until the clock returns. Ethernet and the registers run on throughout.

From the return of both clocks the sample path is running again after 20 to 30 us (two full windows with both clocks correct), plus the PLL lock time, plus 10 to 20 us (the first full window after LOCK), plus about 0.35 us for the edge start-up and the two releases, plus up to 2.03 us for the lane taps. That is at most the lock time plus 53 us. Interleave alignment (20,544 symbols after the FIFOs fill, about 0.21 ms) and the first acquisition then follow as the specification describes. Against the 2 ms reacquisition limit this leaves about 1.5 ms for the PLL lock time once 0.27 ms of alignment and 0.13 ms of acquisition are allowed.

Simulation models of the clock primitives
-----------------------------------------

The behavioural models in sim/ecp5 replace the vendor cells in simulation only. These model properties matter for the tests of this chapter.

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - EHXPLLL
     - Locks LOCK_TIME ns (50 us by default, plusarg ehxplll_lock_time) after RST is released or the reference returns, counted over a steady reference. Until then its outputs run 15 percent fast. While the reference is missing, the outputs keep running fast, and LOCK, registered by the reference, keeps its last value. RST stops the outputs at once, and it clears LOCK at the next reference edge. RST is ignored unless PLLRST_ENA is ENABLED. Out-of-range VCO and phase detector frequencies are reported as errors.
   * - DELAYF
     - 128 taps of an assumed 25 ps each. LOADN low loads DEL_VALUE, and each rising MOVE steps one tap (DIRECTION low for more delay, high for less). CFLAG shows the end of the range in the current direction. Each change of A is queued with its due time (a transport delay), so changes closer together than the delay are all kept.
   * - IDDRX2F, CLKDIVF, ECLKSYNCB
     - Q0 is the earliest of the four bits of an sclk cycle. CLKDIVF divides by 2 only, and ECLKSYNCB applies STOP on the low phase. ALIGNWD is not modelled, and driving it high is reported as an error.
   * - MULT18X18D
     - The unregistered multiplier only, which is what synth_ecp5 instantiates. Any REG_* clock other than NONE stops the simulation.
   * - DP16KD
     - Data widths 9, 18 and 36 (36 as the pseudo dual port that synth_ecp5 builds, with both ports at 36), NORMAL, WRITETHROUGH and READBEFOREWRITE, output registers, chip select decode and both reset modes. Initial contents are all zero, and a collision between the two ports is not modelled.
