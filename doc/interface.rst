Receiver interface
==================

The receiver is controlled by the board microcontroller through an SPI slave port and a level interrupt. Every register is held in the reg domain (50 MHz). Settings reach the other clock domains as quasi-static vectors, commands as handshaked pulses, and status as snapshots taken on demand, so the host always sees one register bus whatever the state of the sample clocks. Good frames and captured samples leave on RGMII as UDP datagrams, and the PHY is managed over MDIO from the same register bus.

Top-level ports
---------------

.. include:: interface_pins.inc

The SPI, interrupt and PHY reset pins are LVCMOS33. spi_miso is driven only while spi_cs_n is low and reg is out of reset, and is high-impedance otherwise, so other devices may share the line. irq is a push-pull output, high while any enabled interrupt is pending. phy_reset_n follows the PHY_RESET bit of CONTROL and is high after configuration. mdio is open while the receiver is not driving it and needs the board pull-up.

SPI transfers
-------------

The microcontroller is the SPI master in mode 0 (SCK idle low, both sides sample on the rising edge). A transfer is framed by spi_cs_n low and carries an 8-bit command, a 16-bit byte address and then the data, all most significant bit first. A write sends 32 data bits. A read has 8 dummy SCK cycles after the address, during which the receiver fetches the value, and then returns 32 data bits on spi_miso.

.. list-table::
   :header-rows: 1

   * - SCK cycles
     - spi_mosi
     - spi_miso, write
     - spi_miso, read
   * - 1 to 8
     - command
     - status byte of the previous transfer
     - status byte of the previous transfer
   * - 9 to 24
     - address
     - 0
     - 0
   * - 25 to 32
     - data (write) or ignored (read)
     - 0
     - read status byte
   * - 33 to 56
     - data (write) or ignored (read)
     - 0
     - data bits 31 to 8
   * - 57 to 64
     - ignored
     - 0
     - data bits 7 to 0

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 0x02
     - write
   * - 0x03
     - read
   * - 0x00
     - no operation, which returns the status byte and changes nothing
   * - any other
     - invalid, and the rest of the transfer is ignored

A write takes effect when its 32nd data bit has been received, whether or not SCK or spi_cs_n move afterwards. A transfer ended by spi_cs_n before its last bit (bit 56 of a write, bit 64 of a read) has no effect and is reported as aborted. SCK cycles after the last bit are ignored and spi_miso is held at 0. A transfer with fewer than 8 SCK cycles changes nothing, the outcome that the next status byte reports included. A transfer whose spi_cs_n fell before reg left reset is ignored, and spi_miso stays 0 until spi_cs_n rises. Addresses must be multiples of 4.

Status byte
~~~~~~~~~~~

The status byte has the same layout in both positions. Bits 7 to 4 are always 1010, so a stuck or missing MISO line reads as 0x00 or 0xFF and is never mistaken for a status.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 7:4
     - MARK
     - always, value 0xA
   * - 3
     - ABORTED
     - spi_cs_n rose before the last bit (previous-transfer byte only)
   * - 2
     - IRQ
     - irq was high when the byte started
   * - 1
     - INVALID
     - unknown command, unmapped address, or a write to a read-only register
   * - 0
     - FAILED
     - the access did not take effect or the data is not valid, for any reason including INVALID and ABORTED

The first byte of every transfer reports the last transfer that had a command other than 0x00, so a host can confirm a write by starting its next transfer, or by a one-byte transfer with command 0x00. The read status byte reports the read in progress. Its FAILED bit is decided at the 31st SCK rising edge. When it is set, the 32 data bits that follow are all 0. The same result is recorded for the next transfer and in LAST_ERROR. An unknown command and a transfer cut by spi_cs_n are reported only in the next status byte, except that a read cut after its 24th SCK edge has already been issued, so its failure (domain in reset) or invalid address is recorded in LAST_ERROR and ACCESS_ERROR.

A read fails when the register belongs to a domain that is in reset, or when the domain enters reset before its snapshot returns. A write fails when it asks for a command that cannot be issued (see Commands) or when MDIO_COMMAND is written while the MDIO master is busy. A failed or invalid write changes nothing.

