# Running-template tracking: why taps move against the drift

The running rule of the specification (running_tracking()) meets the error-rate and train targets in the model (runs/track-5.md), but model tests track_follow and drift_path fail, and with them the design review rows R19 and R20. This record takes the moves of both tests one by one, shows which part of the tap test makes each class, and then screens four tap tests built on other estimators. None of them reaches the acceptance. One of them, follow_tracking(), passes drift_path and delivers more frames, but its taps follow the energy between the two images of a path when the B delay is wrong.

## Runs

Every figure below comes from the build of commit 678e9ab on 5 threads (the same figures came out at c46efc3), except where a line names another. model_test has three options for this: --moves puts every tap move of track_follow and drift_path in a class, --frozen raises the tap test thresholds so that no tap moves and the offsets show the estimator alone, and --genie moves every tap on the known drift line at each window end instead of testing.

    model_test --channels ../tests/cases/channels --threads 5 --moves [RULE] track_follow drift_path
    model_test --channels ../tests/cases/channels --threads 5 --frozen [RULE] track_follow drift_path
    align_link --channels ../tests/cases/channels --ebn0 22 --ppm P --starts 4 --frames 40 --seed 5 --rules none
               --force-error E --tracking running --only ch08,ch12,ch17,ch21,ch30,ch33,ch36,ch48 --threads 5 [RULE]
               (P = 20, -20, E = 3, 4, -4, 5, -5)

RULE is empty for the rule of the specification or one of the option sets of the tables below. track_follow runs ch17, ch33 and ch36 at 30 dB with the B delay 0 to 5 samples off either way, 2 starts at +20 and -20 ppm each, 132 frames. drift_path runs the doublet and the 0.5 GHz ringing path from 8 fractional starts at +20 and -20 ppm, 32 frames. Each model_test run takes about a second. The align_link runs are the forced-error trains of runs/track-1.md, 12,800 frames, about a minute for the ten.

## Classes

A move is compared with the drift line through the finger's tap at n_t. Each move against the drift is put in the first class that fits, from the test 36 symbols before the records change (24 before the window end and 12 of update lag).

| Class | Move against the drift |
|---|---|
| Below the floor | span energy E below the floor F0 at the test |
| After TRAIN | the finger's first move, decided in the first four windows |
| Crossing | undoes the finger's previous move, which was with the drift, and leaves the finger within a sample of its line |
| Halves | B delay off, and the share of the even bus positions in the span energy has moved by more than a quarter since the end of TRAIN |
| Neighbour | ends within a sample of a finger of at least the same weight |
| Off its line | leaves the finger more than a sample from its line |
| Other | any other |

## Moves of the running rule

