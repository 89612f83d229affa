# Full-size place and route, fourth floorplan

The fourth set of runs placed and routed the receiver with a reworked bottom of the floorplan and three timing changes to the Ethernet and register RTL. The netlist was synthesised from commit ec80060 (43,332 LUT, 96 DP16KD, 110 MULT18X18D by flow/utilization.py). A baseline of commit 9f30027 with the floorplan committed there ran on seeds 1 to 4 through `make seeds` at the same time. Every run of this set used the static placer and router2 with the recipe of the Makefile, plus a congestion map:

```
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json uwb_rx_top.json --lpf constraints/uwb_rx.lpf \
  --placer static --router router2 --seed N --pre-place floorplan.py \
  --report report.json --detailed-timing-report --write routed.json \
  --router2-heatmap heat/heat --log pnr.log
```

The machine carried a load of 28 to 31 on 15 cores throughout, so the times below are long.

## Cell names

The floorplan put cells into regions by the instance path in their names. yosys names a flip-flop or LUT after a net it drives or reads, which often belongs to a neighbouring unit. In the netlist of commit 9f30027, of the 456 cells that come from capture_readout.sv, 312 carry names under `capture.` and were held in the full-width capture region, 129 carry top-level names such as `cap_on_acq_LUT4_D_Z_...` and were free, and 15 reached the Ethernet region. Of the eth_tx cells, 15 are named after `capture.rd_en` and 23 after `ring.`, and 39 reg_file cells are named after `mdc` or `phy_rst_n`. The late eth_clk path of the second runs, from the capture readout enable to the descriptor status of eth_tx with 5.49 ns on one net between tiles four columns apart, fits an eth_tx flip-flop named after a capture net and held in the capture region. This was not confirmed against the report of that run.

flow/floorplan.py now assigns the bottom units by the source file that yosys records in each cell (capture_buffer.sv, capture_readout.sv, eth_tx.sv, rgmii_tx.sv, reg_file.sv, spi_slave.sv, mdio_master.sv). Crossing and clock monitor flip-flops of sclk_a, sclk_b and eth join the region of their clock, and those of reg_clk and core_clk stay free. The reset synchronisers and the deframer keep the rules of the third floorplan. flow/placement_png.py colours the bottom units by source file for the same reason.

## Legalisation

The static placer solves without the region constraints and enforces them only in strict legalisation, by a random search that widens around each cell's solved position. A first layout moved the register bus and Ethernet into corners below the lowest RAM row, cut the side regions above it and kept the capture buffer between the two lowest RAM rows, so that no two bottom regions shared a site. Every region was below 60 % fill for LUTs and flip-flops, and the script now checks both. It stalled in strict legalisation on every run:

| Layout | Seeds | In strict legalisation |
|---|---|---|
| corners, commit 1f0fd6c, netlist of 9f30027 | 1, 4 | more than 13 minutes, stopped |
| corners, side regions two columns wider | 2 | more than 10 minutes, stopped |
| corners, side regions to the bottom edge | 2 | more than 10 minutes, stopped |
| corners, reg_clk crossing flip-flops free | 1, 4 | more than 10 minutes, stopped |
| corners, cells assigned by name only | 2 | more than 10 minutes, stopped |
| shared bottom rows of the committed floorplan, cells assigned by source, commit fdf565b | 1, 2 | passed within a few minutes |

The corner layout is therefore the cause and the new assignment is not, but which part of the layout stalls the legaliser was not found. The floorplan keeps the shared bottom rows.

## Congestion

router2 wrote a congestion map every iteration. On commit fdf565b, seed 2, at iteration 8, 3,383 of 8,729 overused wire units lay between x = 40 and 71 at y >= 72, with the worst tiles at (53,86), (50,86) and (55,85), where the second runs had theirs. The nets with most overuse were `core_rst` (113 at iteration 6), the column select `capture.select_column[3][0]` (65), `core.u_back.init_valid` (50), the capture column multiplexers and the nine row write enables `capture.g_row_write[r].hit` (22 to 42 each) and `reg_rst` (31). The capture buffer spread its 90 block RAMs over both lowest RAM rows without order, so every row enable, column select and column multiplexer crossed the bottom of the die.

Commit b2be964 gives each buffer row a region of its own on ten adjacent RAM sites, rows 0 to 4 on the upper RAM row (y = 70) and 5 to 8 on the lower one (y = 82), with the rows of each write group together and twelve sites left on the lower row for the frame ring and the alignment profiles. It also narrowed the register bus and Ethernet regions to the thirds of the bottom edge next to their pins. On seed 4 at iteration 6, 1,265 of 13,960 overused units lay in the old hot spot, against 4,389 of 15,333 on commit fdf565b, seed 2, and `core_rst` fell from 113 to 22. router2 then came down to 306 overused wires at iteration 35 and rose to 551 at iteration 77, with 787 of the 1,144 overused units of the map between x = 32 and 47 at y >= 80, at the inner edge of the narrowed register region, on the reg_file write decode (the load enables of the held values), the read decode and `bus_write_data`.

On seed 1 the analytic placer of commit b2be964 did not finish spreading ten RAMs over exactly ten sites within 30 minutes (RAM overlap held at 17.7 %), so commit cd07658 lets each row region take one site more on either side, and commit 5366482 widens the register region back to half the edge. The decode nets then gathered at the new inner edge (tiles (58,86), (60,89), (61,84)), 852 of 880 overused units on seed 1 at iteration 57. The held configuration values of reg_file (eth_value, adc_a_value, adc_b_value and core_value, about 600 flip-flops) feed the free crossing registers of the eth, sclk and core domains, which suggested that they pull their write decode to the edge of the register region nearest those domains whatever its width. A last run of commit 5366482 on seed 1 left the 509 flip-flops named after these values free, with the script changed only by that rule. At iteration 15 it had 1,062 overused wires against 806 without the change, and 1,038 of 2,128 overused units still lay at the inner edge of the register region (x = 48 to 66, y >= 76) against 981 of 1,615, so this is not the cause, and the rule was not kept. The remedy left untried is a write strobe per register in reg_file, registered from the address that spi_slave holds from the 24th SCK edge to the write at the 56th, so that the shared decode ends on a few flip-flops instead of every load enable.