SPI timing
~~~~~~~~~~

SCK, spi_mosi and spi_cs_n are sampled by the 50 MHz reg clock through two-flop synchronizers, and an SCK rising edge is detected one reg cycle after it leaves the synchronizer. spi_miso is a reg-clock flop that loads the next bit in the cycle the rising edge is detected. It therefore changes 40 to 60 ns after an SCK rising edge reaches the pin and stays valid until the same point after the next rising edge, which is where the master samples it. Its output enable follows the synchronized spi_cs_n, so spi_miso is driven from 40 to 60 ns after spi_cs_n falls until 40 to 60 ns after it rises, never in a reg reset and not before the first reg clock edge after one. The master must meet the following requirements.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Min
     - Max
     - Reason
   * - SCK frequency
     -
     - 10 MHz
     - MISO budget below
   * - SCK high time, SCK low time
     - 30 ns
     -
     - each level is sampled at least once by the 20 ns reg clock
   * - spi_mosi setup before SCK rising
     - 5 ns
     -
     - skew between the SCK and MOSI synchronizers
   * - spi_mosi hold after SCK rising
     - 25 ns
     -
     - MOSI is taken in the reg cycle that first sees SCK high, which may be one cycle late after metastability
   * - spi_cs_n falling to first SCK rising
     - 100 ns
     -
     - the first status bit leaves 40 to 60 ns after spi_cs_n falls and must meet the master setup time
   * - last SCK rising to spi_cs_n rising
     - 40 ns
     -
     - the last edge must be detected before the end of the transfer
   * - spi_cs_n high between transfers
     - 100 ns
     -
     - the outcome of a write is recorded two reg cycles after its last bit, before the next status byte is loaded
   * - spi_cs_n falling after the reg_clk edge that ends a reg reset, for the transfer to be served
     - 0 ns
     -
     - the first flop of the spi_cs_n synchronizer also samples in reset, and a transfer is taken only once that flop has seen spi_cs_n high at or after that edge. A transfer whose spi_cs_n fell earlier is ignored

The MISO budget at 10 MHz is worked from the master's SCK rising edge k to its rising edge k+1, 100 ns later. Figures marked assumed must be replaced by the board design and the nextpnr report of the release run. The pin paths behind them are given in the specification (Budgets, SPI).

.. list-table::
   :header-rows: 1

   * - Step
     - Delay
   * - SCK board trace, master to FPGA (assumed)
     - 1 ns
   * - input buffer (assumed) and route to the first synchronizer flop (assumed for the full design)
     - 3 ns
   * - first synchronizer flop samples SCK high
     - 0 to 20 ns
   * - second synchronizer flop
     - 20 ns
   * - edge detected, spi_miso flop loads
     - 20 ns
   * - clock-to-q and route to the pad (assumed for the full design), LVCMOS33 output buffer (assumed)
     - 6 ns
   * - MISO board trace, FPGA to master (assumed)
     - 1 ns
   * - master setup time (assumed)
     - 10 ns
   * - total, worst case
     - 81 ns
   * - margin at 10 MHz
     - 19 ns

spi_miso cannot change before 40 ns after edge k, which covers any master hold time. The read itself must finish in the seven SCK periods between the 24th and the 31st rising edge (700 ns at 10 MHz). A snapshot from the slowest domain takes about ten reg cycles and four source cycles (under 250 ns), so the margin is more than 400 ns.

Register map
------------

Every register is 32 bits wide. Bits not listed read as 0 and ignore writes. An address not listed is invalid. The access types are:

- RW: read and write, held in reg.
- RO: read only. A write is invalid.
- W1C: a bit written with 1 is cleared.
- WO command: writing 1 issues the command, and the bit reads as 0.

