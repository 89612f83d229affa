# rx_back with the running template at 133 MHz out of context

rx_back with the running template and the shared centroid unit was placed and routed alone with the floorplan, as in the earlier records of the rake. At 4e881a3 the static placer did not finish global placement on seed 1 or 2. At 6c0f921 both seeds converge and route at 136.48 and 134.07 MHz, against the 133 MHz that each unit must reach alone. The decisions, records and traces are unchanged, so the model is unchanged.

Every run used flow/ooc/rx_back.sh with two seeds side by side on six cores, on a machine that was also placing the whole design (load average about 25):

    sh flow/ooc/rx_back.sh rN 1
    sh flow/ooc/rx_back.sh rN 2

Round r1 ran at 7fe1951, r2 at 32cf13b, r3 at 39d1753 and r4 at 6c0f921. The runs of 4e881a3 that this record starts from used the same script and were stopped after about 15 minutes in global placement, with the COMB overlap at 24.1 % and 24.0 % at iteration 7,331.

## Why global placement did not converge

The rake rectangle of the floorplan (tiles 20 2 103 70) holds 42,336 logic sites, and rake_floorplan.py confines every cell of rx_back to it or to a finger rectangle inside it. The static placer spreads cells toward 70 % density and starts strict legalisation only when the COMB overlap has fallen far enough, which the runs in the table reached at about 16 to 20 %. The fill of the rectangle was read from the floorplan output of each run:

| RTL | COMB in the rake rectangle | Fill | Global placement |
|---|---|---|---|
| 982ebdb | 32,089 | 75.8 % | ended on seed 1 |
| 16ba607 | 32,198 | 76.1 % | ended on seed 1 |
| a7619ae | 32,616 | 77.0 % | ended on seed 1, stopped at 22 % on seed 2 |
| 4e881a3 | 32,699 | 77.2 % | stopped at 24 % on both seeds |
| 7fe1951 | 30,736 and 511 free LUTs | 72.6 % | ended on both seeds at iteration 626 and 663 |
| 6c0f921 | 31,470 and 503 free LUTs | 74.3 % | ended on both seeds at iteration 601 and 680 |

The limit lies at about 77 %, and 4e881a3 was just above it. A synthesis of 4e881a3 that keeps the hierarchy gives each finger 1,927 LUT4 and 112 CCU2C, chan_est 4,646 LUT4 and 1,199 CCU2C, the centroid unit 1,936 and 525, the combiner 1,730 and 506 and the tap store 1,161 LUT4 and 1,144 flip-flops, so the eight fingers hold more than half of the rectangle. Syntheses of one finger with single parts taken out put about 560 LUTs in the coarse window select, 190 in the fine window select, 300 in the requantiser and 230 in the tap move select of R. The LUTs of the tap store were the read multiplexer of its two banks.

The rectangles of rake_floorplan.py are those that flow/floorplan.py gives rx_back in the whole design. The cell assignment differed in one rule. In the whole design a LUT outside a carry chain or LUT RAM takes the region of its loads when they all lie in one and is otherwise free, while rake_floorplan.py confined every LUT by its name. The out-of-context script now follows the whole design, which leaves about 500 LUTs free. The rectangle was not widened, because the whole design gives rx_back less room there, not more: side_a (x up to 25), side_b (x from 98) and capture (y from 66) overlap it. The tap store records are placed in the finger rectangles out of context and in the back rectangle in the whole design, and this was left as it was. The whole design at 28c2d2f confines 32,133 COMB of rx_back to the rake regions (75.9 %) and still converges, probably because its overlap is taken over all cells of the device.

## Why the converged runs missed 133 MHz

The detailed timing reports (slow_paths.py and the critical path of each log) showed long nets between units more than deep logic. The paths below are those of 982ebdb, a7619ae and the rounds of this record:

- The copy of the z sign and training tags that a finger uses for its R update sat beside the combiner, 33 columns and 25 rows from finger 0 on r1 seed 1 (2.74 ns on one net, 7.43 ns). One copy per finger formed behind a select was worse, because synthesis merged the eight identical selects into one LUT (r2 seed 1, 8.54 ns, 6.40 ns routing). Three copies per finger and a select in the finger cost a hop of 1.34 and 1.64 ns between the select and the carry-save LUTs (r3, 120.96 and 129.00 MHz).
- dec_valid ran 47 columns to the AND that forms frame_end, which also drives the 192 enables of the finger fields in the combiner, and back into the frame_over cone of rx_ctrl (r1 seed 2, 8.27 ns).
- The state of rx_ctrl lay seven LUT levels from valid_1, among them the 14-bit frame index compares (a7619ae, 8.24 ns), and the 16 move flip-flops of the centroid unit took two carry chains in series (8.01 ns).
- The tap select went through a carry chain of the combiner into the bank (a7619ae, 7.64 ns) and into the live tap flags (r2 seed 2, 7.62 ns), and the R start pair of chan_est took a three-way select in front of a 20-way extraction (r1 seed 2, 7.48 ns).

