User guide
==========

The receiver brings itself up. Once the FPGA is configured and the board oscillator runs, the register bus and Ethernet start, and reset_ctrl starts the sample path as soon as both ADC clocks are present. The receiver then aligns the two ADCs on the first preamble it receives and searches for frames with no host write. The board firmware supplies what the receiver cannot know, which is the Ethernet addresses and ports, and may change the detection factor, the ADC lane delays and the capture settings. The host receives good frames and raw-sample captures as UDP datagrams.

This guide says what the firmware and the host must do. The bits, their reset values and the exact outcome of every access are defined in the interface description, which is the authority wherever the two seem to differ.

Bring-up
--------

Configuration
~~~~~~~~~~~~~

The FPGA is configured from the SPI flash. The SPI slave, irq and phy_reset_n share bank 8 with the configuration pins, and irq sits on a pin that can be driven while the device configures, so the firmware must ignore irq until configuration is done. After configuration phy_reset_n is high, because CONTROL bit PHY_RESET resets to 0, and every register holds its reset value.

The reg and eth domains leave reset as soon as the oscillator PLL locks. From then on every register can be accessed. The first transfer should read ID, which returns 0x55574252, and VERSION, whose major number (bits 31:16) must be 1 for this guide to apply.

Start-up without the host
~~~~~~~~~~~~~~~~~~~~~~~~~

reset_ctrl holds sclk_a, sclk_b and core in reset until both ADC clocks have measured correct for two full 10 µs windows. It then releases the core PLL, waits for its lock and for one more window with a correct core clock, starts the edge clocks in the order the I/O primitives need, and releases sclk_a, sclk_b and then core. RESET_STATUS shows each step.

.. list-table::
   :header-rows: 1

   * - RESET_STATUS bits 2:0
     - Step
     - Waits for
   * - 0
     - hold
     - both ADC clocks correct for two windows
   * - 1
     - PLL wait
     - a LOCK rise of the core PLL, then a window with core_clk correct
   * - 2
     - edge clock start
     - four steps of 40 ns
   * - 3
     - sclk release
     - the ready bits of sclk_a and sclk_b
   * - 4
     - core release
     - the ready bit of core
   * - 5
     - run
     - nothing, until a clock fault, a path error or RESTART

From the moment both ADC clocks run, the sample path starts within the PLL lock time plus 53 µs (Clocks and resets, Clock loss and return). The core then waits for a preamble. The first preamble after every start is used for interleave alignment only, and the frames that end in the following 0.21 ms are not received, because the search starts only after a check block that ends without a detection, from 20,544 symbols after the alignment block (Receiver specification, Interleave alignment). CORE_STATUS_0 shows aligned once the search has begun. The same sequence runs after a clock loss, a path error and a RESTART command, and the receiver keeps the settings last written.

Firmware sequence
~~~~~~~~~~~~~~~~~

Configuration registers are held in reg, so their writes never fail, even while the destination domain is in reset. A domain loads all its settings when it leaves reset. The firmware can therefore write everything before the ADC clocks are up. The recommended order is:

#. Read ID and VERSION.
#. Write 0x3F to IRQ_STATUS to clear events left from start-up, then set IRQ_ENABLE. CLOCK_LOST, DOMAIN_READY, FRAME_ERROR and ACCESS_ERROR are the usual choice.
#. Bring up the PHY. Pulse CONTROL PHY_RESET if the board needs a PHY reset, then configure the PHY over MDIO (see MDIO below). The PHY's own transmit clock delay must be off, because the receiver already places TXC in the middle of each data half.
#. With ETH_CONTROL enable clear, which is its reset value, write ETH_DST_MAC_HI, ETH_DST_MAC_LO, ETH_SRC_MAC_HI, ETH_SRC_MAC_LO, ETH_SRC_IP, ETH_DST_IP, ETH_PORTS and ETH_CAPTURE. Then write 1 to ETH_CONTROL.
#. Write CORE_CONFIG_0 with the detection factor in bits 7:0, if another value than the reset value is wanted. Bits 31:8 are no longer used and may keep their reset value. Write CORE_CONFIG_1 with the capture settings.
#. Write the lane delays and the offset trim of each ADC if the board needs other values than 0 (see ADC lanes).
#. Wait until RESET_STATUS reads state 5 with all four ready bits (bits 11:8) set, then until CORE_STATUS_0 shows aligned.
#. Write CONTROL CLEAR if the counters are to start from the end of bring-up.