The domain column names the domain whose state the register shows. A register marked reg to X is held in reg and sent to domain X as described under Configuration, so its accesses never fail. A register marked with another domain is read through a snapshot and fails while that domain is in reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Reset
   * - 0x0000
     - ID
     - RO
     - reg
     - 0x55574252
   * - 0x0004
     - VERSION
     - RO
     - reg
     - 0x00010000
   * - 0x0008
     - SCRATCH
     - RW
     - reg
     - 0
   * - 0x000C
     - LAST_ERROR
     - RO
     - reg
     - 0
   * - 0x0010
     - CONTROL
     - RW, WO command
     - reg, commands to reg and core
     - 0
   * - 0x0014
     - COMMAND_STATUS
     - RO
     - reg
     - 0
   * - 0x0018
     - IRQ_STATUS
     - W1C
     - reg
     - 0
   * - 0x001C
     - IRQ_ENABLE
     - RW
     - reg
     - 0
   * - 0x0020
     - RESET_STATUS
     - RO
     - reg
     - 0
   * - 0x0024
     - CLOCK_STATUS
     - RO
     - reg
     - 0
   * - 0x0028
     - CLOCK_COUNT_0
     - RO
     - reg
     - 0
   * - 0x002C
     - CLOCK_COUNT_1
     - RO
     - reg
     - 0
   * - 0x0030
     - MDIO_COMMAND
     - RW, a write starts a transaction
     - reg
     - 0
   * - 0x0034
     - MDIO_STATUS
     - RO
     - reg
     - 0
   * - 0x0038
     - REACQUIRE_LOCK
     - RO
     - reg
     - 0
   * - 0x003C
     - REACQUIRE_SEARCH
     - RO
     - reg
     - 0
   * - 0x0040
     - CORE_CONFIG_0
     - RW
     - reg to core
     - 0x0A000020
   * - 0x0044
     - CORE_CONFIG_1
     - RW
     - reg to core
     - 0x00001200
   * - 0x0050 to 0x005C
     - CORE_STATUS_0 to CORE_STATUS_3
     - RO
     - core
     - 0 after a core reset
   * - 0x0080
     - ADC_A_TRIM
     - RW
     - reg to sclk_a
     - 0
   * - 0x0084 to 0x0090
     - ADC_A_DELAY_0 to ADC_A_DELAY_3
     - RW
     - reg to sclk_a
     - 0
   * - 0x0094
     - ADC_A_SCAN
     - RW
     - reg to sclk_a
     - 0
   * - 0x0098
     - ADC_A_SCAN_RESULT
     - RO
     - sclk_a
     - 0 after an sclk_a reset
   * - 0x009C
     - ADC_A_STATUS
     - RO
     - sclk_a
     - 0 after an sclk_a reset
   * - 0x00A0
     - ADC_B_TRIM
     - RW
     - reg to sclk_b
     - 0
   * - 0x00A4 to 0x00B0
     - ADC_B_DELAY_0 to ADC_B_DELAY_3
     - RW
     - reg to sclk_b
     - 0
   * - 0x00B4
     - ADC_B_SCAN
     - RW
     - reg to sclk_b
     - 0
   * - 0x00B8
     - ADC_B_SCAN_RESULT
     - RO
     - sclk_b
     - 0 after an sclk_b reset
   * - 0x00BC
     - ADC_B_STATUS
     - RO
     - sclk_b
     - 0 after an sclk_b reset
   * - 0x00C0
     - ETH_CONTROL
     - RW
     - reg to eth
     - 0
   * - 0x00C4
     - ETH_DST_MAC_HI
     - RW
     - reg to eth
     - 0
   * - 0x00C8
     - ETH_DST_MAC_LO
     - RW
     - reg to eth
     - 0
   * - 0x00CC
     - ETH_SRC_MAC_HI
     - RW
     - reg to eth
     - 0
   * - 0x00D0
     - ETH_SRC_MAC_LO
     - RW
     - reg to eth
     - 0
   * - 0x00D4
     - ETH_SRC_IP
     - RW
     - reg to eth
     - 0
   * - 0x00D8
     - ETH_DST_IP
     - RW
     - reg to eth
     - 0
   * - 0x00DC
     - ETH_PORTS
     - RW
     - reg to eth
     - 0
   * - 0x00E0
     - ETH_CAPTURE
     - RW
     - reg to eth
     - 0
   * - 0x00F0
     - ETH_STATUS
     - RO
     - eth
     - 0 after an eth reset

