# Running template at full size

The running template and the shared centroid unit were placed and routed in the whole design with the committed recipe (`make seeds`, static placer, router1, the floorplan of doc/floorplan.rst), first with the RTL of 982ebdb and then with that of 4e881a3, which main carried from 1335e24 to 28c2d2f. Both runs shared the machine with simulation and model campaigns.

```
make seeds BUILD=<build>
```

## First run: RTL of 982ebdb

Every clock, hold and crossing bound was met on all four seeds. The worst crossing was eth_clk to reg_clk at 5.41 ns against 8 ns (seed 3).

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations |
|---|---|---|---|---|---|---|
| 1 | 102.76 | 131.61 | 106.58 | 140.96 | 129.70 | 0 |
| 2 (committed) | 111.88 | 140.17 | 114.61 | 141.76 | 133.28 | 0 |
| 3 | 103.99 | 143.45 | 109.28 | 138.75 | 129.48 | 0 |
| 4 | 103.42 | 137.08 | 106.15 | 141.32 | 133.80 | 0 |

## Second run: RTL of 4e881a3 (commit 28c2d2f)

| Seed | core_clk (100) | eth_clk (125) | reg_clk (50) | sclk_a (125) | sclk_b (125) | Hold violations | Longest crossing |
|---|---|---|---|---|---|---|---|
| 1 | 108.32 | 140.98 | 124.44 | 136.56 | 135.46 | 0 | 5.95 ns |
| 2 (committed) | 106.64 | 138.35 | 121.65 | 129.82 | 128.06 | 0 | 5.81 ns |
| 3 | 97.90, missed | 136.57 | 116.29 | 128.97 | 130.26 | 0 | 5.79 ns |
| 4 | 102.75 | 139.20 | 120.32 | 133.53 | 138.83 | 0 | 5.79 ns |

The longest crossing is reg_clk to sclk_b on every seed, against its 8 ns bound. On all four seeds the worst core_clk path runs from the deframer's length register through the 11-bit compare of the length test, the header check, df_end and rx_ctrl's frame_end into the rx_ctrl state:

```
| $glbnet$core_clk | 10.22 | 2.45 | 7.76 | framer.length_TRELLIS_FF_Q_4 (98,69) | core.u_back.u_ctrl.det_target_1_TRELLIS_FF_Q_2_DI_..._TRELLIS_FF_Q (62,66) |
```

(seed 3.) The deframer sits at x 76 to 100 and rx_ctrl's frame_end LUT at (73,45), so 3.4 ns of the path is the wire to rx_ctrl and back. The out-of-context runs do not see it, because the deframer is timed on its own.

## Fix

The length test is now a register written together with the length (dc443cb), so the compare leaves the decision path and the cycle timing stays the same. A simulation assertion holds the register equal to the test of the length in every run, and it failed on a planted reset value of 1 in the deframer unit test. The deframer unit test and all 15 top-level scenarios pass at dc443cb.

## Not run

- The fix of dc443cb was not enough. In the first release run of release 1.1 (005eb4b, runs/release-3.md) the same loop through df_end missed core_clk on two seeds, and the remaining field compares behind df_end were registered in b037236.
- The placement picture is seed 2 of the second run. No picture of the first run was kept.