The Ethernet addresses span several registers, and each write is applied at once, so ETH_CONTROL enable must be cleared while they change, or datagrams can leave with a mixture of old and new fields. While enable is clear, good frames wait in the frame ring. Up to 16 frames (5 of 1,500 bytes) wait, later ones are dropped, and the waiting frames are sent, oldest first, when enable is set again.

Settings
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - Register
     - Reset value
     - Use
   * - detection factor F
     - CORE_CONFIG_0 bits 7:0
     - 32, a factor of 8
     - A preamble is detected when its correlation peak reaches F/4 times the mean at its sample phase. A preamble reaches 10 or more, noise and payload about 1 to 3. A lower F detects weaker preambles and takes more false detections, each of which keeps the receiver from searching for up to about 1,700 symbols (17 µs), until the delimiter search that follows it gives up (Receiver specification, Receiver states).
   * - post-trigger count P
     - CORE_CONFIG_1 bits 15:0
     - 4,608
     - symbols recorded from the trigger symbol on
   * - capture on acquisition
     - CORE_CONFIG_1 bit 16
     - 0
     - a preamble detection triggers a capture
   * - test pattern enable
     - CORE_CONFIG_1 bit 17
     - 0
     - every payload is compared with the PRBS-15 pattern of the interface description (Test pattern)

The error rates in the README status were measured with the reset value of F, and changing it needs a new error-rate run. CORE_CONFIG_0 and CORE_CONFIG_1 each hold several settings, so a write must carry the value of every field of the register.

ADC lanes
---------

Each ADC enters on 8 primary lanes, which carry bit k of its even samples on lane k, and 8 auxiliary lanes for its odd samples. Every lane passes a DELAYF of 128 taps before its IDDRX2F. The interface budget assumes a forwarded clock centred in the data eye, so the reset value 0 leaves the sample point at the centre and a board without lane skew needs no write (Receiver specification, External interface timing). The tap is assumed to be 25 ps, which makes the range 3.2 ns against a bit time of 2 ns.

.. list-table::
   :header-rows: 1

   * - Register
     - Lanes
   * - ADC_A_DELAY_0, ADC_B_DELAY_0
     - primary 0 to 3, in bits 6:0, 14:8, 22:16 and 30:24
   * - ADC_A_DELAY_1, ADC_B_DELAY_1
     - primary 4 to 7
   * - ADC_A_DELAY_2, ADC_B_DELAY_2
     - auxiliary 0 to 3 (lanes 8 to 11)
   * - ADC_A_DELAY_3, ADC_B_DELAY_3
     - auxiliary 4 to 7 (lanes 12 to 15)

A new value is reached one tap per two sclk cycles (16 ns), so moving a lane by n taps takes 16n ns and no reload or restart is needed. Every tap passes through the values in between, and a lane whose path crosses a closed part of the eye gives wrong bits while it does. After every start of the sample path the taps begin again at 0 and walk to the register values, which takes up to 2.03 µs for tap 127.

Deskew
~~~~~~

Deskew is normally done with the eye scan below. Where the ADC cannot send its test pattern, the received frames are the measure instead. The remote transmitter sends test pattern frames at a high signal-to-noise ratio, test pattern enable is set, and for each lane in turn the tap is stepped over its range while the other lanes stay at their working values. After each step and a settling time of a few microseconds, CONTROL CLEAR is written, a fixed number of frames is sent, and the good frames of CORE_STATUS_1 and the test pattern counts of CORE_STATUS_3 are read. The lane's eye is the range of taps at which every frame is counted good with no test pattern error, and the tap is set to its centre. Each lane carries one bit of one ADC's samples, so a lane outside its eye shows in a raw-sample capture as errors in one bit position of that ADC's samples, which are the even samples of a capture symbol for ADC A and the odd ones for ADC B. When every lane is set, RESTART is written so that interleave alignment runs on settled lanes.

Eye scan
~~~~~~~~