Register fields
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Field
   * - ID
     - 31:0
     - 0x55574252, the characters UWBR
   * - VERSION
     - 31:16, 15:0
     - major and minor version of this register map
   * - SCRATCH
     - 31:0
     - any value, not used by the receiver
   * - LAST_ERROR
     - 15:0
     - address of the last failed or invalid access
   * -
     - 16
     - the access was invalid
   * -
     - 17
     - a command failed after its write had completed (address is CONTROL, bit 18 set)
   * -
     - 18
     - the access was a write
   * - CONTROL
     - 0
     - RESTART, WO command: restart the sample path (sclk_a, sclk_b and core reset, then alignment)
   * -
     - 1
     - CLEAR, WO command to core: clear the core counters
   * -
     - 2
     - TRIGGER, WO command to core: capture trigger
   * -
     - 8
     - PHY_RESET, RW: 1 drives phy_reset_n low
   * - COMMAND_STATUS
     - 1, 2
     - CLEAR and TRIGGER busy
   * -
     - 9, 10
     - CLEAR and TRIGGER error: the last command of that kind failed
   * - IRQ_STATUS, IRQ_ENABLE
     - 5:0
     - interrupt bits, see Interrupts
   * - RESET_STATUS
     - 2:0
     - reset sequence state: 0 hold, 1 PLL wait, 2 edge clock start, 3 sclk release, 4 core release, 5 run
   * -
     - 11:8
     - ready: sclk_a, sclk_b, core, eth (bit 8 is sclk_a)
   * - CLOCK_STATUS
     - 3:0
     - clock present: sclk_a, sclk_b, core, eth
   * -
     - 11:8
     - clock frequency within tolerance, same order
   * - CLOCK_COUNT_0
     - 15:0, 31:16
     - sclk_a and sclk_b edges in the last 10 µs window (1,250 nominal)
   * - CLOCK_COUNT_1
     - 15:0, 31:16
     - core (1,000 nominal) and eth (1,250 nominal) edges in the last window
   * - MDIO_COMMAND
     - 15:0
     - write data
   * -
     - 20:16
     - PHY register address
   * -
     - 25:21
     - PHY address
   * -
     - 28
     - 1 read, 0 write
   * - MDIO_STATUS
     - 15:0
     - data of the last completed read
   * -
     - 16
     - busy
   * - REACQUIRE_LOCK
     - 23:0
     - reg_clk cycles from the last clock return to the new LOCK of the core PLL, see Reacquisition time
   * -
     - 31
     - done: the count has stopped at the new LOCK
   * - REACQUIRE_SEARCH
     - 23:0
     - reg_clk cycles from the last clock return to the first search of the receiver
   * -
     - 31
     - done: the count has stopped at the first search
   * - CORE_CONFIG_0
     - 7:0
     - detection factor F, units of 1/4 (reset 32)
   * -
     - 31:8
     - reserved, reset 0x0A0000. It is written and read back but no longer used, since tap tracking takes its limits from the span energy (Receiver specification, Weight and tap updates)
   * - CORE_CONFIG_1
     - 15:0
     - capture post-trigger count, symbols (reset 4,608, half the buffer)
   * -
     - 16
     - capture on acquisition
   * -
     - 17
     - test pattern enable
   * - CORE_STATUS_0
     - 2:0
     - receiver state, encoded as in the specification (Receiver states) from 0
   * -
     - 3
     - aligned
   * -
     - 9:4
     - B delay D_B
   * -
     - 10
     - path error
   * -
     - 31:16
     - detections in SEARCH (alignment and check blocks are not counted)
   * - CORE_STATUS_1
     - 15:0, 31:16
     - good frames, header errors
   * - CORE_STATUS_2
     - 15:0, 31:16
     - CRC errors, dropped frames
   * - CORE_STATUS_3
     - 15:0, 31:16
     - test pattern bit errors, frames with a test pattern error
   * - ADC_x_TRIM
     - 0
     - manual offset
   * -
     - 15:8
     - manual offset value, signed
   * - ADC_x_DELAY_k
     - 6:0, 14:8, 22:16, 30:24
     - DELAYF taps of lanes 4k, 4k+1, 4k+2 and 4k+3 (lanes 0 to 7 primary, 8 to 15 auxiliary)
   * -
     - 7, 15, 23, 31
     - PREVIOUS of the same lanes: the lane samples the previous bit time and bypasses the one-bit delay
   * - ADC_x_SCAN
     - 6:0
     - TAP, the tap of every lane while SWEEP is set
   * -
     - 7
     - SWEEP: every lane takes TAP and the one-bit delay, whatever its ADC_x_DELAY_k fields
   * -
     - 11:8
     - LANE, the lane whose mismatches COUNT counts
   * -
     - 19:16
     - TAG: a write that changes it starts a scan window
   * - ADC_x_SCAN_RESULT
     - 15:0
     - MISMATCH, one bit per lane: the lane failed the pattern check in the window
   * -
     - 16
     - DONE: the window of TAG is complete
   * -
     - 23:20
     - TAG of the window
   * -
     - 31:24
     - COUNT: words of lane LANE that failed the check, saturating at 255
   * - ADC_x_STATUS
     - 7:0
     - measured offset, signed, in both trim modes
   * -
     - 8
     - first offset estimate complete
   * -
     - 9
     - FIFO overflow, held until the sample path restarts
   * - ETH_CONTROL
     - 0
     - enable
   * - ETH_DST_MAC_HI, ETH_SRC_MAC_HI
     - 15:0
     - MAC address bits 47:32, bits 47:40 sent first
   * - ETH_DST_MAC_LO, ETH_SRC_MAC_LO
     - 31:0
     - MAC address bits 31:0
   * - ETH_SRC_IP, ETH_DST_IP
     - 31:0
     - IPv4 address, bits 31:24 sent first
   * - ETH_PORTS
     - 15:0, 31:16
     - UDP source port, UDP destination port of payload datagrams
   * - ETH_CAPTURE
     - 15:0
     - UDP destination port of capture datagrams
   * - ETH_STATUS
     - 15:0
     - payload datagrams sent
   * -
     - 31:16
     - second parts not sent after a frame ring reset

