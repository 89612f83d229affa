# Running-template tracking: the division-free tap test

The tap test of runs/track-2.md divided the moment of the span and that of the span one sample on each by its own energy before comparing them, which costs two divisions per finger and window in hardware. From commit 5ad5aee both moments are compared against the energy of the span as it is, |T'| + 2 V < |T| after |T| > 4 V, so the test is shifts, adds and comparisons (model/README.md, Running-template rule). Only the reference centroids C_A and C_B keep one division each per frame, at n_t + 123. This record is the campaign of that rule with the test 16 symbols before the window end and the 30-sample estimate. The rule that the RTL implements differs in both (runs/track-5.md).

## Screening

On the forced-error trains of runs/track-1.md (`align_link --rules none --force-error E --seed 5`, 12,800 frames) the division-free test lost 13 frames against 5 with the divided one, 8 of them with e = -4 at +20 ppm. On 4,000 frames per point of `fer --start self` at 12 and 13 dB, the self-aligned FER was 1.23% and 0.30% at +20 ppm and 1.70% and 0.70% at -20 ppm, against 1.20%, 0.28%, 1.55% and 0.83% with the divided test, within the counting noise. A plain test on |T| > 5 V without the second moment lost 3 frames on the forced trains, but made 34,956 moves with and 31,736 against the drift over the frames of model test track_follow, against 5,921 and 2,840, because it steps back and forth across most sample crossings. A reversal that needs |T| > 12 V stopped that and lost 20 frames on the forced trains, so neither was taken.

## Runs

    make -C model fer-running        (5ad5aee)
    make -C model trains-running     (5ad5aee)

The tools were rebuilt from d69d557, which changes one comment, while the campaign ran. All runs used 7 threads on 7 cores, 8,000 frames per point. The self-aligned runs took 376, 349 and 344 s and the pre-aligned runs 318 and 360 s.

## Results

Self-aligned FER, fixed receiver (float in parentheses):

| Eb/N0 (dB) | 0 ppm | +20 ppm | -20 ppm |
|---|---|---|---|
| 10 | 15.9% (15.5%) | 31.0% (30.8%) | 33.3% (32.8%) |
| 11 | 2.30% (2.16%) | 6.64% (6.39%) | 7.75% (7.53%) |
| 12 | 0.075% (0.075%) | 0.94% (0.99%) | 2.01% (1.94%) |
| 13 | 0 (0) | 0.19% (0.23%) | 1.04% (1.04%) |
| 14 | 0 (0) | 0.15% (0.13%) | 0.38% (0.45%) |
| 16 | 0 (0) | 0 (0) | 0.088% (0.088%) |
| 20 | 0 (0) | 0 (0) | 0 (0) |
| 25 | 0 (0) | 0 (0) | 0 (0) |
| 30 | 0.038% (0.025%) | 0.025% (0.025%) | 0.025% (0.025%) |

| 1% point | Fixed | Float | Divided test, fixed (runs/track-2.md) |
|---|---|---|---|
| 0 ppm, self-aligned | 11.24 dB (11.17 to 11.35) | 11.23 dB | 11.24 dB |
| +20 ppm, self-aligned | 11.97 dB (11.86 to 12.12) | 11.99 dB | 11.90 dB |
| -20 ppm, self-aligned | 13.04 dB (12.76 to 13.29) | 13.04 dB | 13.00 dB |
| 0 ppm, pre-aligned | 11.13 dB (11.07 to 11.21) | 11.13 dB (11.06 to 11.21) | 11.12 dB |
| +-20 ppm alternate, pre-aligned | 11.74 dB (11.66 to 11.84) | 11.76 dB (11.68 to 11.87) | 11.71 dB |

    0 ppm    fixed: 11.13 dB (11.07 to 11.21 dB)
             float: 11.13 dB (11.06 to 11.21 dB)
              loss: 0.01 dB (-0.14 to 0.15 dB)
    20 ppm   fixed: 11.74 dB (11.66 to 11.84 dB)
             float: 11.76 dB (11.68 to 11.87 dB)
              loss: -0.02 dB (-0.21 to 0.16 dB)

The trains of 101 maximum frames at 22 dB lost no frame: 200 starts at +20 ppm (174 on the true B delay) and 200 at -20 ppm (173), 20,200 frames each, as with the true B delay on the same trains. Each command took 57 s.

The alignment errors of 4 and 5 samples still carry most of the self-aligned loss at -20 ppm: at 13 dB they account for 62 of the 83 missed frames, against 3 for errors of one sample. The 30 dB misses are the same kind of start as in runs/track-3.md.

## Not run

The edge window alignment was not run with this rule (runs/track-3.md used the divided test), nor were model trains at seeds other than 2. Everything else not run in runs/track-2.md is not run here either.