| Channel, B delay error | With the drift (above the floor) | Below the floor | After TRAIN | Crossing | Halves | Neighbour | Off its line | Other | Strong fingers off the line |
|---|---|---|---|---|---|---|---|---|---|
| ch17 +0 | 91 (85) | 7 | 0 | 2 | 0 | 7 | 5 | 0 | 6 of 13 |
| ch17 +1 | 123 (108) | 11 | 0 | 10 | 28 | 5 | 8 | 0 | 13 of 13 |
| ch17 -1 | 149 (148) | 6 | 0 | 5 | 27 | 6 | 16 | 4 | 13 of 15 |
| ch17 +2 | 142 (116) | 31 | 0 | 3 | 54 | 9 | 13 | 2 | 13 of 13 |
| ch17 -2 | 190 (153) | 20 | 0 | 3 | 51 | 12 | 17 | 1 | 16 of 16 |
| ch17 +3 | 106 (74) | 39 | 0 | 1 | 34 | 10 | 14 | 2 | 11 of 12 |
| ch17 -3 | 190 (133) | 35 | 0 | 1 | 28 | 14 | 20 | 2 | 18 of 19 |
| ch17 +4 | 112 (66) | 26 | 0 | 3 | 15 | 7 | 18 | 0 | 10 of 12 |
| ch17 -4 | 178 (130) | 27 | 0 | 6 | 13 | 14 | 18 | 0 | 19 of 21 |
| ch17 +5 | 128 (79) | 36 | 0 | 3 | 6 | 12 | 15 | 0 | 10 of 12 |
| ch17 -5 | 182 (121) | 27 | 0 | 7 | 9 | 25 | 27 | 0 | 21 of 22 |
| ch33 +0 | 104 (83) | 12 | 0 | 2 | 0 | 13 | 15 | 2 | 6 of 13 |
| ch33 +1 | 109 (86) | 17 | 0 | 1 | 31 | 4 | 18 | 0 | 12 of 13 |
| ch33 -1 | 101 (78) | 18 | 0 | 2 | 30 | 8 | 8 | 0 | 10 of 12 |
| ch33 +2 | 160 (111) | 26 | 0 | 8 | 38 | 7 | 18 | 4 | 13 of 13 |
| ch33 -2 | 108 (69) | 21 | 0 | 5 | 25 | 5 | 9 | 0 | 12 of 12 |
| ch33 +3 | 154 (97) | 19 | 1 | 6 | 54 | 11 | 16 | 2 | 14 of 15 |
| ch33 -3 | 125 (57) | 32 | 0 | 2 | 49 | 7 | 10 | 2 | 12 of 12 |
| ch33 +4 | 163 (112) | 26 | 1 | 5 | 34 | 15 | 22 | 2 | 16 of 16 |
| ch33 -4 | 132 (64) | 36 | 0 | 4 | 33 | 11 | 24 | 2 | 12 of 12 |
| ch33 +5 | 172 (96) | 29 | 0 | 2 | 25 | 11 | 26 | 0 | 16 of 17 |
| ch33 -5 | 128 (62) | 33 | 0 | 3 | 52 | 10 | 19 | 0 | 15 of 15 |
| ch36 +0 | 144 (90) | 27 | 0 | 0 | 0 | 26 | 9 | 0 | 5 of 11 |
| ch36 +1 | 161 (91) | 33 | 0 | 0 | 31 | 12 | 0 | 0 | 7 of 9 |
| ch36 -1 | 190 (119) | 35 | 0 | 2 | 18 | 17 | 3 | 2 | 7 of 12 |
| ch36 +2 | 163 (117) | 59 | 0 | 4 | 44 | 8 | 4 | 0 | 8 of 10 |
| ch36 -2 | 172 (132) | 54 | 0 | 2 | 27 | 15 | 2 | 2 | 9 of 13 |
| ch36 +3 | 151 (104) | 48 | 0 | 3 | 28 | 11 | 2 | 0 | 13 of 13 |
| ch36 -3 | 151 (109) | 50 | 0 | 5 | 15 | 13 | 3 | 0 | 12 of 15 |
| ch36 +4 | 155 (111) | 69 | 0 | 0 | 38 | 14 | 2 | 0 | 9 of 9 |
| ch36 -4 | 111 (70) | 45 | 0 | 0 | 4 | 2 | 0 | 0 | 11 of 13 |
| ch36 +5 | 152 (123) | 95 | 0 | 0 | 35 | 6 | 10 | 0 | 10 of 11 |
| ch36 -5 | 170 (143) | 62 | 0 | 0 | 21 | 6 | 3 | 0 | 14 of 15 |
| track_follow | 4767 (3337) | 1111 | 2 | 100 | 897 | 353 | 394 | 29 | 393 of 449 |
| doublet | 277 (277) | 44 | 0 | 0 | 0 | 52 | 4 | 0 | 20 of 36 |
| ringing | 312 (312) | 24 | 0 | 12 | 0 | 17 | 2 | 0 | 14 of 34 |

Each row sums 4 frames of track_follow or 16 of drift_path. A strong finger has a weight at n_t of at least a quarter of the largest, as in the tests.

The moves below the floor (1,179 in all) are fingers that had almost no energy in their span at the end of TRAIN. Their reference centroids then sit near the middle of the span, and each later takes several steps in a row toward the energy that enters the span, usually onto a neighbouring path. Together with the neighbour class (422) these are relocations of weak fingers rather than timing errors, and every frame survives them. They break the letter of R19 and R20 and the model tests, which count the moves of every finger, but not the acceptance, which counts fingers above the floor.