The core counters (CORE_STATUS_0 bits 31:16 and CORE_STATUS_1 to CORE_STATUS_3) stop at 0xFFFF and return to 0 on CLEAR or a core reset.

Configuration
~~~~~~~~~~~~~

A write to a configuration register updates the held value and sends the whole vector of that domain. The value is in use in the destination within 1 µs of the last SCK edge of the write. The vector is sent again after every write, so settings that span several registers are applied one register at a time. To change the MAC or IP addresses without sending datagrams with a mixture of old and new fields, clear ETH_CONTROL enable first and set it last.

A destination loads the whole vector in its first cycles out of reset. A domain that returns from reset therefore runs with the last values written, whatever the number of writes since the previous load, and a write made while the domain was in reset takes effect when it leaves reset. Configuration reads return the held value and never fail.

Commands
~~~~~~~~

RESTART is carried out in reg and never fails. It resets sclk_a, sclk_b and core as a loss of clock would, and the receiver aligns and searches again without further writes.

CLEAR and TRIGGER are sent to the core with a handshake. The busy bit in COMMAND_STATUS is set from the write until the core answers. The error bit is cleared when the command is issued and set when it completes with an error. A command fails with the error status in these cases:

- the core is not ready (RESET_STATUS) when the write arrives. The write itself reports FAILED.
- the same command is still busy. The write reports FAILED.
- the core enters reset while the command is pending. The write has already completed, so the failure shows in COMMAND_STATUS, in LAST_ERROR with bit 17 and as an ACCESS_ERROR interrupt.
- the core refuses it, which TRIGGER does while a capture is unread.

A CONTROL write that cannot issue every command it asks for issues none of them and changes no bit of CONTROL. A command that has failed is never carried out later.

