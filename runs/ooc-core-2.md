# rx_back and chan_est at 133 MHz, second pass

rx_back reached only 123.90 MHz on seed 1 and chan_est 132.82 MHz on seed 1 out of context, against the 133 MHz that every unit must reach alone. Both were placed and routed again with the unchanged scripts, before and after the RTL changes below:

    sh flow/ooc/rx_back.sh base-s1 1      sh flow/ooc/chan_est.sh base-s1 1
    sh flow/ooc/rx_back.sh base-s2 2      sh flow/ooc/chan_est.sh base-s2 2
    sh flow/ooc/rx_back.sh a2-s1 1        sh flow/ooc/chan_est.sh f-s1 1
    sh flow/ooc/rx_back.sh a2-s2 2        sh flow/ooc/chan_est.sh f-s2 2
    sh flow/ooc/rx_back.sh a3-s1 1
    sh flow/ooc/rx_back.sh a3-s2 2

The base runs used b4b1fd0, whose rx_back sources are those of fbe0cd7, and repeated the figures of fbe0cd7 to the last digit. The a2 runs of rx_back used 99c20a4, with a second rx_ctrl change that was then taken out again, the a3 runs used d9670b9, whose RTL is that of this record, and the chan_est after runs used 1cfd999, whose chan_est is that of d9670b9. The runs shared four cores with the `make test` of this branch, on a machine that was also placing the full design (load average about 20 on 15 cores).

## Paths and causes

Both rx_back endpoints of seed 1 were the restart compare of rx_ctrl, which tests the symbol count against the restart symbol (32 bits each) to raise search_start 32 symbols after a frame end. The compare took four LUT levels beside the symbol counter, and its result drove search_start and the enable of restart_pending, which the placer put 35 rows away. slow_paths.py names the second endpoint det_valid, because synthesis named the frame timeline flip-flops after that net, but its enable cone holds the compare and not the detection:

```
Info:   clk-to-q  0.40  0.40 Source u_ctrl.symbol_LUT4_Z_15_C_TRELLIS_FF_Q.Q
Info:      logic  0.18  4.20 Source det_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
Info:    routing  3.40  7.60 Net det_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_C[3] (89,60) -> (57,25)
Info:      setup  0.00  8.07 Source det_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_LUT4_Z_C_LUT4_B_Z_TRELLIS_FF_CE.CE
Info: 1.48 ns logic, 6.60 ns routing
```

The cause is logic depth in front of a long net. On seed 2 the same compare reached restart_pending in 6.35 ns and search_start in 6.01 ns. Next on that seed came the enables of two more frame timeline flags (5.89 and 5.99 ns), through the frame start decision, which combined the detection, alignment, restart and state flags in three LUT levels. At full size the same decision fed the frame and chip counters of the latest rx_ctrl path (9.65 ns, 7 levels, runs/pnr-6.md).

The worst path of chan_est on seed 1, and of rx_back on seed 2 (7.22 ns), was the record stage of the path selection. Whether a round found a path was tested on the round winner (eligible and energy not zero, 19 bits ORed) after the winner was registered, in three LUT levels, and the result was the synchronous reset of the 59 record flip-flops (pick, segment and amplitude):

```
Info:   clk-to-q  0.40  0.40 Source shift_TRELLIS_FF_Q_1_DI_LUT4_D_Z_LUT4_Z_C_LUT4_D_B_LUT4_B_C_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  1.39  7.24 Net pick_2_TRELLIS_FF_Q_LSR (66,51) -> (70,40)
Info:      setup  0.29  7.53 Source amplitude_2_TRELLIS_FF_Q_11.LSR
Info: 1.40 ns logic, 6.13 ns routing
```

Here the cause is logic depth and the fan-out of a synchronous reset, with 6.13 ns of routing over four nets.

## Changes

rx_ctrl compares the symbol count with the restart symbol and with the restart symbol less one in registers, and the flag valid_before chooses the compare that holds in the current cycle. Both compares are one cycle old, so a second flag, restart_armed, blocks the first cycle of a pending restart, in which the restart symbol has just been loaded. That cycle can never be the due cycle, because the last decision of a frame leaves rx_back 28 cycles after its bus symbol and the due symbol n_e + 29 reaches the compare 29 cycles after n_e at the earliest. rx_back now stops elaboration if the decisions leave at cycle 29 or later, where the bound was cycle 30 before. search_start still comes with bus symbol n_e + 31.

chan_est registers, for each of the five finalists, whether it is eligible and whether its energy is nonzero, and the last selection cycle forms best_usable from these and the group winners. The found test of the record stage is then one LUT of stopped and best_usable, in place of three levels, and the reset adds only the store flag and the step 10 priority to it.

