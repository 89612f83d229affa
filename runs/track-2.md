# Running-template tracking: campaign of the fixed rule

The rule of runs/track-1.md was run over the whole channel set with both receivers, self-aligned and pre-aligned, and through trains of maximum frames on all 50 channels. It is the rule of model/README.md (Running-template rule), selected with --tracking running. The windowed rule is still the model's default and the RTL's rule.

## Runs

The campaign started on the build of commit 38c691a. The tools were rebuilt from the working tree that became 586797e while it ran, which adds tests, counters and a variant that is off by default. The -20 ppm points from 10 to 13 dB were run again on 586797e and gave the same missed frames at 13 dB. All runs used 7 threads on 7 cores and 8,000 frames per point, 160 per channel.

    fer --channels tests/cases/channels --ebn0 10,11,12,13,14,16,20,25,30 --frames 8000 --ppm P --ppm-mode fixed --start self --tracking running --threads 7 --misses     (P = 20, -20, 0)
    fer --channels tests/cases/channels --ebn0 9:13:0.5 --frames 8000 --ppm 0 --ppm-mode fixed --tracking running --threads 7
    fer --channels tests/cases/channels --ebn0 9:13.5:0.5 --frames 8000 --ppm 20 --ppm-mode alternate --tracking running --threads 7
    align_link --channels tests/cases/channels --ebn0 22 --ppm P --starts 4 --frames 101 --seed 2 --rules none,true --tracking running --threads 7     (P = 20, -20)

`make -C model trains-running` at 3f7fb3d, after main was merged into the branch, gave the same trains. The same trains at seed 3 (`--seed 3`) were run at 3f7fb3d as well.

The three self-aligned runs took 705, 554 and 332 s, the two pre-aligned runs 351 and 396 s, and the trains 64 and 57 s. The 1% points of the self-aligned runs were interpolated as fer does, with bounds from the 95% Wilson intervals.

## Results

Self-aligned FER (fixed receiver, float receiver in parentheses), each trial aligned on an earlier preamble as after a start:

| Eb/N0 (dB) | 0 ppm | +20 ppm | -20 ppm |
|---|---|---|---|
| 10 | 15.7% (15.5%) | 30.4% (30.5%) | 32.9% (32.8%) |
| 11 | 2.29% (2.15%) | 6.25% (6.18%) | 7.43% (7.44%) |
| 12 | 0.075% (0.075%) | 0.81% (0.91%) | 1.86% (1.93%) |
| 13 | 0 (0) | 0.10% (0.21%) | 1.00% (0.99%) |
| 14 | 0 (0) | 0.09% (0.09%) | 0.36% (0.41%) |
| 16 | 0 (0) | 0.013% (0) | 0.11% (0.09%) |
| 20 | 0 (0) | 0 (0) | 0 (0) |
| 25 | 0 (0) | 0 (0) | 0 (0) |
| 30 | 0.038% (0.025%) | 0.025% (0.025%) | 0.025% (0.025%) |

| 1% point | Fixed | Float | Loss |
|---|---|---|---|
| 0 ppm, self-aligned | 11.24 dB (11.17 to 11.35) | 11.23 dB (11.15 to 11.34) | 0.01 dB |
| +20 ppm, self-aligned | 11.90 dB (11.80 to 12.02) | 11.95 dB (11.84 to 12.11) | -0.05 dB |
| -20 ppm, self-aligned | 13.00 dB (12.68 to 13.25) | 12.98 dB (12.68 to 13.27) | 0.02 dB |
| 0 ppm, pre-aligned | 11.12 dB (11.06 to 11.20) | 11.13 dB (11.06 to 11.21) | -0.00 dB (-0.15 to 0.14) |
| +-20 ppm alternate, pre-aligned | 11.71 dB (11.64 to 11.80) | 11.74 dB (11.66 to 11.84) | -0.03 dB (-0.21 to 0.14) |

The last two rows are the crossing lines of fer. Against the release:

| Figure | Release 1.0 (windowed rule) | Running rule |
|---|---|---|
| Pre-aligned 1% point, 0 ppm | 13.05 dB (runs/fer-3.md) | 11.12 dB |
| Pre-aligned 1% point, +-20 ppm | 14.55 dB (runs/fer-3.md) | 11.71 dB |
| Self-aligned FER at 30 dB, +20 and -20 ppm | 6.0% and 3.7% (runs/fer-4.md) | 0.025% and 0.025% |
| Self-aligned 1% point at +20 and -20 ppm | none, floor | 11.90 and 13.00 dB |
| Fixed-point loss | 0.00 and 0.03 dB | -0.00 to 0.02 dB pre-aligned, -0.05 to 0.02 dB self-aligned |
| Trains of 101 maximum frames, 22 dB, self-aligned | 13 of 19 `make rates-set` trains lose frames (RTL) | 0 of 20,200 frames lost at +20 ppm and 0 of 20,200 at -20 ppm, 4 starts on each of the 50 channels, 26 and 27 of the 200 starts with a wrong B delay |