Status reads
~~~~~~~~~~~~

A read of a register held in another domain takes a snapshot of that domain's whole status vector, captured in one source clock cycle after the address has arrived. The 32 bits of one register are therefore always consistent with each other. Two registers read in two transfers come from two snapshots. A read never returns a value torn by a reset of the source. It returns either a snapshot taken before the reset or the FAILED status.

Reacquisition time
~~~~~~~~~~~~~~~~~~

REACQUIRE_LOCK and REACQUIRE_SEARCH measure, on the board, how long the link takes to come back after ADC A's clock returns. The clock return is the first reg cycle in which the clock monitor reports sclk_a present (CLOCK_STATUS bit 0) after a window that reported it absent. The monitor reports at the end of each 10 µs window, so the return is seen 0 to 10 µs after the first sclk_a edge, and both counts fall short of the time from that edge by the same amount.

At each clock return both counts are set to 0, both done bits are cleared, and both counts advance by one every reg_clk cycle (20 ns). REACQUIRE_LOCK stops in the cycle in which reset_ctrl takes the new LOCK of the core PLL, which is the synchronised LOCK rising after the PLL reset (Clocks and resets, Start-up sequence). REACQUIRE_SEARCH stops in the cycle in which reg sees the receiver leave the ALIGN state, which it does by entering SEARCH once interleave alignment is done. A count that has stopped sets its done bit and holds its value until the next clock return. A count that reaches 0xFFFFFF (335.5 ms) stays there until its event or the next clock return.

reset_ctrl releases the core PLL reset one or two windows after the window that sees the clock return, so REACQUIRE_LOCK holds the PLL lock time plus 500 or 1,000 cycles plus the few cycles of the LOCK synchroniser. REACQUIRE_SEARCH adds the core release, the FIFO fill and interleave alignment, which waits for a preamble on the air.

After a reg reset both registers read 0. The monitor reports no clock in its first window after a reg reset, so a clock that runs from power-up is seen to return at the end of the second window, and the registers then show the start-up of the sample path. A stop of ADC B's clock alone, a LOCK lost while ADC A's clock runs, a reset of sclk_a, sclk_b, core or eth alone and RESTART do not restart the counts. A stop of ADC A's clock shorter than one window can end before any window without sclk_a edges, and it then does not restart them either.

Interrupts
~~~~~~~~~~

A bit of IRQ_STATUS is set by its event and stays set until the host writes 1 to it. irq is high one reg cycle after any bit is set in both IRQ_STATUS and IRQ_ENABLE. Events that happen while a bit is already set are merged.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Event
   * - 0
     - FRAME_ERROR
     - the core counted a header or CRC error
   * - 1
     - CAPTURE_DONE
     - the capture buffer has stopped after a trigger
   * - 2
     - CLOCK_LOST
     - a bit of CLOCK_STATUS present fell
   * - 3
     - DOMAIN_READY
     - a bit of RESET_STATUS ready rose
   * - 4
     - MDIO_DONE
     - an MDIO transaction completed
   * - 5
     - ACCESS_ERROR
     - an access failed or was invalid, or a command failed after its write

ADC lanes
---------

Each of the 16 lanes of an ADC passes a DELAYF, then IDDRX2F, then a one-bit delay. The tap and a PREVIOUS bit per lane are set in ADC_x_DELAY_k. For a lane whose tap places its sample point in the bit time before the one that the other lanes sample, the host sets PREVIOUS, which bypasses the lane's one-bit delay, so that every lane carries bits of the same sample pair. The taps step toward a new setting at one tap per two sclk cycles. After an sclk reset they start from 0, and the core is held in reset until every tap of both ADCs has first reached its setting, so no sample enters either gearbox before. The reset sequence field of RESET_STATUS stays at RELEASE_SCLK meanwhile, for up to 2.03 µs at tap 127, and REACQUIRE_SEARCH includes that time. A later change of a setting moves the tap while samples flow.