No cycle of behaviour changed, so the model is unchanged. Simulation asserts that the registered restart compare equals the full compare whenever a restart is pending, and that a restart is never due in the first pending cycle.

## Frame start decision, tried and taken out

The a2 runs also carried a shorter frame start decision. The input stage of rx_ctrl folded the test for a valid aligned symbol into the detection and both chip compares, and a flag search_ready held searching and not framing, so the frame start was one LUT of four registers. On seed 2 this gave 117.74 MHz. The input flags now depended on the ports and on frame_over together, and the placer put them beside the ports, 35 rows from the decision register that frame_over starts from:

```
Info:   clk-to-q  0.40  0.40 Source dec_valid_TRELLIS_FF_Q.Q
Info:    routing  2.06  2.45 Net dec_valid (51,61) -> (59,33)
Info:    routing  2.73  5.36 Net df_end_LUT4_D_Z[2] (59,33) -> (46,68)
Info:      setup  0.00  8.49 Source det_valid_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.DI
Info: 1.48 ns logic, 7.02 ns routing
```

The same cone also led the list through est_phase (8.47 ns) and the frame counter (8.18 ns). The change was taken out at d9670b9. frame_over, which takes df_end from the deframer in the cycle of the last decision and loads about 40 control flip-flops, is therefore the next weak point of rx_ctrl.

## Results

| Unit | Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|---|
| rx_back | 1 | 123.90 | 138.72 | est_delta of chan_est into the known chip of the combiner tags in rx_back, 7.21 ns |
| rx_back | 2 | 138.60 | 140.77 | chan_est record reset through the step 10 priority, 7.10 ns |
| chan_est | 1 | 132.82 | 151.81 | window split decode into the age flip-flops, 6.59 ns |
| chan_est | 2 | 149.05 | 154.92 | cancel into the eligible flags, 6.45 ns |

On seed 2 the record reset of chan_est is still the worst path of rx_back, now from the step count through the step 10 restart, which takes priority over a store, into the same synchronous reset (4 LUT levels, 5.70 ns of routing). Moving the record registers out from under that priority would change what a store that meets a restart writes, so it was left.

The a2 runs, with the frame start change, gave 145.99 MHz on seed 1 (worst path the split decode of chan_est into its age flip-flops, 6.85 ns) and 117.74 MHz on seed 2. An earlier after run of chan_est at ce80c6b, before the unused bit was removed, gave 148.59 and 155.06 MHz. Synthesis of rx_back at d9670b9 gives 18,000 LUT4, 3,916 CCU2C and 22,775 flip-flops, against 17,934, 3,917 and 22,764 at b4b1fd0.

## Not checked

`make test BUILD=/var/cache/uwb-build/h-rxctrl MUTANT_JOBS=3` ran at d9670b9 on four cores with FOURSTATE_TIME_LIMIT=2400, because the four-state run had timed out at the default 900 s on the loaded cores in an earlier attempt. It passed (lint, model tests with their listed misses, unit, top, synth, planted, fourstate, pack, mutants and receive). Seeds 3 and 4 were not run, hold was not examined, and the ports are unplaced as in the earlier out-of-context runs. The full design was not placed with these changes, so whether the restart compare and the record stage stay off the latest core_clk paths at full size (runs/pnr-6.md) is unknown.

## Later history

The README carried further figures of the base runs. On seed 1 at fbe0cd7 the restart compare, a 32-bit equality in four LUT levels in front of a 3.4 ns net, reached restart_pending in 8.07 ns and search_start in 7.27 ns, and chan_est's round winner test into the synchronous reset of its record registers took 7.53 ns. The spread between seeds comes from placement, as it did before windowed tracking, when rx_back gave 128.98 and 122.58 MHz on seeds 3 and 4 (runs/ooc-rake-3.md). Seeds 3 and 4 were not run at d9670b9 either.

chan_est's window split decode, 5 LUT levels with a synchronous set on the age flip-flops, was its worst path out of context at 152.04 MHz (runs/ooc-core-1.md). At fbe0cd7 the record stage above took its place, and that stage was also the latest core_clk path of the last full-size placement (runs/pnr-6.md). At 1cfd999 the split decode is the worst path of chan_est again (6.59 ns, above).

The full design with these changes routed in the release runs. The split decode was the latest core_clk path of the committed seed of 77d7177 (8.24 ns, 121.36 MHz, runs/release-1.md), and the deframer's length register into rx_ctrl that of 99fa959 (9.18 ns, 108.92 MHz, runs/release-2.md).
