# Header version 2 at full size

The finger fields of application header version 2 (d766fc0) add 479 LUT and 413 flip-flops to synthesis (46,526 LUT, 47,892 flip-flops, 96 DP16KD, 110 MULT18X18D). This set placed and routed the design with them twice, with the committed recipe (`make seeds`, router1), on a machine shared with a release run.

```
make seeds BUILD=<build>
```

## First run: d766fc0

Every clock met on all four seeds, and hold too, but the sclk_a to reg_clk crossing missed its 8 ns bound on every seed:

```
| $glbnet$sclk_a | $glbnet$reg_clk | 11.17 | 8.0 | registers.sclk_a_status_crossing | registers.eth_config_crossing | MISSED |
```

(seed 2; seeds 1, 3 and 4 gave 8.34, 9.97 and 8.33 ns). The path in report.json runs from the sclk_a status snapshot's valid flag at (5, 91) through a LUT at (98, 52) and a LUT at (36, 77) to a reg_clk flip-flop at (40, 76). The LUT at (98, 52) sat on the B side because one of its loads, a reg_clk flip-flop of the sclk_a status crossing, was named after the sclk_b crossing by synthesis and held in the side_b region by its name. At 77d7177 the same logic had other names and the crossing took 3.62 to 3.98 ns.

## Fix

reg_clk flip-flops of the sample clock crossings now take the side of the sample clock flip-flops that feed them within two LUT levels, when those lie on one side, and fall back to their names otherwise (32d597d). On this netlist one flip-flop moves from side_b to side_a.

## Second run: 32d597d

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | sclk_a to reg_clk | Longest crossing | router1 time |
|---|---|---|---|---|---|---|---|---|
| 1 | 118.72 | 142.78 | 99.04 | 137.87 | 135.92 | 3.14 ns | 5.26 ns | 1,316 s |
| 2 (committed) | 108.92 | 138.70 | 118.69 | 133.62 | 135.91 | 3.13 ns | 4.78 ns | 1,271 s |
| 3 | 108.92 | 137.67 | 115.86 | 134.28 | 134.03 | 3.21 ns | 4.78 ns | 1,090 s |
| 4 | 122.79 | 138.68 | 115.07 | 137.23 | 137.87 | 3.32 ns | 5.10 ns | 1,695 s |

Every clock, hold and every crossing bound is met on all four seeds. The committed seed's core_clk fell from 121.36 MHz (77d7177) to 108.92 MHz. Its placement, with the floorplan regions, is runs/pnr-8.png.

## Not checked

- On seed 2 the latest core_clk path runs from the deframer's length register at (69, 69) to a flip-flop named after the aligner's aligned flag at (64, 65), 9.18 ns with 6.86 ns of routing (flow/pnr_report.py). The 50 latest endpoints were not listed by unit, so why core_clk fell by 12 MHz on that seed is not known.
- No bitstream was packed from these runs, and no release run includes them.

## Later history

The LUT and flip-flop figures above are those of `make synth` at 9b20977. The same target on a checkout of ebe8558, where the change starts, gives 46,047 LUT (29,505 LUT4, 7,860 CCU2C, 411 DPR16X4) and 47,479 flip-flops, against 46,526 LUT (29,844, 7,882, 459) and 47,892 flip-flops. Before the change eth_tx did not read the finger fields, so synthesis removed them from the descriptor FIFO and the combiner. Now the combiner holds them in 192 frame-end flip-flops at the rake, the descriptor FIFO takes 48 more DPR16X4 and eth_tx keeps a 192-bit copy for the datagram under way, and its header multiplexer grows from 66 to 90 bytes. The descriptor write carries them from the rake to the frame ring in one core cycle, straight from their registers.

The release run of 99fa959 repeated the figures of the second run above on all four seeds and packed the bitstream of seed 2 (runs/release-2.md).