The taps are found at start-up by a scan of every lane's eye while the ADC sends a test pattern in which each lane toggles in every bit time. ADCs of this kind offer such a pattern over their control port, for example each output bus alternating between a word and its complement. That is assumed here, because the project holds no data sheet of the ADC. The procedure that the board microcontroller follows is given in the specification (Budgets, ADC LVDS capture).

A write to ADC_x_SCAN that changes TAG starts a scan window in sclk_x. The window waits until every tap has reached its setting (TAP on every lane while SWEEP is set, the ADC_x_DELAY_k fields otherwise) and 8 more sclk cycles have passed. The first IDDRX2F word of each lane then sets that lane's reference bit, and each of the next 256 words (2.05 µs, 1,024 bits per lane) must equal the alternating word that starts with it (Q0 equal to the reference bit, then its complement, and so on). A lane with any other word is marked in MISMATCH, and COUNT counts the failing words of lane LANE. A tap that moves during the window or after its end starts it again under the same TAG, so a host that changes a tap writes a new TAG afterwards and waits for that one. DONE is set with the TAG of the window when it ends, and the result holds until a new TAG arrives. A clean window therefore shows a stable and toggling sample at the current taps. It does not show which bit time a lane samples, since the pattern is the same in every other bit time.

The host writes ADC_x_SCAN and then reads ADC_x_SCAN_RESULT until DONE is set with its TAG. A window ends at most 1 µs plus 266 sclk cycles (2.13 µs) plus two sclk cycles per tap of the largest tap move after the end of the write. MISMATCH and COUNT are valid only with DONE, because they keep the previous window's values until the new window takes its reference words. A read of ADC_x_SCAN_RESULT is a status snapshot, so it fails while sclk_x is in reset. An sclk reset clears the result, and a window then runs under the TAG held in ADC_x_SCAN once every tap has reached its setting. The scan itself changes no sample, but SWEEP moves every tap and takes every lane through its one-bit delay, so the samples are wrong while it is set.

MDIO
----

MDIO_COMMAND starts one IEEE 802.3 clause 22 transaction per write: 32 preamble ones, start 01, opcode (10 read, 01 write), PHY address, register address, turnaround and 16 data bits, most significant first. MDC runs only during a transaction, at the reg clock divided by 22 (440 ns, 220 ns high and 220 ns low), and rests low. A transaction takes 64 MDC periods (28.16 µs). MDIO_STATUS busy is set from the write until the last MDC period has ended. Read data is valid in MDIO_STATUS once busy is clear.

The receiver changes mdio together with the falling edge of MDC, which gives the PHY 220 ns of setup and 220 ns of hold less the pin skews (Budgets in the specification, MDIO). For a read it releases mdio from the first turnaround bit on. The PHY drives each bit 0 to 300 ns after a rising edge of MDC, and the receiver takes it at the next rising edge. The bit taken is the one that the first flop of the two-flop synchronizer sampled two reg cycles before the reg clock edge that drives MDC high. The read budget counts from that edge, with the reg clock 50 ppm fast (assumed tolerance) and, for hold, every delay taken as zero.

.. list-table::
   :header-rows: 1

   * - Item
     - Setup
     - Hold
   * - MDC period, 22 reg cycles
     - 439.98 ns
     -
   * - MDC flop to the PHY pin, 4.01 ns out of context, with placement, LVCMOS33 output buffer and board (assumed)
     - -8 ns
     - 0 ns
   * - PHY output delay after the rising edge of MDC (802.3)
     - -300 ns
     - 0 ns
   * - MDIO board trace (assumed)
     - -1 ns
     - 0 ns
   * - LVCMOS33 input buffer and route to the first synchronizer flop, 3.51 ns out of context (assumed)
     - -5 ns
     - 0 ns
   * - Sample two reg cycles before MDC is driven high
     - -40.00 ns
     - 40.00 ns
   * - Jitter of the reg clock edges (assumed)
     - -1 ns
     - -1 ns
   * - Margin
     - 84.98 ns
     - 39.00 ns

