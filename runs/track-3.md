# Running-template tracking with the edge window alignment

The edge window rule of interleave alignment (runs/align-2.md, FrontConfig::align_rule = kAlignEdge) bounds the alignment error to 3 samples over the set. This record runs the running-template rule of runs/track-2.md behind it, so that the two remedies for large alignment errors can be compared: the earlier channel estimate of the running rule, which keeps the far half of a split path inside the estimate, and a bound on the error itself.

## Runs

fer gained --align-rule at f8aa1ab, after main was merged into the branch (d47f5b5). The runs used that build on 7 threads, 8,000 frames per point, both receivers, and took 265, 259 and 262 s.

    fer --channels tests/cases/channels --ebn0 11,12,13,14,16,20,30 --frames 8000 --ppm P --ppm-mode fixed --start self --align-rule edge --tracking running --threads 7 --misses     (P = 20, -20, 0)

The seeds follow the point index, and this list starts at 11 dB, so its trials are not those of runs/track-2.md.

## Results

Self-aligned FER of the fixed receiver (float in parentheses):

| Eb/N0 (dB) | 0 ppm | +20 ppm | -20 ppm |
|---|---|---|---|
| 11 | 1.75% (1.66%) | 5.14% (5.04%) | 5.89% (5.96%) |
| 12 | 0.063% (0.063%) | 0.54% (0.53%) | 0.56% (0.60%) |
| 13 | 0 (0) | 0.050% (0.063%) | 0.050% (0.063%) |
| 14 | 0 (0) | 0 (0.013%) | 0.050% (0.038%) |
| 16 | 0 (0) | 0 (0) | 0 (0) |
| 20 | 0 (0) | 0 (0) | 0 (0) |
| 30 | 0.013% (0) | 0.013% (0) | 0.025% (0) |

| 1% point, self-aligned | Edge alignment, fixed | Float | Pair alignment (runs/track-2.md), fixed | Pre-aligned, same trials, fixed |
|---|---|---|---|---|
| 0 ppm | 11.17 dB | 11.16 dB | 11.24 dB | 11.19 dB |
| +20 ppm | 11.72 dB | 11.72 dB | 11.90 dB | 11.61 dB |
| -20 ppm | 11.75 dB | 11.78 dB | 13.00 dB | 11.64 dB |

    alignment error (found - true): trials, fixed self-aligned misses: -3: 3, 0; -2: 40, 0; -1: 379, 5; +1: 411, 9; +2: 39, 0; +3: 3, 1; +5: 1, 0;

(-20 ppm, 12 dB.) With the edge rule the running rule comes within 0.11 dB of its pre-aligned 1% point at every offset, against 1.23 dB at -20 ppm with the pair rule in runs/track-2.md, because errors of 4 and 5 samples, which cost most at -20 ppm on ch48, ch12 and ch33, are gone. The two remedies add up: the earlier estimate alone removes most of the cost of those errors, and the bound removes the rest.

## Misses at 30 dB

Every miss of the fixed receiver at 30 dB in this campaign and in runs/track-2.md is a trial whose estimate left the template shift at 0 or 1 after the earliest detection (n_t = 435), and each is lost pre-aligned as well: ch01 job 2651 here at all three offsets and ch04 job 2154 at -20 ppm, and ch33 job 3533, ch13 job 5313 and ch07 job 6807 in runs/track-2.md. `track_trace --trial` shows the weights of five fingers clamped at 511 within 70 symbols of n_t, because the running template and Af grow to the real signal from an estimate that held little of it, and the deframer then finds a false delimiter in the decisions. The windowed rule keeps the weak estimate as its templates and delivers ch13 job 5313 and ch01 job 2651, but it loses ch33 job 3533 and ch07 job 6807 like the running rule, so this class of start is not new.

Two fixes were tried on those four trials in the working tree after bbfd618 and not kept: raising the template shift by one at a test sample after any template entry saturated, and raising the template and weight shifts together after any template entry or weight saturated. Neither delivered any of the four frames, so the saturation is not the whole cause, and neither was run over the set.

## A test on one half, not kept

The oscillation that model test track_follow shows (runs/track-2.md) comes from a finger following the energy between the two halves of a split path. A test on only the half that held more energy at the end of TRAIN was tried in the working tree after b6498ca. Over the 132 frames of track_follow it gave 4,759 moves with the drift and 2,510 against, 517 of 563 strong fingers more than a sample off their drift line and 226 strong weights halved by a move, against 5,921, 2,840, 492 and 173 with the rule, so it was not kept and not run over the set.

## Not run

The trains of runs/track-2.md were not repeated with the edge rule, and no point between 20 and 30 dB was run here. The edge rule is not the default of the model or the RTL.
