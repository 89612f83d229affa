# SPI transfer split by a reg reset

A host read of ID was held with SCK low after SCK cycle 8 while the board oscillator stopped for 2 µs, which resets reg and eth until the oscillator PLL locks again. When the host finished the read 150 µs after the oscillator returned, spi_miso carried 1010 0000 in SCK cycles 9 to 16. With the hold after cycle 4 instead, cycles 9 to 24 stayed 0, but the next status byte was 0xA3 (INVALID and FAILED), because host bits 5 to 12 (0x30) had been taken as a command.

## Cause and fix

The spi_cs_n synchronizer of spi_slave was reset to high. A spi_cs_n still low when reg left reset therefore read as a falling edge, and the port began a transfer in the middle of the host's, sent its status byte from there and took the next 8 host bits as a command.

The spi_cs_n synchronizer now has no reset and samples in reset as well, and an arming flop, reset to 0, is set once that synchronizer shows spi_cs_n high from the reg clock edge that ends the reset. A transfer is taken only while armed. A transfer whose spi_cs_n fell before that edge is ignored, with spi_miso driven 0 until spi_cs_n rises, and one whose spi_cs_n falls after it is served. spi_miso_oe now follows the synchronized spi_cs_n, which gives served transfers the same drive window as before (f4842e9, 3d24bae).

The first version of the fix (f4842e9) let the arming flop follow the synchronizer while in reset and judged the level one reg cycle before the release edge. For a spi_cs_n falling 20 to 40 ns before that edge, the arming flop still held the high level of two cycles earlier in the first cycle after the release, while the synchronizer already showed the pin low. The port began a transfer and ended it one cycle later, with spi_miso at 1 for 20 ns. tb_spi_slave caught it (spi_slave/edge_drive), and 3d24bae resets the arming flop and sets it only from the release edge on, which also puts the limit of the SPI timing table at that edge.

## Tests

Each testbench was run with `tests/unit/run.sh` or `tests/top/run.sh` on the spi_slave.sv of each commit. The f4d389f column used the testbenches of 69608f3, whose release-edge cases put the boundary 20 ns before the release edge, and the other two columns those of d676461.

| Check | f4d389f (release 1.2) | f4842e9 | d676461 |
|---|---|---|---|
| spi_slave/split: reads held after SCK cycles 1 to 63, writes after 1 to 55, across a reset | FAIL, 211 errors at every hold point, next status byte 0xA3 after the hold at 4 and 8 | pass | pass |
| spi_slave/split_drive, reset_cut: spi_miso driven 0 from the first reg edge after the reset | FAIL | pass | pass |
| spi_slave/release_edge: transfers from 70 ns before to 70 ns after the release edge | FAIL, 16 errors, falls before the edge reach the bus | FAIL, 16 errors, falls 0 to 20 ns before the edge served | pass |
| spi_slave/edge_drive: the ignored ones among them | FAIL, 8 errors | FAIL, spi_miso 1 for 20 ns for falls 20 to 40 ns before the edge | pass |
| reg_spi: the read of ID held after cycle 8 and after cycle 4 | FAIL, MISO 1 in SCK cycle 9, next status byte 0xA3 after the hold at 4 | pass | pass |
| top-level spi_split: oscillator stopped 2 µs during the read held after cycle 8 | FAIL, MISO 1 in SCK cycle 9, MISO not 0 in 2 of cycles 9 to 24 | pass | pass, reg left reset 50.0 µs after the return, link 388.1 µs after it |

The case of the observation has both ADC clocks off. spi_split keeps the ADC clocks and traffic running, as reset_reg does, and tb_reg_spi applies the case at the register bus alone. In the top-level testbench the oscillator PLL model keeps LOCK high while its reference is stopped and drops it only when the reference returns, so reg is reset after the stop, 50 µs with the model's lock time, and not during it.

The other synchronizers were read for the same fault, a reset value read as an edge of a level held across the reset. cdc_command answers a request already raised when its destination leaves reset with an error and never executes it. The destination of each cdc_event is reg, and a reg reset always resets the core, the source of both events, so a raised flag is cleared with it. cdc_config loads every value in the destination's first cycle out of reset anyway. No other port of the design takes a transfer from outside.