At seed 3 the trains lost no frame at +20 ppm and one of 20,200 at -20 ppm: frame 57 of start 3 on ch31, where alignment had found the true B delay. The windowed rule loses the same frame on the same train, so it does not come from the tracking rule, and it was not investigated further.

Most of the gain pre-aligned comes from the earlier channel estimate, which helps every tracking rule (runs/track-1.md). The self-aligned figures need the running template as well.

The 30 dB misses are lost pre-aligned as well and at 0 ppm too: ch33 job 3533 (a header error under every rule tried, the windowed one included), ch07 job 6807 (lost under the windowed rule too) and, in the fixed receiver, ch13 job 5313. In the last two the estimate came from a detection that left the template shift at 0 or 1, so the running template, which follows the signal at its real level, saturates on every entry, while the windowed rule keeps the weak estimate as its template and delivered ch13. No point between 20 and 25 dB lost a frame.

## B delay errors

Self-aligned missed frames split by the alignment error, out of the trials with that error:

| Point | \|e\| <= 1 | \|e\| >= 2 | Pre-aligned, all trials |
|---|---|---|---|
| 0 ppm, 11 dB | 12 of 546 | 24 of 532 | 173 |
| +20 ppm, 12 dB | 11 of 576 | 29 of 507 | 31 |
| -20 ppm, 13 dB | 3 of 548 | 72 of 518 | 5 |
| -20 ppm, 14 dB | 0 of 553 | 29 of 504 | 0 |
| -20 ppm, 16 dB | 0 of 548 | 9 of 534 | 0 |

With errors of one sample the rule loses about as much as pre-aligned. The remaining cost is in errors of 4 and 5 samples at -20 ppm, mostly ch48, ch12 and ch33 (47, 9 and 14 of the 80 misses at 13 dB, 60 of them at e = 4 or -4). An alignment bounded to one sample would bring the -20 ppm self-aligned point close to the pre-aligned 11.8 dB. The per-position running energy of a widened window was not tried.

## Model tests

`make -C model test` at 586797e, then at the commit of this record with the two new misses listed: 18 pass and 6 are listed misses (r11, r11_spectral, r11_fraction and drift_steps as before, track_follow and drift_path new). delimiter_template and full_scale pass. The windowed rule stays the default of every existing test, so none changed.

    ch17 error +2: 4 of 4 frames good, moves 212 with and 131 against the drift, 18 of 18 strong fingers more than 1 sample off the drift line (worst 7.06), 4 strong weights halved by a move
    ch33 error +0: 4 of 4 frames good, moves 165 with and 39 against the drift, 7 of 14 strong fingers more than 1 sample off the drift line (worst 8.62), 7 strong weights halved by a move
    ringing phase 0.625, -20 ppm: good, moves 21 with and 6 against, worst strong finger 1.44 samples off the drift line
    doublet phase 0.625, +20 ppm: good, moves 14 with and 5 against, worst strong finger 5.06 samples off the drift line
    ch24 +20 ppm: delimiter at 1126, R of finger 0 at its end 0.96 of R at the end of TRAIN (correlation 0.97), frame good
    ch07, -20 ppm, gain times 8.0 from symbol 1500: frame good, 160653 template entries and 0 weights saturated, largest weight 508

track_follow delivers all 132 frames, but every channel and error has moves against the drift. The printed trace of ch17 with the B delay 2 samples off shows finger 0 moving three samples against the drift and five with it every two samples of drift, that is once per turn of the carrier: the energy moves between the A and B halves of the path, 4 samples apart, the span holds at most three samples of each, and the truncated half's centroid pulls the finger toward the half that holds the energy. The template follows each move, so the frame survives. drift_path delivers all 32 frames of a single path, but a finger on the flank of the order-2 pulse can keep its tap for the whole frame, and on the 0.5 GHz path the strongest finger trails its drift line by up to 1.45 samples. With --pilot-until-delimiter, delimiter_template failed on every frame (R at 0.54 to 0.58 of its TRAIN value, frame lost), and full_scale failed while it ran constant gains of 3, 4 and 5 throughout, which never saturate the template at S + 1.

With --tracking running, link, r2, no_walk, drift_floor and update_lag pass, and drift_steps fails on all four channels (27 to 38 of 40 frames have a finger with more than 7 moves, at most 25 moves).

## Not run or not checked

- Only the model ran. The rule is in neither the specification nor the RTL, and its cost in section 6 of the rule note is an estimate from the arithmetic.
- Vectors of the running rule were not written, because the vector writer (model/tools/vectors.cpp) has no --tracking running yet.
- Clock offsets between 0 and 20 ppm, frames shorter than 1500 bytes and trains at other Eb/N0 than 22 dB were not run. The trains ran in the model only, on 4 starts per channel and sign.
- The self-aligned 1% point at -20 ppm rests on 13 dB lying exactly at 1.00%, so its bounds are wide.
- The alternative remedy for large alignment errors (a running energy per position of a widened window) and a tap test that keeps a finger on one half of a split path were not tried.