## RTL

| Unit | Change | Reason |
|---|---|---|
| eth_tx, capture_readout | The header byte is picked from the 66-byte header one cycle ahead of its position onto its own register. Every field is settled at least one cycle before its first byte is picked. | A 66-way byte multiplexer fed the byte stage together with the position compares. |
| eth_tx | The descriptor fields are copied in every idle cycle without a frame under way, and used only after a start. | desc_valid and the enable drove the load enable of about seventy flip-flops through the start decision. |
| reg_file | The read decode and the 32-bit local read multiplexer are registered one cycle before the finish logic. A read has eight dummy SCK cycles, so the extra cycle is not seen at SPI. | The address compare and the multiplexer into bus_read_data were the worst reg_clk path of the second runs (1.84 ns logic, 14.86 ns routing). |

The wire bytes are unchanged. The unit tests eth_tx, reg_spi and capture, the planted errors and the eleven top-level scenarios passed on commit ec80060.

## Results

Placed figures are nextpnr's estimates before routing.

| Run | core_clk | eth_clk | sclk_a | sclk_b | reg_clk | Outcome |
|---|---|---|---|---|---|---|
| Constraint (MHz) | 100 | 125 | 125 | 125 | 50 | |
| 9f30027, committed floorplan, seed 1, placed | 76.06 | 120.58 | 169.66 | 126.73 | 101.70 | router2 least 832 overused wires at iteration 21, 1,747 at 35, stopped |
| 9f30027, seed 2, placed | 73.42 | 124.08 | 166.75 | 115.81 | 112.32 | least 852 at 17, 2,205 at 38, stopped |
| 9f30027, seed 3, placed | 72.31 | 123.14 | 157.01 | 102.55 | 116.37 | least 886 at 22, 1,823 at 38, stopped |
| 9f30027, seed 4, placed | 58.90 | 112.88 | 164.88 | 112.57 | 112.25 | least 1,952 at 16, 2,573 at 22, stopped |
| fdf565b, seed 2, placed | 69.49 | 123.35 | 151.79 | 143.68 | 112.40 | 4,347 overused at iteration 8, stopped for the next floorplan |
| b2be964, seed 4, placed | 67.18 | 126.92 | 144.40 | 146.28 | 113.52 | least 306 overused at iteration 35, 551 at 77, stopped for the next floorplan |
| 5366482, seed 1, placed | 67.25 | 125.93 | 140.06 | 151.79 | 104.33 | least 299 overused at iteration 33, 929 at 91, stopped |
| 5366482 with the held values free, seed 1, placed | 64.82 | 125.93 | 141.16 | 151.79 | 112.32 | 991 overused at iteration 16, stopped |
| 5366482, seed 4, placed | 71.02 | 129.99 | 141.16 | 148.99 | 107.82 | least 595 overused at iteration 28, 752 at 46, stopped for the last experiment |

Against the baseline, the placed estimates of sclk_b rise from 102.6 to 126.7 MHz to 143.7 to 151.8 MHz with the sclk_b reset synchroniser in side_b, and eth_clk reaches 125.9 to 130.0 MHz on the last floorplan. reg_clk keeps a margin of more than 50 MHz. core_clk stays at 67 to 71 MHz, below the 72 to 76 MHz of three baseline seeds, and the floorplan of the core regions was not changed. router2 on the last floorplan comes down to 299 and 595 overused wires, against more than 800 on every baseline seed, and then rises again as on the baseline.

The placed crossings are within their bounds except reg_clk to sclk_b, 8.06 ns on seed 1 of commit 5366482, 8.62 ns on seed 4 of commit b2be964 and 8.31 ns on seed 2 of commit fdf565b, and core_clk to sclk_b at 8.05 ns on seed 4 of commit b2be964, against 8 ns. The second runs had 9.24 ns placed and 7.56 ns routed on the first of these, so they may still pass after routing.

## Not met and not checked

- No run of this set routed, so there is no routed timing, hold or crossing figure, no late endpoint table from flow/pnr_report.py and no placement picture. The placement picture script with its source file colours was not run on a netlist.
- Seeds 2 and 3 were not run with commit 5366482, and seeds 1 and 4 were stopped before their time limit, with the overuse rising.
- The eth_tx, capture readout and reg_file changes were checked by simulation only. Their effect on the routed paths is not known, and the figures above mix them with the floorplan changes.
- Why the corner layout stalls strict legalisation was not found.
- The reg_file write decode and the reset fan-out of `core_rst` and `reg_rst` were not changed.

## Later history

The write strobe per register is in place at f3c2261. reg_file loads each held value from bus_write and a registered select per register, decoded from the SPI address that spi_slave holds, reset_ctrl has one sclk reset request flop per side, and the capture buffer has one copy of its column and row selects per buffer row. Their effect at full size is run E of runs/pnr-5.md, where router2 still stalled. router2 was replaced by router1 from ebe8558 (runs/pnr-7.md).

With the fourth floorplan the longest placed reg_clk to sclk_b path was 7.9 to 8.6 ns and the longest core_clk to sclk_b path 7.1 to 8.1 ns, against the 8 ns crossing bound. The cause of the legalisation stall of the corner layout is still unknown, and the floorplan keeps the shared bottom rows.
