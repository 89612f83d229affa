# Running-template tracking as the RTL implements it, behind the edge window alignment

runs/track-4.md measured the division-free tap test with the channel estimate taken 10 samples earlier (30 entries) and the test 16 symbols before each window end. Neither could stay in the RTL. The 30-sample estimate grows chan_est from about 6,500 to about 16,400 LUT in out-of-context synthesis (rx_back 40,076 LUT against 25,479 for release 1.0), which no longer fits the rake region of the floorplan. A centroid unit shared by the eight fingers takes one finger per cycle and needs about 23 cycles after the test symbol, and its reference centroids come out of the same unit after the end of TRAIN. The rule of the specification therefore takes the test 24 symbols before the window end, skips the test of the first window, and keeps the 20-sample estimate. The far half of a path with a B delay 4 or 5 samples off, which the earlier estimate was meant to catch (Design review, R21), is removed instead by the edge window alignment rule (runs/align-2.md), which left no start more than 3 samples off in 48,000.

## Runs

The model was the merge of the running rule (5ad5aee and later) with the edge window alignment as the front's default, with the test lead of 24, the first window untested and estimate_before = 0 set in running_tracking(), as in the specification. 7 threads on 7 cores, 8,000 frames per point, the seeds of runs/track-4.md.

    align_link --channels tests/cases/channels --ebn0 22 --ppm P --starts 4 --frames 101 --seed 2 --rules none,true --tracking running   (P = 20, -20)
    fer --channels tests/cases/channels --ebn0 11,12,13,14,14.55,16,20,25,30 --frames 8000 --ppm P --ppm-mode fixed --start self --tracking running   (P = 20, -20)
    fer --channels tests/cases/channels --ebn0 10,11,12,13,13.05,14,16,20,25,30 --frames 8000 --ppm 0 --ppm-mode fixed --start self --tracking running
    fer --channels tests/cases/channels --ebn0 9:13.5:0.5 --frames 8000 --ppm 0 --ppm-mode fixed --tracking running
    fer --channels tests/cases/channels --ebn0 9:14.5:0.5 --frames 8000 --ppm 20 --ppm-mode alternate --tracking running

The self-aligned runs took about 6 minutes each, the pre-aligned ones 421 and 465 s, and the trains 105 to 115 s.

## Results

Self-aligned FER of the fixed receiver (float in parentheses):

| Eb/N0 (dB) | 0 ppm | +20 ppm | -20 ppm |
|---|---|---|---|
| 11 | 6.96% (6.75%) | 12.35% (12.05%) | 8.95% (8.68%) |
| 12 | 2.39% (2.35%) | 5.13% (5.01%) | 2.04% (1.94%) |
| 13 | 0.98% (0.93%) | 2.50% (2.49%) | 0.51% (0.46%) |
| 14 | 0.34% (0.33%) | 0.90% (0.91%) | 0.20% (0.18%) |
| 14.55 | | 0.41% (0.43%) | 0.05% (0.04%) |
| 16 | 0 (0) | 0.063% (0.050%) | 0 (0) |
| 20 | 0 (0) | 0.013% (0) | 0 (0) |
| 25 | 0 (0) | 0 (0) | 0 (0) |
| 30 | 0.025% (0.025%) | 0.025% (0.025%) | 0.038% (0.038%) |

| Figure | This rule | runs/track-4.md (30-sample estimate) | Release 1.0 |
|---|---|---|---|
| 1% point, 0 ppm, self-aligned | 12.97 dB | 11.24 dB | 13.05 dB |
| 1% point, +20 ppm, self-aligned | 13.90 dB | 11.97 dB | none (6.0% at 30 dB) |
| 1% point, -20 ppm, self-aligned | 12.52 dB | 13.04 dB | none (3.7% at 30 dB) |
| 1% point, 0 ppm, pre-aligned | 13.08 dB (float 13.05, loss 0.03 dB) | 11.13 dB | 13.05 dB |
| 1% point, +-20 ppm alternate, pre-aligned | 12.97 dB (float 12.90, loss 0.07 dB) | 11.74 dB | 14.55 dB |
| Trains of 101 maximum frames, 22 dB, 4 starts on each of 50 channels | 0 of 20,200 frames lost at +20 ppm and 0 of 20,200 at -20 ppm (22 and 20 starts with a wrong B delay) | 0 and 0 | 13 of 19 `make rates-set` trains lose frames (RTL) |

The self-aligned 1% points were interpolated from the table in log FER. With the true B delay forced (rule `true`) the trains also lost no frame. At seed 3 the same trains lost one frame of 20,200 at -20 ppm, frame 57 of start 3 on ch31 with the true B delay, a header error that the windowed rule of release 1.0 loses on the same train, and it was not investigated.

The 30 dB misses are the starts of runs/track-4.md whose estimate holds almost no signal, lost pre-aligned as well. The pre-aligned 1% point at 0 ppm is 0.03 dB above that of release 1.0, within the 0.1 dB allowed. The 30-sample estimate was worth 1.7 to 1.9 dB at 0 and +20 ppm, mostly on channels whose paths start more than 4 samples before the detected peak (ch41 at 13 dB lost 175 of 400 frames with the 20-sample estimate and none with the 30-sample one in runs/track-2.md), and it was not taken for its cost. At -20 ppm this rule is 0.5 dB better than runs/track-4.md, because that campaign aligned with the pair rule and lost frames to B delays 4 and 5 off.

## Not run

Offsets between 0 and 20 ppm, frames shorter than 1,500 bytes and trains at other Eb/N0 than 22 dB. The model tests track_follow, drift_path and drift_steps fail with this rule as with that of runs/track-4.md, because taps move against the drift on flank fingers and follow the energy between the halves of a split path, and the rx_back cases of the design review rows R19 and R20 fail for the same reason while their frames are delivered (tests/README.md, Running template cases).