With the ADC sending its alternating test pattern, the firmware sweeps every lane's tap through ADC_x_SCAN and reads the lane results from ADC_x_SCAN_RESULT (Receiver interface, ADC lanes). Each write to ADC_x_SCAN carries a new TAG, and the firmware waits until ADC_x_SCAN_RESULT shows DONE with that TAG before it reads MISMATCH. With SWEEP set, the tap in ADC_x_SCAN is applied to all 16 lanes at once, so one window per tap step covers the whole ADC. A lane's eye is the run of taps with MISMATCH clear, and its tap is the centre of that run. An eye centred at 40 taps or more lies in the previous bit time, so PREVIOUS is set for that lane in ADC_x_DELAY_k together with its tap. The steps, the tap range and the rule for lanes whose eye is cut by the end of the range are given in the specification (Budgets, ADC LVDS capture).

When every lane is set, SWEEP is cleared, the ADC is returned to normal output, and RESTART is written so that interleave alignment runs on settled lanes. The samples are wrong while SWEEP is set, so the scan is run before traffic is expected. A scan result read while sclk_x is in reset fails like any status read of that domain. An sclk reset clears the result, and a window then runs by itself under the TAG held in ADC_x_SCAN once every tap has reached its setting, so DONE can appear without a write.

Offset trim
~~~~~~~~~~~

By default each ADC's offset is estimated in the background from blocks of 65,536 samples and subtracted. ADC_x_STATUS bits 7:0 show the estimate in both modes, and bit 8 is set once the first block after a start has completed (65.5 µs). Setting ADC_x_TRIM bit 0 replaces the estimate by the signed value in bits 15:8. Manual trim is meant for tests that compare samples bit for bit, because the automatic estimate depends on when the sample path started.

Register access
---------------

A transfer is an 8-bit command (0x02 write, 0x03 read, 0x00 no operation), a 16-bit byte address and 32 data bits, with 8 dummy SCK cycles before the read data (Receiver interface, SPI transfers). The master must respect the SPI timing table of the interface description, with SCK at most 10 MHz.

Every transfer returns two status bytes. The first byte of a transfer reports the previous transfer that had a command, and the read status byte reports the read in progress. Firmware should check FAILED on every access. A write is confirmed by the first byte of the next transfer, or by a one-byte transfer with command 0x00. A read with FAILED set returns 0 and must be repeated later.

.. list-table::
   :header-rows: 1

   * - Status byte bit
     - Name
     - Meaning and action
   * - 7:4
     - MARK
     - always 1010. Any other value means that MISO is stuck, not connected or sampled at the wrong edge.
   * - 3
     - ABORTED
     - spi_cs_n rose before the last bit and the transfer had no effect. Repeat it with a full length.
   * - 2
     - IRQ
     - irq was high when the byte started, which saves a separate read of the pin.
   * - 1
     - INVALID
     - unknown command, unmapped or unaligned address, or a write to a read-only register. This is a firmware fault.
   * - 0
     - FAILED
     - the access did not take effect or the data is not valid. Read LAST_ERROR to find out which access failed and why, except after ABORTED or an unknown command.

A read of a register from another domain fails while that domain is in reset, and for a few cycles after its release until its ready bit is set. Such reads are repeated after RESET_STATUS shows the domain ready, or after the DOMAIN_READY interrupt. Registers held in reg, which includes every configuration register, never fail.

Commands
~~~~~~~~

CONTROL carries three commands and one setting. Every write to CONTROL also writes PHY_RESET (bit 8), so a command must be written together with the PHY_RESET value in use.

.. list-table::
   :header-rows: 1

   * - Bit
     - Command
     - Effect
   * - 0
     - RESTART
     - restarts the sample path as a clock loss would, then alignment and search. It never fails, and it fails a CLEAR or TRIGGER that is still pending.
   * - 1
     - CLEAR
     - clears the frame and test pattern counters of the core
   * - 2
     - TRIGGER
     - capture trigger, see Capture
   * - 8
     - PHY_RESET (setting)
     - 1 holds phy_reset_n low

CLEAR and TRIGGER are carried out by the core. The write itself fails (FAILED in the next status byte) when the core is not ready or the same command is still busy. Otherwise the command is issued, and its busy bit in COMMAND_STATUS stays set until the core answers. The firmware should poll busy until it clears and then read the command's error bit. A CONTROL write that cannot issue every command it asks for issues none of them and leaves PHY_RESET unchanged.