The halves class (897, all with the B delay off) breaks R20. The crossing class (112) and the moves off the line (400) break R19 as well. With the true B delay, 81 moves of fingers above the floor go against the drift in track_follow and 87 in drift_path, and 17 of 37 and 34 of 70 strong fingers leave their line by more than a sample. The first windows after TRAIN give 2 moves.

## The estimator alone

With --frozen no tap moves, so the drift from n_t is also the offset that the test ought to see. Between a quarter and one sample of drift, the offset T/E of a strong finger points against the drift in the following share of the tests:

| Runs | Running rule | One centroid, 10-sample span (`--tap-test follow --test-margin 2 --floor-hold`) |
|---|---|---|
| drift_path, doublet | 27.2% | 0.0% |
| drift_path, 0.5 GHz ringing | 26.7% | 0.0% |
| track_follow, true B delay | 18.8% | 5.8% |
| track_follow, B delay 1 to 3 off | 33.2% | 38.4% |
| track_follow, B delay 4 or 5 off | 30.2% | 31.2% |

So the estimator of the running rule is wrong in a fifth to a third of its tests before any tap has moved, and the moves follow it.

Two defects show with the true B delay. Each half is sampled at 1 GS/s, and the energy of a path near 0.4 GHz (ch17, ch36, the doublet) swings within a half as the carrier turns, so the half centroid does not move with the envelope. And C_A and C_B are bound to the absolute parity of the bus positions, while after an odd number of moves the samples of each half lie on the other grid of the path, whose centroid at the end of TRAIN was that of the other half. The bias is (C_A - C_B)(E_A - E_B)/E, as large as a sample where one half held most of the energy at TRAIN. One centroid over both halves, taken in span coordinates, removes both, because the energy of the two grids together follows the envelope. With the span of the specification (`--tap-test single`) the strong fingers off their line in drift_path fall from 20 of 36 and 14 of 34 to 4 of 36 and 0 of 34, and with the span widened to 10 samples (tap test follow below, L = 2) to none.

With the B delay off, the halves belong to two images of each path 2e samples apart. A single centroid follows the energy between the images as the carrier turns (R20), and each half alone is the aliased 1 GS/s view above, so neither form of the estimator follows the drift. The inferred cause of the earlier records, a span too short to hold a path, is a smaller part: widening the span of the running rule to 10 samples (`--test-margin 2`) lowers the wrong offsets with the true delay from 18.8% to 7.6% but leaves those with the B delay off at 29.2% and 30.8%.

## Taps on the drift line

`--genie` moves every tap on the known drift line (rounded, 12 symbols ahead for the update lag), so it passes the direction and distance checks by construction. It shows what the checks of track_follow cost:

| B delay error | Frames good, running rule | Frames good, genie | Strong weights halved by a move, running rule | The same, genie |
|---|---|---|---|---|
| 0 | 12 of 12 | 12 of 12 | 20 | 20 |
| 1 to 3 | 71 of 72 | 72 of 72 | 70 | 115 |
| 4 or 5 | 42 of 48 | 33 of 48 | 73 | 216 |

A finger that follows the drift exactly halves its weight at a move whenever a strong sample leaves its prompt window, so the weight check of track_follow fails for exact following with the true B delay as well. With the B delay 4 or 5 off, the far half of a path lies outside the 20-sample estimate, and a finger held on the drift line loses more frames than one that follows the energy (R21). On the forced-error trains the genie loses 3,299 of 12,800 frames against 2,519 for the running rule.

## Tap tests screened

