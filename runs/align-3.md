# Edge window alignment in the RTL

interleave_align now chooses the lag with the edge window rule of the model (alignment_lag_edge, Receiver specification, Interleave alignment), and FrontConfig::align_rule defaults to kAlignEdge, so every unit case and top-level scenario compares the RTL with that rule. The rule and its figures over the channel set are those of runs/align-2.md. This record gives the cost, the timing and the checks of the RTL.

## Design

The engine copies the alignment table into its two profile memories as before. It then takes one profile after the other through a single datapath: a pass over the 310 entries for the magnitude sum and the first peak, and two reads of the 30-entry window, the first for C(29) and the second for the edge. The search runs on one signed balance instead of a running sum and a compare. It starts at 30 and adds ~w (that is, -w - 1) for each entry of the first read, so it holds -C(29) after it, and it adds 5 w for each entry of the second, so its sign bit clears at the first i with 5 C(i) >= C(29). The distance is wrapped and clamped in three states, and the multiply-accumulate runs three passes of two lags (D - 2 to D + 3) instead of 32. The fold takes the first candidate without a compare and leaves out the two pair sums outside D - 2 to D + 1.

A first version (e4c1424) had a datapath per profile and took 1,346 cycles. Sharing it (032174c) cost 698 cycles and saved 384 LUT and 177 flip-flops.

## Timing

The shared version of 032174c missed 133 MHz out of context on both seeds. The profile read went from the DP16KD output through the profile select and the negation of the magnitude in one cycle:

```
Info:   clk-to-q  4.10  4.10 Source u_align.profile_b.0.0.DOA2
Info:    routing  0.98  5.08 Net u_align.b_read[2] (96,46) -> (95,47)
Info:      setup  0.00  7.86 Source u_align.scan_peak_LUT4_C_Z_LUT4_C_1_Z_LUT4_Z_3_C_TRELLIS_FF_Q.DI
Info: 5.16 ns logic, 2.69 ns routing
ERROR: Max frequency for clock 'clk': 127.26 MHz (FAIL at 133.00 MHz)
```

The score passes already register the read for the same reason. 8f5f18a registers the selected read before the magnitude, which adds 4 cycles. The worst path of both seeds is then the existing multiplier input of the score passes (6.34 ns on seed 1 and 6.58 ns on seed 2, 3.46 ns of it logic), which is also the worst path of main on seed 2 (7.03 ns).

## Results

Commands, all on one core of a shared machine:

    flow/ooc/rx_front.sh RUN SEED            (sh, seeds 1 and 2)
    make synth
    yosys read_slang rtl/uwb_pkg.sv rtl/interleave_align.sv --top interleave_align; synth_ecp5 -nowidelut; stat
    tests/unit/run.sh CASE build/unit         (every rx_front and interleave_align case)

| Commit | Engine cycles | interleave_align alone, LUT / FF | Full design, LUT / FF | rx_front, seed 1 / seed 2 |
|---|---|---|---|---|
| c46728b (main, pair rule over every lag) | 10,556 | 610 / 459 | 46,475 / 47,892 | 160.21 / 142.23 MHz |
| e4c1424 (a datapath per profile) | 1,346 | 1,509 / 840 | 47,410 / 48,273 | not run |
| 032174c (shared datapath) | 2,044 | 1,125 / 663 | 46,981 / 48,096 | 127.26 / 126.50 MHz |
| 8f5f18a (registered read) | 2,048 | 1,116 / 681 | 47,028 / 48,147 | 157.60 / 152.00 MHz |

LUT counts LUT4 plus two per CCU2C plus two per DPR16X4, as flow/utilization.py does. The full design keeps 96 DP16KD and 110 MULT18X18D on every row, and the engine's share stays 2 DP16KD and 2 multipliers. The full synthesis of 032174c ran at 91987da and that of 8f5f18a at b6f5d77, whose RTL is that of those commits. In the full design the edge window rule adds 553 LUT and 255 flip-flops to main, and 506 LUT and 222 flip-flops in interleave_align alone. Most of it is the 23-bit magnitude sum, the magnitude and floor subtraction, 5 w and the balance, the peak compare, the window start, the distance wrap and clamp, and the decoding of 19 states. The cycle counts come from the PASS lines of the rx_front cases, the one of main from its RTL run as a planted fault (below).

rx_front loads the new delay 20,458 cycles after the detection that starts the engine, so 2,048 cycles leave 18,410 to spare.