MDIO
~~~~

A write to MDIO_COMMAND starts one clause 22 transaction. Bits 15:0 hold the write data, bits 20:16 the PHY register, bits 25:21 the PHY address and bit 28 selects a read. The transaction takes 28.16 µs. MDIO_STATUS busy (bit 16) is set until it ends, and a read's data is then in MDIO_STATUS bits 15:0. A write to MDIO_COMMAND while busy fails and does not disturb the transaction in progress, so the firmware either polls busy or waits for MDIO_DONE before the next command.

Capture
-------

The capture buffer records the symbol bus, 20 samples per symbol after offset trim and interleave alignment, into 9,216 symbols (92.16 µs). It records circularly while armed and freezes P symbols after the trigger symbol T. The frozen capture is read out over Ethernet as 360 datagrams and then released, after which the buffer is armed again. The host needs no register access for the readout or the release.

Register trigger
~~~~~~~~~~~~~~~~

#. Write ETH_CAPTURE with the host's capture port, and keep ETH_CONTROL enable set.
#. Write CORE_CONFIG_1 with P in bits 15:0, bit 16 clear and the test pattern enable in use.
#. Write CONTROL with TRIGGER (bit 2) and the PHY_RESET value in use, and check the write's status byte.
#. Poll COMMAND_STATUS until bit 2 (TRIGGER busy) clears. Bit 10 then tells whether the trigger was refused.
#. Wait for CAPTURE_DONE in IRQ_STATUS and clear it.
#. Collect the 360 capture datagrams at the host.

P is taken from CORE_CONFIG_1 at the trigger. The capture holds symbols T + P - 9,216 to T + P - 1, so the trigger symbol is capture symbol 9,216 - P. The reset value 4,608 puts it in the middle, P = 0 ends the capture with the symbol before T, and a P above 9,216 records only symbols after T.

Trigger on acquisition
~~~~~~~~~~~~~~~~~~~~~~

With CORE_CONFIG_1 bit 16 set, the next preamble detection in the search state triggers the capture. T is then the bus symbol that carries the detection, 8 symbols after the end of the block in which the preamble was detected, so P = 0 holds the acquisition itself and the symbols before it, and a P of a few thousand symbols holds the payload that follows. The bit stays set until it is written 0, and every detection while the buffer is armed triggers again. The firmware should clear it after CAPTURE_DONE when a single capture is wanted. Detections in the alignment block and detections while the buffer is not armed never trigger.

Readout and release
~~~~~~~~~~~~~~~~~~~

CAPTURE_DONE is set when the last symbol has been written and the capture is frozen. eth_tx then sends capture datagrams whenever it has no payload frame to send, so payload is never delayed by more than one capture datagram (4.75 µs). On an idle link the readout takes 1.71 ms, and longer under payload traffic. Clearing ETH_CONTROL enable holds the readout between two datagrams, and it resumes with the next packet when enable is set again. The buffer is released when packet 359 has been sent, whether or not the host received every packet. A capture with a missing packet cannot be read again, and the host must trigger a new one.

The header of each capture datagram gives R, the number of symbols recorded since the buffer was armed. When R is below 9,216, which happens when a trigger follows soon after the previous release, only the last R symbols of the capture are valid.

Refused triggers
~~~~~~~~~~~~~~~~

The buffer takes a trigger only while it is armed. Whenever it is not, which includes a capture being completed, a frozen capture waiting for or in its readout, and the reset handshake after a core or eth reset, a TRIGGER command completes with its error bit set in COMMAND_STATUS, and a detection is ignored. The capture in the buffer is never changed by a refused trigger. The write of the refused TRIGGER itself succeeds, so the refusal is seen only in COMMAND_STATUS, in LAST_ERROR (bit 17 with the CONTROL address) and as an ACCESS_ERROR interrupt. A TRIGGER and a detection in the same cycle give one capture, with TRIGGER as its source.

A reset of eth during the readout discards the capture, and the packets already sent stay incomplete. A core reset discards the rest of the capture after the datagram under way, and capture numbers start again from 0. In both cases the buffer is armed again when the reset handshake has ended (Receiver interface, Capture readout).

