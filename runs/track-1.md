# Running-template tracking: screening of the rule

The release rule keeps the template of the estimate and moves a finger's tap from its early-late sum. With a B delay 1 to 5 samples off, the A and B halves of a path sit 2e bus samples apart, and after the first tap move the window holds B content where the template expects A content, so the finger decorrelates. The running rule keeps a decision-directed mean R of each finger's six-sample span, writes its prompt part to the records as the template, and takes the tap from the energy centroids of the A samples and of the B samples of the span, each against its own value at the end of TRAIN. This record covers the screening that fixed its constants. The campaign of the rule that came out of it is runs/track-2.md.

Every screening run used `fer --start self --receivers fixed` (or `align_link`, `track_trace`) on 7 threads, with the rule options named in the tables. Each run was made on the working tree that the named commit then recorded, except where a row says otherwise. Self-aligned counts include the trials whose alignment found the true offset.

## First form and what the traces showed

The first form (commit 9eca950 and the working tree before c1a6ad0) used |R| as the span energy, started the entry that enters R at a tap move from the sample of that symbol, tested every 32 symbols against 10/16 of a sample with R of 8 symbols before the window end, and kept m = 6. On the ten worst channels it lost 12 of 200 frames at 30 dB and +20 ppm self-aligned against 54 with the windowed rule, and every remaining miss had an alignment error of 4 or 5.

`track_trace` showed three faults. Weak fingers walked to the tap limits, because the entering sample carried inter-chip energy of signal size, which a single sample does not average away (ch36, B delay 2 samples off, finger 2 walked from 31 to 54 at 30 dB). A zero entry fixed that. Fingers on paths wider than the span moved with a centroid gain of 0.25 to 1, because the sample that leaves the span at a move takes its energy with it. Testing the span one sample on before moving, and moving only when that brings it nearer the reference, removed the double moves this caused. And with the B delay 4 or 5 off, no finger covered the far half of a path that lay before the estimate window.

## Attempts on the whole set

2,000 frames per point, 40 per channel, fixed receiver, missed frames pre-aligned / self-aligned:

| Rule | Commit | +20 ppm, 14.55 dB | +20 ppm, 30 dB | -20 ppm, 14.55 dB | -20 ppm, 30 dB |
|---|---|---|---|---|---|
| windowed (release) | 9eca950 | 31 / 262 | 0 / 119 | 15 / 255 | 0 / 77 |
| \|R\|, sample entry, 10/16, floor 1/8 | before c1a6ad0 | 20 / 65 | 0 / 33 | 0 / 27 | 0 / 10 |
| R^2, zero entry, 8/16, late reference for weak fingers | c1a6ad0 | 4 / 31 | 0 / 16 | 0 / 21 | 0 / 2 |
| R^2, zero entry, 4/16 and the span one sample on 2/16 nearer, late reference, estimate 10 samples earlier | 484903c | 0 / 4 | 0 / 1 | 0 / 9 | 0 / 0 |
| windowed, estimate 10 samples earlier | 484903c | 0 / 221 | 0 / 60 | 0 / 230 | 0 / 66 |

With the estimate window unchanged, almost every self-aligned miss of the running rule had an alignment error of 4 or 5 (R21). Starting the estimate earlier put the far half inside it, and on the ten worst channels at 30 dB (1,000 frames per point) the misses fell from 49 and 20 at +20 and -20 ppm to 11 and 0 with 6 samples and to 3 and 0 with 10. 8, 10 and 12 samples gave the same counts within one frame on the whole set at 4,000 frames, and 10 was taken because it holds the far half of a path for e = 5 with two samples to spare.

The earlier estimate also removed the pre-aligned loss of some obstructed channels whose paths begin more than 4 samples before the detected peak. ch41 at 13 dB and 0 ppm, pre-aligned, 400 frames, lost 175 with the release estimate, 3 with the estimate 2 samples earlier and none from 4 on, whichever tracking rule ran. Over the whole set at 0 ppm and 4,000 frames:

| Rule | Commit | 12 dB | 13 dB | 14 dB |
|---|---|---|---|---|
| windowed (release) | 484903c | 94 | 45 | 4 |
| windowed, estimate 10 samples earlier | 484903c | 5 | 1 | |
| running, estimate unchanged | 484903c | 95 | 43 | |
| running, estimate 10 samples earlier | 484903c | 4 | 1 | 0 |

The windowed rule with the earlier estimate still lost every frame with the B delay one sample off at +-20 ppm, so both changes are needed.

## Constants

The constants were then set on trains of 40 maximum frames at 22 dB with the B delay forced 3, 4, -4, 5 and -5 samples off on ch08, ch12, ch17, ch21, ch30, ch33, ch36 and ch48, 4 starts each, at +20 and -20 ppm (`align_link --rules none --force-error E --seed 5`), 12,800 frames in all per row. Frames lost:

Every row but the first changes one constant of the rule as it stood with lead 8, which lost as many frames as lead 16.

| Variant | Frames lost |
|---|---|
| the rule of 38c691a (m = 7, R^2, zero entry, test 4/16 and 2/16 nearer, floor 1/8, window 32, lead 16) | 5 |
| lead 8 | 5 |
| window 64, lead 16 | 6 |
| window 16, lead 2 | 6 |
| threshold 6/16 | 8 |
| threshold 2/16 | 11 |
| hysteresis 0 | 6 |
| hysteresis 4/16 | 7 |
| move on \|D\| > 8/16 alone, no comparison | 13 |
| floor 1/16 | 14 |
| 12 fraction bits | 5 |
| \|R\| energy | 77 |
| entering entry from the sample | 133 |

Two changes came from trains on ch30, ch48 and ch36 at +20 ppm with e = 4 and -4, 8 starts of 40 frames, seed 2, before 38c691a. With the late reference of weak fingers the rule lost 15 and 16 frames of 320, and 0 and 0 without it, so it was dropped. With it, m = 7 lost 6 and 4 and m = 5 lost 35 and 32. On ch21, ch30, ch33, ch36 and ch48 with e = 4, -4, 5 and -5 at seed 3, without the late reference, m = 7 lost 0, 0, 1 and 3 frames of 1,600 against 1, 1, 5 and 9 with m = 6. A finger that holds its tap while its prompt energy is below a quarter of its reference lost 30 and 32 frames on the first trains, against 15 and 16 without it, and was not taken.

## What the rule does not do

The taps do not follow the drift as closely as the review asked. At 30 dB, over ch03, ch17, ch33, ch36, ch41 and ch49 with B delay errors 0, 1, -2, 3, -4 and 5 at +-20 ppm (two seeds each), the rule of c1a6ad0 made 4,216 moves with the drift and 2,051 against it, and the windowed rule 1,843 and 1,238 with 38 of the 144 frames lost against 14. With the true B delay the windowed rule kept its strong fingers (a quarter of the largest weight or more) within 1.5 samples of the drift line in all but 3 of about 80, while the running rule of 484903c with the estimate unchanged left 51 of about 100 further off. A 6-sample span holds three samples of each half, which is too few to place the envelope of a path 4 to 6 samples wide, and a finger that starts on a weak or noise position is pulled onto the energy of a neighbouring path. The running template keeps such a finger correlated with whatever it covers, so the frames survive, but the model tests track_follow and drift_path fail (runs/track-2.md).

## Not run

No screening run used the float receiver, the point between 16 and 30 dB was not screened, and only the ten worst channels were screened for the estimate offset below 4,000 frames. The per-position running energy of a widened window with finger relocation, the second remedy of the plan for large alignment errors, was not tried, because the earlier estimate alone removed nearly all of those misses.
