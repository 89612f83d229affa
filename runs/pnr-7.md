# Capture buffer by column, and router1

The sixth set of runs left router2 stalled at 1,425 to 1,974 overused wires, with router2's congestion map and the placer's demand map both in the bottom band, where each of the capture buffer's nine rows took its own copy of the 160-bit symbol bus. This set reorganised the buffer by column, placed and routed it on four seeds with the committed recipe, and then changed the router.

```
make synth BUILD=<build>
make places BUILD=<build>                        # placement only, seeds 1 to 4
make seeds BUILD=<build> PNR_TIMEOUT=3h          # placement and routing, seeds 1 to 4
python3 flow/worst_paths.py <run folder>
```

## Change

At b141da5 the write tree splits the symbol by column at its first level. One register stage holds the symbol, the word address and a write enable per row, the second holds one copy per column with only that column's 16 bits, and the third one register set per block RAM. Each column has its own copy of the read address, of its column select and of the row select, and selects one of its nine RAMs itself, so the read side ORs ten column bytes where it ORed nine row bytes. Both ports keep their pipeline depth, so the drain count and the readout timing are unchanged, and the capture unit cases and the capture scenario pass unchanged. The floorplan gives each column nine neighbouring RAM sites, columns 0 to 4 on RAM row 70 and 5 to 9 on row 82.

| Netlist | LUT | Write tree flip-flops | Symbol bus copies in the bottom band |
|---|---|---|---|
| rows (302bf38) | 46,014 | 4,491 | 12 (3 group and 9 row copies of 160 bits) |
| columns (b141da5) | 45,972 | 2,959 | 1, and one 16-bit copy per column |

## Placement

Placer estimates in MHz (constraints 100, 125, 50, 125, 125) at b141da5, `make places`:

| Seed | core_clk | eth_clk | reg_clk | sclk_a | sclk_b | HPWL after legalisation |
|---|---|---|---|---|---|---|
| 1 | 103.65 | 122.64 | 98.90 | 136.13 | 145.56 | 436,197 |
| 2 | 97.77 | 113.17 | 94.28 | 146.28 | 145.56 | 433,936 |
| 3 | 93.84 | 113.97 | 94.28 | 151.01 | 142.98 | 434,864 |
| 4 | 92.76 | 109.34 | 103.34 | 146.37 | 148.10 | 439,125 |

The wire length after legalisation fell by about 7 % against the rows (466,786 and 470,151 on seed 4 of the sixth set). eth_clk fell by 15 to 25 MHz, and flow/worst_paths.py names the cause. The frame ring's four RAMs, which no rule placed, went to the middle RAM row (y 46), and its eth side followed them 20 to 25 tiles from eth_tx:

```
| 9.15 | 2.20 | 6.94 | 16 | eth_tx.sv | (95, 84) | frame_ring.sv CE | (73, 87) | 55 | ring.eth_open_step_... |
| 10.66 | 1.60 | 9.05 | 6 | frame_ring.sv | (72, 86) | ? WEA | (114, 46) | 90 | ring.ring_mem.0.3 |
```

On seed 3, 43 of the 50 latest core_clk endpoints were the rake's reset leaf (core_back_reset), which no rule placed either and which sat at (33, 68), up to 132 tiles from the combiner flip-flops it resets (9.86 ns). The demand map's peak stayed in the bottom band at 5,140 units per 8 by 8 block (x 80 to 87, y 80 to 87), with the capture buffer at 1,732 units and reg_file at 1,407 there.

## Routing with router2

| Seed | Least overuse | Last seen | Outcome |
|---|---|---|---|
| 1 | 1,397 at 21 | 1,453 at 25 | stopped |
| 2 | 1,066 at 24 | 1,157 at 32 | stopped |
| 3 | 1,004 at 28 | 1,067 at 31 | stopped |
| 4 | 1,118 at 23 | 1,209 at 32 | stopped |

The least overuse is 25 to 45 % below the sixth set's (1,425 to 1,974), but every seed had levelled off by iteration 25 and was rising again, the pattern of every earlier floorplanned run, so the runs were stopped after about 30 minutes of routing.

## Routing with router1

The release run of ebe8558 (runs/release-1.md) placed and routed the four seeds with the column-organised buffer, the ring and reset leaf regions, the merged rx_ctrl and chan_est changes and router1. HPWL after legalisation was 421,864 to 427,164. router1 finished on every seed in 864 to 974 s and every clock met its constraint, with hold and every crossing bound met:

| Seed | Placer estimate core / eth / reg / sclk_a / sclk_b | Routed core / eth / reg / sclk_a / sclk_b | router1 time |
|---|---|---|---|
| 1 | 96.86 / 132.33 / 71.34 / 122.28 / 149.61 | 133.08 / 143.97 / 106.19 / 126.09 / 140.10 | 864 s |
| 2 | 94.59 / 123.30 / 98.30 / 113.58 / 148.99 | 121.36 / 135.10 / 127.11 / 134.28 / 136.50 | 888 s |
| 3 | 101.75 / 125.50 / 81.43 / 122.28 / 152.32 | 129.62 / 146.33 / 120.64 / 134.81 / 134.63 | 924 s |
| 4 | 108.85 / 122.55 / 74.30 / 144.40 / 154.70 | 124.84 / 147.23 / 106.88 / 136.63 / 139.16 | 974 s |

The routed core_clk is 15 to 37 % above the placer's estimate. On the committed seed the 50 latest core_clk endpoints are chan_est's window split decode into the synchronous reset of its age flip-flops (19, 8.24 ns), the deframer's frame end into rx_ctrl (18), interleave_align (7) and chan_est into the combiner (4), all within 42 tiles (flow/worst_paths.py on the routed SDF). No reset leaf and no capture path is among them.

## What this set decided

- The capture buffer by column shortens the wiring and lowers router2's overuse, but it is not enough for router2 to converge.
- The frame ring's RAMs now have four sites of the lower RAM row under the inner end of the Ethernet region, and the rake's reset leaf a small region at the rake's centre (b7c118a).
- router2 has not converged on any floorplanned run of this design since the first full-size run (runs/pnr-1.md to this record), while nextpnr-ecp5 0.11 names router1 as its default (`--help`) and router2 was introduced for the congested Xilinx flows (the nextpnr pull request that upstreamed router2). The recipe therefore routes with router1 from ebe8558, and with it every seed routes in about 15 minutes and meets every clock.

## Not checked

- router2's congestion map was not taken for this placement, so where the remaining 1,000 to 1,400 overused wires lie was not confirmed.
- router1 was not run on the netlist of b141da5, so how much of the result comes from the ring and reset leaf regions and the rx_ctrl and chan_est changes, and how much from the router, was not separated.

## Later history

The reset trees, the registered ring port of the deframer, the input stage of chan_est and the capture write tree were measured out of context in runs/ooc-core-1.md and placed at full size in runs/pnr-6.md, where the correlator reset leaf was among the latest core_clk paths until each bank took its own leaf on its own side. On the committed seed of ebe8558 none of them is among the 50 latest core_clk endpoints (above). The 50 latest endpoints of the other seeds were not listed.

rx_back has one core reset leaf for about 4,000 reset flip-flops spread over the rake, and the back_reset region holds it at the rake's centre. Left free, the placer had put it at a corner. The README gave 130 tiles from there to the farthest combiner flip-flops, and this record measured up to 132 tiles at (33, 68) on seed 3. A leaf per finger would need a reset port per finger in rx_back.