Status, errors and interrupts
-----------------------------

Interrupts
~~~~~~~~~~

irq is a level output, high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. The handler reads IRQ_STATUS, writes the bits it read back to IRQ_STATUS to clear them, and then handles each event. Events that come while their bit is already set are merged, so the handler must read the counters or status behind an event rather than count interrupts. A bit whose event comes in the cycle of its clearing stays set.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Cause and action
   * - 0
     - FRAME_ERROR
     - The core counted a header or CRC error. Read CORE_STATUS_1 and CORE_STATUS_2. Occasional errors are expected near the sensitivity limit. A steady rate at a good signal level points to lane timing or to a wrong interleave alignment, which a RESTART redoes.
   * - 1
     - CAPTURE_DONE
     - The capture is frozen and its readout starts. No register access is needed.
   * - 2
     - CLOCK_LOST
     - A clock present bit of CLOCK_STATUS fell. reset_ctrl restarts the sample path by itself when the clock returns. Read CLOCK_STATUS to see which clock.
   * - 3
     - DOMAIN_READY
     - A domain left reset. Status reads and commands for it work again, and its settings have been reloaded. Compare RESET_STATUS with the expected state.
   * - 4
     - MDIO_DONE
     - The MDIO transaction has ended. Read MDIO_STATUS for read data.
   * - 5
     - ACCESS_ERROR
     - An access failed or was invalid, or a command failed after its write. Read LAST_ERROR.

Errors of the register bus
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning and action
   * - LAST_ERROR
     - 15:0
     - address of the last failed or invalid access
   * -
     - 16
     - The access was invalid. This is a firmware fault, such as a wrong address or a write to a read-only register.
   * -
     - 17
     - A CLEAR or TRIGGER failed after its write had completed, because the core was reset while it was pending or the core refused it. COMMAND_STATUS tells which.
   * -
     - 18
     - The failed access was a write. With bit 17 clear, a failed write changed nothing and can be repeated once the cause is gone.
   * - COMMAND_STATUS
     - 1, 2
     - CLEAR or TRIGGER busy. Wait until clear before issuing the same command again.
   * -
     - 9, 10
     - The last CLEAR or TRIGGER failed. It will never be carried out later. A TRIGGER that fails while the core is ready found the buffer not armed (see Refused triggers).

Reset and clock status
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning and action
   * - RESET_STATUS
     - 2:0
     - Step of the start-up sequence (table under Start-up without the host). A sequence that stays in step 0 has an ADC clock missing or off frequency. One that stays in step 1 has a core PLL that does not lock. One that returns to step 0 from step 5 again and again has repeated sample FIFO errors, which come from ADC clocks that differ in frequency or that glitch.
   * -
     - 11:8
     - Ready of sclk_a, sclk_b, core and eth (bit 8 is sclk_a). Status reads and commands of a domain work only while its bit is set.
   * - CLOCK_STATUS
     - 3:0
     - Present (at least one edge in the last 10 µs window) for sclk_a, sclk_b, core_clk and eth_clk, in that order
   * -
     - 11:8
     - Frequency within 2% of nominal, in the same order. A clock that is present but not correct is off frequency, or its PLL has not locked.
   * - CLOCK_COUNT_0
     - 15:0, 31:16
     - Edges of sclk_a and sclk_b in the last window. 1,250 is nominal, and the count divided by 5 gives the ADC clock in MHz.
   * - CLOCK_COUNT_1
     - 15:0, 31:16
     - Edges of core_clk (1,000 nominal) and eth_clk (1,250 nominal)
   * - MDIO_STATUS
     - 15:0
     - data of the last completed MDIO read
   * -
     - 16
     - busy

Receiver status
~~~~~~~~~~~~~~~