## Checks

| Check | Commit | Result |
|---|---|---|
| `make lint` | 8f5f18a | no Verilator warning, Icarus compiles |
| rx_front.offset, .zero_payload, .silent, .ch30, .ch36 | 8f5f18a | 5 pass, B delays 41, 26, 38, 27 and 37, each equal to the model's |
| interleave_align.edge, .wrap, .signs, .pedestal, .clamp_high, .clamp_low, .zero, .sequence | 8f5f18a | 8 pass, 47 tables in the sequence, 27 of them aligned differently by the pair rule over every lag |
| rx_back cases (6) | e4c1424 | 6 pass. rx_back takes the model front's symbols, so the later RTL changes do not reach it |
| `make -C tests unit` | b6f5d77 (RTL of 8f5f18a) | 63 of 63 pass, no listed miss (9 min 21 s) |
| `make -C tests top` | 4b8a619, 032174c, b6f5d77 (RTL of 8f5f18a) | 14 of 14 pass each time (14 min 22 s, 11 min 16 s and 10 min 29 s on one core) |
| `make model-test` | e4c1424 | 16 pass and the 4 listed misses |
| `flow/mutants.py --only 20` | 8f5f18a | caught by rx_front.zero_payload (B delay 25, the model's 26). rx_front.offset passes with this fault now |

rx_front.ch30 (ch30, -20 ppm, B 5 samples late) aligns on the true offset, where the pair rule over every lag gave B delay 31, 4 samples off. rx_front.ch36 (ch36, +20 ppm, B 6 samples early) aligns 1 sample off (B delay 37 against 38), where the pair rule gave 43. Both cases were chosen with a throwaway program on the model front, which tried seeds 40 to 43 on ch30 and 40 to 45 on ch36 with seven offsets each.

Each check was run once on a planted fault, on the RTL of 8f5f18a unless the row says otherwise:

| Fault | Result |
|---|---|
| RTL of c46728b (pair rule over every lag) | rx_front.ch30 fails, "B delay 31 after alignment, the model's 27"; rx_front.ch36 fails, "B delay 43 after alignment, the model's 37"; interleave_align.sequence fails on 27 tables, first "signs: B delay 29, the model's rule gives 28" |
| no floor (F = 0) | interleave_align.pedestal fails, "pedestal: B delay 26, the model's rule gives 27 (lag 5, edge distance 5)". The five rx_front cases pass with it (run on the RTL of 4b8a619) |
| 4 C(i) in place of 5 C(i) | interleave_align.sequence fails on random tables, first "random 2: B delay 19, the model's rule gives 18" |
| highest lag on a tie | interleave_align.sequence fails, first "edge: B delay 26, the model's rule gives 27" |
| window from 9 entries before the peak | interleave_align.sequence fails on random tables only, first "random 2: B delay 12, the model's rule gives 18" |
| `+plant` (expected lag one higher on the first table) | interleave_align.sequence fails, "edge: B delay 27, the model's rule gives 26" |

The model tests r11, r11_spectral and r11_fraction stay listed misses with the new default, with fewer misses. Alignments correct, main (c46728b) against e4c1424:

| Test | Main | Edge window | Misses by channel with the edge window |
|---|---|---|---|
| r11 | 2,715 of 3,150 | 2,808 of 3,150 | ch08 62, ch12 31, ch17 63, ch33 63, ch36 63, ch48 60 (ch30 59 before) |
| r11_spectral | 6 of 441 | 99 of 441 | the same channels |
| r11_fraction | 2,723 of 3,150 | 2,800 of 3,150 | ch08 42, ch10 1, ch11 1, ch12 3, ch17 63, ch21 52, ch29 27, ch33 63, ch36 62, ch48 36 |

## Not run

`make -C model fer-self`, `make rates-set` and the FER campaign were not rerun with the new default, so the FER and train figures with self-aligned starts are still those of the pair rule. runs/align-2.md found that with the windowed tracking the edge window rule loses more frames at 30 dB (583 against 478 of 8,000 at +20 ppm) and fewer at 14.55 dB. `make -C tests planted` (only its new interleave_align.sequence line was run, above), `make mutants` (only row 20), coverage, place and route of the full design and `make test` were not run. No top-level scenario was checked for whether the two rules give it different lags, so only the unit cases above are known to reach a lag that the pair rule over every lag would not choose.