The unit testbench of mdio_master applies the same delays (8 ns from MDC to the PHY, 6 ns from the PHY to the synchronizer) with the reg clock 50 ppm fast. At 8915ab5 (`tests/unit/run.sh mdio`) it read correctly with a PHY output delay of 0 ns and of 300 to 385 ns in steps of 1 ns, and wrongly at 386 ns. The testbench has no jitter, and the budget without it gives 85.98 ns.

Clock-domain crossings of the register bus
------------------------------------------

Each crossing module has a source and a destination clock and is reset on both sides. Single-bit crossings pass two flops, the first named cdc_meta. Multi-bit values are held in a cdc_hold or cdc_valid register and copied into a cdc_capture register only after a synchronized toggle or handshake has shown them stable for at least two destination cycles. In the routed design every path into a cdc_meta or cdc_capture flop of these modules must be shorter than 8 ns, one period of the fastest destination clock.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Mechanism
   * - configuration of sclk_a, sclk_b, core and eth
     - reg to each domain
     - cdc_config: held vector, update toggle, acknowledge and ready returned
   * - CLEAR and TRIGGER
     - reg to core
     - cdc_command: four-phase request and acknowledge, error bit qualified by the acknowledge
   * - status of sclk_a, sclk_b, core and eth
     - each domain to reg
     - cdc_status: request toggle, held snapshot, acknowledge toggle
   * - FRAME_ERROR, CAPTURE_DONE events
     - core to reg
     - cdc_event: flag held until acknowledged
   * - receiver out of ALIGN, for REACQUIRE_SEARCH
     - core to reg
     - cdc_sync, two flops, from a core flop
   * - SCK, MOSI, CS_N, MDIO input
     - pins to reg
     - cdc_sync, two flops

Resets seen from the host
-------------------------

The reg and eth domains are reset together when the oscillator PLL loses lock. A reg reset returns every register to its reset value, and each destination then loads the reset values. The other resets act on one domain each, as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the register bus
   * - core alone
     - CORE_STATUS reads fail and CLEAR or TRIGGER fail until RESET_STATUS shows core ready. The core counters restart at 0. The core configuration is loaded again from the held registers.
   * - sclk_a or sclk_b alone
     - The whole sample path restarts, so both ADC status reads and the core registers fail until the path is ready again. Trim and lane delays are loaded again from the held registers.
   * - eth alone
     - ETH_STATUS reads fail. The eth configuration is loaded again when eth leaves reset.

The first access after a domain returns is served normally once its ready bit is set. A status read or command that arrives in the few cycles between the release of the reset and the ready bit fails and can be repeated.

Simultaneous requests
---------------------

Where two requests can meet on one register or resource, the outcome is fixed as below.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - host clears an IRQ_STATUS bit in the cycle its event sets it
     - the bit stays set
   * - core counter CLEAR in the cycle of an increment
     - the counter reads 0 and the event of that cycle is not counted
   * - host writes a configuration register while the destination leaves reset
     - the destination ends with the new value within 1 µs of the write, as for any other write
   * - CLEAR or TRIGGER against a reset of the core
     - the command fails and is never carried out after the reset
   * - status read against a reset of the source domain
     - the read fails, or returns a snapshot taken before the reset
   * - capture TRIGGER while a capture is being read out
     - the trigger fails with the error status and the buffer being read is not changed.
   * - tap store record write in the symbol of a record update
     - not visible at the register bus. The records in use follow the update lag rule of the specification (Update lag).
   * - frame commit in the cycle of a core or eth reset
     - the frame is sent once complete or not at all. No datagram is repeated or carries the bytes of another frame. eth completes a datagram it has started. A second part that can no longer be sent after a frame ring reset is dropped and counted in ETH_STATUS.
   * - ADC_x_SCAN with a new TAG, or a write that moves a tap, while a scan window runs
     - the window starts again, and the result reports the TAG of the window that ended
   * - MDIO_COMMAND written while MDIO is busy
     - the write fails and the transaction in progress continues
   * - two commands in one CONTROL write, one of them refused
     - neither is issued and the write fails
   * - RESTART with CLEAR or TRIGGER pending
     - the pending command fails, because RESTART resets the core

UDP formats
-----------

.. include:: interface_ethernet.inc