The core registers are snapshots of the core domain and fail while the core is in reset. Their counters stop at 0xFFFF and return to 0 on CLEAR and on every core reset, so a sample path restart clears them too.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning and action
   * - CORE_STATUS_0
     - 2:0
     - Receiver state: 0 align, 1 search, 2 estimate, 3 train, 4 header, 5 payload. A receiver that stays in align has not received a preamble since its start.
   * -
     - 3
     - aligned. Frames are received only while it is set.
   * -
     - 9:4
     - B delay D_B, 1 to 63, set by each alignment. 32 - D_B is the A to B offset in samples that alignment found, which may differ from one start to the next.
   * -
     - 10
     - Path error. A sample FIFO ran empty or overflowed, and reset_ctrl restarts the sample path.
   * -
     - 31:16
     - Preamble detections. Detections that far exceed good frames and header errors mean false detections, and the detection factor may be too low.
   * - CORE_STATUS_1
     - 15:0
     - Good frames, stored for sending
   * -
     - 31:16
     - Header errors (CRC-8, or a length of 0 or above 1,500)
   * - CORE_STATUS_2
     - 15:0
     - CRC errors of the frame check
   * -
     - 31:16
     - Dropped frames, good but not stored. They are dropped while ETH_CONTROL enable is clear and the ring is full, and during a reset handshake. Ethernet is faster than the radio, so drops with enable set point to resets.
   * - CORE_STATUS_3
     - 15:0
     - Test pattern bit errors
   * -
     - 31:16
     - Frames with at least one test pattern error
   * - ADC_A_STATUS, ADC_B_STATUS
     - 7:0
     - Measured offset, signed. A large offset points to an ADC or front-end fault.
   * -
     - 8
     - The first offset estimate since the start has completed.
   * -
     - 9
     - FIFO overflow, held until the sample path restarts. It is set only just before a restart.
   * - ETH_STATUS
     - 15:0
     - Payload datagrams sent since the last eth reset, stopping at 0xFFFF. Compare with the host's count to find datagrams lost on the network.
   * -
     - 31:16
     - Second parts of frames longer than 1,432 bytes that were not sent because a core reset cleared the frame ring. Each one leaves a lone first part at the host.

UDP datagrams
-------------

Every good frame leaves as one UDP datagram, or as two when its payload is longer than 1,432 bytes, and every capture as 360 datagrams. All use Ethernet II and IPv4 without options, with don't-fragment set and the UDP checksum 0 (Receiver interface, UDP formats). There is no ARP in either direction. The receiver sends to the MAC and IP addresses in its registers, never answers ARP and needs no traffic from the host, so the host only needs an interface that accepts the destination MAC, the IP address in ETH_DST_IP and the two UDP ports. The host's socket receive buffer must hold a burst of capture datagrams, because a readout runs at close to the line rate for 1.71 ms. On Linux this means raising net.core.rmem_max to a few megabytes.

Payload datagrams
~~~~~~~~~~~~~~~~~

A payload datagram is sent from the port in ETH_PORTS bits 15:0 to the port in ETH_PORTS bits 31:16. Its UDP payload is a 40-byte application header followed by payload bytes of the radio frame, in the order they were received. The header is version 2, which carries the energy and tap offset of each rake finger after the fields of version 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Host check
   * - version (byte 0) and type (byte 1)
     - must be 2 and 1
   * - sequence (bytes 2 to 3)
     - counts good frames since the core left reset and wraps after 0xFFFF
   * - radio length (bytes 4 to 5)
     - 1 to 1,500, the whole frame
   * - part offset, part index, part count (bytes 6 to 9)
     - offset 0, part 0 of 1 for frames of up to 1,432 bytes; otherwise part 0 of 2 with bytes 0 to 1,431 and part 1 of 2 at offset 1,432
   * - status (byte 10)
     - bit 0 the test pattern was checked, bit 1 it had an error
   * - reserved (bytes 11 to 15)
     - 0
   * - finger i energy (bytes 16 + 3i to 17 + 3i) and tap offset (byte 18 + 3i), i = 0 to 7
     - energy 0 to 65,535, offset -128 to 127 in two's complement, both 0 for an idle finger, equal in both parts of a frame

The finger fields describe the rake at the end of the frame. The energy of a finger is its decision-directed amplitude Af_i without fraction bits (specification, Weight and tap updates). It starts each frame at the initial amplitude of the channel estimate and then follows the finger's prompt output times the decision, averaged over about 32 symbols, so a path that faded during the frame reports less. From the end of the estimate the template is the finger's running template at half the scale of the estimate, so a finger reports about half the energy that its initial amplitude showed. The tap offset counts the samples by which tap tracking moved the finger over the frame, positive for a move to later samples. A clock offset of 20 ppm between the two ends moves the timing by about 5 samples over a maximum frame, so the active fingers then report offsets of that size, negative when the transmitter's clock is fast. Fingers whose offsets differ widely point at a channel that changed during the frame.