```
Info:   clk-to-q  0.40  0.40 Source u_combiner.chip_7_TRELLIS_FF_DI_1_Q_TRELLIS_FF_Q_1.Q
Info:    routing  2.88  3.28 Net u_combiner.chip_7_TRELLIS_FF_DI_1_Q[1] (77,20) -> (32,4)
Info:    routing  1.34  4.80 Net u_combiner.chip_7_TRELLIS_FF_DI_1_Q_LUT4_D_Z (32,4) -> (36,15)
Info:      setup  0.00  8.27 Source g_finger[0].u_finger.value[1]_TRELLIS_FF_Q_18.DI
ERROR: Max frequency for clock 'clk': 120.96 MHz (FAIL at 133.00 MHz)
```

## Changes

| Commit | Unit | Change |
|---|---|---|
| 2583a32 | tap_store | One record register per finger. An update always made the bank just written the one that was read, so the outputs are the same, and 584 flip-flops and the read multiplexer go. |
| ee5b975 | rake_finger | The coarse and fine window selects and the requantiser shift are written as 2:1 shifter steps (1,926 to 1,769 LUT4 for one finger alone). |
| 7fe1951 | rake_floorplan.py | The LUT rule of the whole design, and the fill of the whole rake rectangle is printed. |
| 0ff5fdd | centroid | The threshold and hysteresis compares are registered in u8 and the moves in u9. The last finger's move is registered 17 cycles after its test symbol, inside the lead of 24. |
| 47baad1 | rx_ctrl | The TRAIN, HEADER and header count compares of the state update are flags registered with their counts. |
| 6222b6e, 39d1753 | combiner | The tap neighbours and end tests are registered with the tap, and the live tap flags are compared on the three taps a move can choose and only selected by it. |
| 48b8829 | rx_ctrl | The frame end of the combiner's finger fields comes from a kept copy of dec_valid, so frame_over keeps its own AND. |
| 32cf13b | chan_est | The one-hot sample, found flag and coverage of the R start pair are single registers that shift between stores. |
| 17a0a1e | rx_ctrl | The frame and chip indices step without waiting for frame_over. After a frame end they reach only tags of symbols outside a frame until the next start sets them. |
| 6c0f921 | combiner, rake_finger | Each finger's update sign is one kept copy, formed in front of its register and cleared for an idle finger, which never updates R, so that each finger's select is a LUT of its own. |

Simulation asserts that the registered flags equal their compares, that the copy of dec_valid equals dec_valid, that the tap neighbours and live tap flags equal their compares, and that chan_est stores come at least three cycles apart. No new multicycle path was introduced.

## Results

| Run | Commit | Seed | Fmax (MHz) | Worst path |
|---|---|---|---|---|
| r1 | 7fe1951 | 1 | 134.54 | decision copy beside the combiner into finger 0's R update, 7.43 ns |
| r1 | 7fe1951 | 2 | 120.89 | dec_valid through the shared frame_end AND into rx_ctrl, 8.27 ns |
| r2 | 32cf13b | 1 | 117.04 | z sign through the shared select into the finger copies, 8.54 ns |
| r2 | 32cf13b | 2 | 131.20 | tap select into the live tap flags, 7.62 ns |
| r3 | 39d1753 | 1 | 120.96 | finger copies to the select in finger 0, 8.27 ns |
| r3 | 39d1753 | 2 | 129.00 | finger copies to the select in finger 1, 7.75 ns |
| r4 | 6c0f921 | 1 | 136.48 | z sign into finger 7's update sign copy, 7.33 ns |
| r4 | 6c0f921 | 2 | 134.07 | chan_est window split decode into the age reset, 7.46 ns |

| Seed | 4e881a3 | 6c0f921 |
|---|---|---|
| 1 | global placement stopped at 24.1 % overlap | 136.48 MHz |
| 2 | global placement stopped at 24.0 % overlap | 134.07 MHz |

Synthesis of rx_back gives 23,193 LUT4, 3,224 CCU2C and 23,358 flip-flops at 6c0f921, against 24,091, 3,172 and 23,846 at 4e881a3, with 96 TRELLIS_DPR16X4 and 54 MULT18X18D in both. `make synth` of the whole design gives 50,477 LUTs, 96 EBR and 56 multipliers at 6c0f921, against 51,563, 96 and 56 at 28c2d2f.

At 6c0f921 `make lint` passes, `make -C tests unit` gives 63 passed, 61 known misses and no problems, and `make -C tests top` passes 15 of 15. The 70 result lines of the rx_back and tap_store cases, with their symbol, window end and tap move counts, are identical to those of 28c2d2f.

## Not met and not checked

The margins are small: 0.19 ns on seed 1 and 0.06 ns on seed 2. The next paths are the z sign into the update sign copies, which now carry the distance from the combiner to the fingers after the two-level sum of z, and the window split decode of chan_est, six LUT levels into the synchronous reset of the age flip-flops. Seeds 3 and 4 were not run, hold was not examined and the ports are unplaced. The whole design was not placed and routed with this RTL, so the effect on the frame_end path of the full-size runs, where df_end comes late from the deframer, is unknown. The specification and the Murphi model of the tap store still describe two banks with a swap, and the Murphi model was not run again. The four-state, planted, mutant and receive checks of `make test` were not run.