Each test is a selectable Tracking::tap_test of the model (TapTest, tools' --tap-test). All keep the running template, its update, the records, the weights, the window timing of the specification (test 24 symbols before each window end, none in the first window) and the per-finger loop.

| Tap test | Estimator |
|---|---|
| single | one centroid over both halves of the span, against its value at the end of TRAIN |
| follow | the same over a test span widened by L samples on each side, whose running template is kept for the test only. No move while that span is below F0 or, with --floor-hold, while the finger's span was below F0 at the end of TRAIN. A move against the finger's last move needs a whole sample (reverse_threshold 16). follow_tracking() and the tools' --tracking follow take L = 4 and the floor hold |
| parity | centroids per half and per tap parity on the span widened by 2, each taken once its half holds a quarter of the span energy, from the offset of the other half or, first after a move, from the offset that decided the move less one sample. No test for 8 windows after a move |
| image | the follow centroid with L = 4, less 2e times the change of the B share since TRAIN, where e is fitted per finger from the test-to-test changes of the moment against those of the B share, and taken only where it halves their spread |

| Tap test | track_follow, true B delay | B delay 1 to 3 off | B delay 4 or 5 off | drift_path | Estimator wrong, true delay and 1 to 3 off | Forced-error trains, frames lost |
|---|---|---|---|---|---|---|
| running rule | 81 (+46), 17 of 37, 12 of 12 | 1054 (+554), 213 of 237, 71 of 72 | 640 (+511), 163 of 175, 42 of 48 | 87 (+68), 34 of 70 | 18.8%, 33.2% | 2,519 |
| single | 59 (+50), 16 of 37, 12 of 12 | 1115 (+602), 232 of 237, 70 of 72 | 684 (+545), 168 of 175, 41 of 48 | 59 (+76), 4 of 70 | 19.7%, 37.1% | 2,366 |
| follow, L = 0 | 27, 16 of 37, 12 of 12 | 586, 223 of 237, 70 of 72 | 492, 156 of 175, 39 of 48 | 17, 4 of 70 | 19.7%, 37.1% | 2,917 |
| follow, L = 2 | 11, 5 of 37, 12 of 12 | 1416, 226 of 237, 72 of 72 | 1206, 160 of 175, 45 of 48 | 0, 0 of 70 | 5.8%, 38.4% | 1,190 |
| follow, L = 4 (follow_tracking()) | 1, 4 of 37, 12 of 12 | 1419, 212 of 237, 72 of 72 | 2193, 170 of 175, 48 of 48 | 0, 0 of 70 | 5.8%, 37.5% | 402 |
| follow, L = 4, no reversal | 2, 4 of 37, 12 of 12 | 306, 208 of 237, 72 of 72 | 478, 160 of 175, 45 of 48 | 0, 0 of 70 | as above | 2,007 |
| running rule, span widened by 2 | 157 (+69), 13 of 37, 12 of 12 | 1560 (+781), 193 of 237, 72 of 72 | 1280 (+722), 173 of 175, 43 of 48 | 108 (+130), 38 of 70 | 7.6%, 29.2% | 1,749 |
| parity | 10, 14 of 37, 12 of 12 | 234, 139 of 237, 71 of 72 | 359, 155 of 175, 35 of 48 | 4, 42 of 70 | 3.9%, 20.7% | 2,873 |
| image | 6, 6 of 37, 12 of 12 | 610, 187 of 237, 71 of 72 | 1051, 163 of 175, 41 of 48 | 0, 0 of 70 | 2.7%, 14.8% | 2,548 |
| image, no reversal | 3, 6 of 37, 12 of 12 | 154, 182 of 237, 71 of 72 | 272, 156 of 175, 39 of 48 | 0, 0 of 70 | as above | 2,566 |
| genie | 0, 0 of 37, 12 of 12 | 0, 0 of 237, 72 of 72 | 0, 0 of 175, 33 of 48 | 0, 0 of 70 | | 3,299 |

Each track_follow cell gives the moves of fingers above the floor against the drift (those below it in parentheses), the strong fingers more than a sample off their line, and the frames good. The drift_path cell gives the moves against the drift (below the floor in parentheses) and the strong fingers off their line. "No reversal" is `--reverse-threshold 1000`. The option sets are `--tap-test single`, `--tap-test follow --floor-hold [--test-margin L]`, `--tracking follow [--reverse-threshold 1000]`, `--test-margin 2`, `--tap-test parity --test-margin 2`, `--tap-test image --test-margin 4 [--reverse-threshold 1000]` and `--genie`.

The moves against the drift that each test leaves in track_follow, by class (at fecae09, which takes the share of the halves class at TRAIN over the widened span where the test uses one):

| Tap test | With the drift | Below the floor | After TRAIN | Crossing | Halves | Neighbour | Off its line | Other |
|---|---|---|---|---|---|---|---|---|
| running rule | 4767 | 1111 | 2 | 100 | 897 | 353 | 394 | 29 |
| single | 4569 | 1197 | 2 | 95 | 1047 | 261 | 419 | 34 |
| follow, L = 0 | 2576 | 0 | 0 | 62 | 647 | 111 | 258 | 27 |
| follow, L = 2 | 4848 | 0 | 2 | 119 | 1519 | 296 | 521 | 176 |
| follow, L = 4 | 6243 | 0 | 10 | 172 | 2091 | 451 | 602 | 287 |
| follow, L = 4, no reversal | 2751 | 0 | 10 | 0 | 522 | 68 | 186 | 0 |
| running rule, span widened by 2 | 7558 | 1572 | 2 | 184 | 1295 | 503 | 852 | 161 |
| parity | 2570 | 0 | 0 | 69 | 160 | 120 | 224 | 30 |
| image | 4304 | 0 | 7 | 175 | 807 | 253 | 313 | 112 |
| image, no reversal | 2493 | 0 | 7 | 0 | 264 | 44 | 114 | 0 |

The floor hold of the new tests removes the walks of fingers that held no energy at TRAIN. What each leaves is mostly the halves class, where with the B delay off the share of the energy on the even and odd bus positions has changed by more than a quarter as the carrier turned and the estimate followed it, and then moves that leave a finger more than a sample off its line or on a neighbour's path. The no-reversal variants leave the fingers whose first move already went the wrong way.

The single centroid comes close to the true-delay target once its span is wide enough to hold the paths around the finger. follow_tracking() passes drift_path, and with the true B delay in track_follow it moves one tap against the drift, on ch33, where 4 of 13 strong fingers also leave their line by up to 1.63 samples, while ch17 and ch36 have none. It keeps every frame of track_follow and loses 402 of the forced-error frames against 2,519. It leaves the halves class with the B delay off: the wide centroid follows the energy between the A and B images of the paths it covers, and that is what keeps the frames.

The tests that hold closer to the drift with the B delay off (parity, image and follow without reversal) bring the moves against the drift with the B delay 1 to 3 off down to 234, 154 and 306, against 1,419 for follow_tracking(), but lose 2,007 to 2,873 forced-error frames, and the genie, which never moves against the drift, loses the most. A print of the fitted image offsets in the working tree before c0d2372 (not kept) showed the true error on most strong fingers of ch17, but other values on many fingers of ch33 and ch36, whose spans hold the images of several paths and parts of images. With the 20-sample estimate of the specification and B delay errors of 3 to 5 samples, a finger delivers more frames by following the energy than the drift, so R20 as written conflicts with frame delivery there, and in track_follow the genie fails the weight check at every error and the frame check at 4 and 5.

## Outcome

No tap test reached the acceptance, so the campaign of runs/track-5.md was not run for any of them. The model tests track_follow and drift_path stay listed misses with running_tracking(). With --tracking follow, drift_path passes and track_follow fails on the moves against the drift with the B delay off (3,612 of fingers above the floor, 382 of 412 strong fingers off their line) and on the weight check, with every frame good.

## Model tests with the follow rule

`model_test --tracking follow` at 03d0474 runs every model test with follow_tracking(): r2, drift_path, delimiter_template and the others of the running rule pass, and track_follow fails as above. r11, r11_spectral and r11_fraction are the alignment misses, and drift_steps and window_limit test the windowed rule. delimiter_template failed at 678e9ab on ch33 and ch41 at +20 ppm, because finger 0 had moved one sample before the delimiter and the test compared R across the move; from 03d0474 it compares the entries at the same bus positions, with the same figures as before for the running rule and for the planted fault (--pilot-until-delimiter). With `--tracking running`, r2 fails on ch41 at +20 ppm (a tap reaches 0, every frame good), at 03d0474 and at 28c2d2f alike; the default r2 runs the windowed rule.

## Not run

The float receiver, Eb/N0 other than 30 dB (model tests) and 22 dB (trains), offsets other than +-20 ppm and the self-aligned and pre-aligned FER campaigns were not run with the new tap tests. Nothing was synthesised. The test span of follow_tracking() needs 8 more running-template entries per finger (64 accumulators of 19 bits with the shift at a move) and a 14-sample window selection in place of 6; scaled from the 48 accumulators of design review row R24, that is roughly 3,000 to 3,500 LUT, an estimate only.