The two parts of a frame have the same sequence number and are always sent back to back. A host rebuilds a frame from parts with equal sequence numbers and discards a frame whose parts do not all arrive. A frame that the receiver drops keeps its sequence number, so a gap in the sequence shows a lost frame, whether it was dropped in the receiver or lost on the network. ETH_STATUS and the dropped frames count tell the two apart. A return to 0 shows a core reset, after which the frames waiting in the ring have been discarded. The receiver never sends a datagram twice.

Capture datagrams
~~~~~~~~~~~~~~~~~

A capture datagram is sent from the port in ETH_PORTS bits 15:0 to the port in ETH_CAPTURE and holds a 16-byte application header and 512 sample bytes.

.. list-table::
   :header-rows: 1

   * - Field
     - Host check
   * - version (byte 0) and type (byte 1)
     - 1 and 2
   * - capture number (bytes 2 to 3)
     - counts frozen captures from 0 after a core reset
   * - packet index and packet count (bytes 4 to 7)
     - index 0 to 359 of 360, sent in order, none repeated
   * - post-trigger count (bytes 8 to 9)
     - P of this capture
   * - recorded symbols (bytes 10 to 11)
     - R, at most 9,216
   * - trigger source (byte 12)
     - 1 TRIGGER, 2 detection

Packet k holds capture bytes 512k to 512k + 511. Capture byte b is sample b mod 20 of capture symbol b div 20, in two's complement, so even samples come from ADC A and odd samples from ADC B, earliest first. A symbol can be split between two packets. A host collects all 360 packets of one capture number and discards a capture with a packet missing.

Host receiver
~~~~~~~~~~~~~

tools/uwb_receive.py receives both kinds of datagram with Python 3 and its standard library only, either from UDP sockets or from a pcap file of Ethernet frames, for example one taken with tcpdump on the host interface.

::

   tools/uwb_receive.py --listen 192.168.10.2 --payload-port 5001 --capture-port 5002 --output run1 --idle 10
   tools/uwb_receive.py --pcap link.pcap --payload-port 5001 --capture-port 5002 --output run1

In socket mode it stops after --seconds, after --idle seconds without a datagram, after --datagrams datagrams or on an interrupt, and it prints the socket buffer size the system granted. In pcap mode it reads nanosecond and microsecond pcap files of either byte order with link type Ethernet. Frames that carry an FCS, as the pcap header states for the testbench's files, have it checked and removed. Other frames, and datagrams to other ports, are skipped and counted. pcapng files must first be saved as pcap.

The tool checks the IPv4 and UDP headers, every application header field against the rules above, the split rule, and the order of sequence numbers and capture packets. It also reads payload datagrams of version 1, which earlier images sent with a 16-byte header and parts of up to 1,456 bytes, and writes their frames without finger fields. Any other version is malformed input. It reports gaps in the sequence with the missing numbers, repeated and out-of-order datagrams, lone first and second parts, and missing and repeated capture packets. A sequence return to 0 is reported as a core reset, except after 0xFFFF.

.. list-table::
   :header-rows: 1

   * - Output
     - Content
   * - frames.txt
     - one line per rebuilt frame, in the order completed: sequence, status, part count, the eight finger energies and the eight tap offsets as two comma-separated lists (each a single - for a version 1 frame), and the payload in hexadecimal
   * - captures.txt
     - one line per complete capture: file name, capture number, trigger source, P and R
   * - capture_NNN.bin
     - the 184,320 sample bytes of one complete capture in capture byte order, signed 8-bit
   * - standard output
     - counts of datagrams, frames, captures and faults, and one line per fault

.. list-table::
   :header-rows: 1

   * - Exit status
     - Meaning
   * - 0
     - every datagram was read and no fault was found
   * - 1
     - malformed input (a damaged pcap, a header field that breaks the interface description, an IPv4 fragment) or a file or socket error. The tool stops at the first one, names the record or datagram, and its output files are incomplete.
   * - 2
     - wrong command line
   * - 3
     - the input was read, but faults in the stream were found and listed
