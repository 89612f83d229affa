# Running-template tracking: causes of the remaining losses and of the r2 end stop

The running rule of the specification meets the error-rate targets in the model (runs/track-5.md, runs/fer-5.md), but four weaknesses had a figure and no shown cause: one frame of a ch31 train at seed 3, the 2 to 4 frames of 8,000 lost at 30 dB pre-aligned as well, the end stop of model test r2 with `--tracking running`, and the 2,519 of 12,800 frames lost on the forced-error trains of runs/track-1.md. Each was traced symbol by symbol in the fixed-point model. The first two have one cause in the front and the receiver states, not in the tap test. A fix was tried as an option for each cause, and one of them, a check of the first code period of TRAIN, delivers every traced frame and loses no other frame in the runs below.

The model path of every case below is the receiver's, so the RTL, which matches the model bit for bit, has every one of these weaknesses. The options are neither in the specification nor in the RTL.

## Tools and options

| Commit | Change |
|---|---|
| 98e2da6 | `align_link --trace START FRAME` prints every symbol of one train frame, with each detection, its correlator column and code periods, each estimate and the sent chip of each decision. `track_trace --events` prints the detections, estimates and state changes of one frame |
| 7cccc52 | `model_test --stops` prints the moves and tap tests of every finger that reaches 0 or 54 in r2 |
| 7160bcb | Tracking::train_check, `--train-check N`: a detection is dropped, and search restarts as after a frame end, when more than N decisions of the first code period of TRAIN differ from the known chips |
| a77e029 | Tracking::weak_half, `--weak-half S`: a half with less than 2^-S of the span energy at n_t + 123 takes the centroid of the whole span as its reference |
| f1b5715 | align_link passes `--train-check` to the windowed rule |
| e9ad485 | `model_test --blocks N` sets the block count of false_detection |

With both options at their defaults the model is unchanged. The fer-self points of the fixed receiver give the counts of runs/fer-5.md to the frame, and `make -C model test` (18 s) fails only r11, r11_spectral, r11_fraction, drift_steps, track_follow and drift_path, the listed misses, and passes the other model tests and the four vector cases.

## Early detections

    align_link --channels ../tests/cases/channels --ebn0 22 --ppm -20 --starts 4 --frames 101 --seed 3
               --rules none,true --tracking running --only ch31 --trace 3 57
    fer --channels ../tests/cases/channels --ebn0 30,30 --frames 8000 --ppm 20 --ppm-mode fixed
        --tracking running --receivers fixed --misses
    track_trace --channel C --ebn0 30 --ppm 20 --seed 1 --trial 1 JOB --events   (ch45 3845, ch14 5214, ch02 7202)

The second fer point is the +20 ppm, 30 dB point of runs/fer-5.md and loses the same three frames (ch02, ch14 and ch45). The lost frame of ch31 starts its preamble at symbol 756974 (the code phase of the later detection fixes it to the symbol). Its attempts:

    756937 detection q 30 p 4 peak 131 sum 486 block end 756929
    estimate n_s 756959 n_t 757238 q 30 p 4 delta 0 S 1 Sw 1 active 8
    h -104 -53 -59 -8 -1 20 73 29 92 81 60 -104 -28 36 256 90 -248 -74 277 171
    757595 detection q 15 p 16 peak 2579 sum 4988 block end 757587
    estimate n_s 757595 n_t 757874 q 15 p 16 delta -1 S 5 Sw 6 active 8
    757874 TRAIN z 1213262 ... af 152029 145688 128435 79798 60540 11019
    757966 TRAIN z -168548 ... af 86060 82608 73259 45794 34477 5922
    757997 TRAIN z 16025   ... af -10787 -9445 -9373 -4837 -4529 -921

The block that detects ends 45 symbols before the preamble and starts 31 symbols after the last chip of the frame before, so the code periods of its peak (symbols 756803 to 756926) hold noise only. Its peak passes the rule with 124 x 131 = 16,244 against 32 x 486 = 15,552. The estimate then runs over the first 233 symbols of the preamble with the wrong code phase and holds almost no signal (largest |h| 277, against 4,824 for the later detection). TRAIN disagrees with the known chips, and in HEADER the decision-directed template and weights lock onto the preamble with the inverted sign, until the inverted pilot code passes for the start delimiter at symbol 757408 and the frame ends with a header error at 757432. Search restarts 32 symbols later and detects at 757595, 621 symbols into the preamble, which puts TRAIN at 757874 to 757997. The start delimiter occupies 757966 to 757996, so TRAIN feeds the pilot chip against 31 inverted chips, Af of every finger falls through zero and R follows it. The delimiter is never found and the attempt ends at the time-out, n_t + 1,363. The windowed rule of release 1.0 (`--tracking window`) makes the same two detections and estimates and loses the frame the same way.

The three 30 dB frames start the same way. Their first search block holds only the first 3 to 13 chips of the preamble, so no code period fits and the peak is a partial cross-correlation of the code with a wrong code phase, which at 30 dB clears the detection ratio by a little:

| Trial | First chip | First detection | 124 max / (F sum) | Largest \|h\| of the first estimate, of the retry | Outcome |
|---|---|---|---|---|---|
| ch45, job 3845 | 110.5 | q 29, peak 138, sum 531 | 1.007 | 163, 5,709 | header error at 632, retry TRAIN 1074 to 1197 over the delimiter, time-out |
| ch14, job 5214 | 120.9 | q 30, peak 82, sum 310 | 1.025 | 219, 6,599 | header error at 642, retry TRAIN 1084 to 1207 over the delimiter, time-out |
| ch02, job 7202 | 111.8 | q 30, peak 147, sum 553 | 1.030 | 233, none | three weights clamp at -512 and the templates saturate, delimiter not found, time-out at 1798 |

runs/track-4.md ascribed these losses to starts whose estimate follows the earliest detection with a template shift of 0 or 1. The traces confirm the shift of 0 and show that the code phase of that estimate is wrong. ch02 loses its frame as inferred there, with its weights clamped. ch45 and ch14 lose it because the first attempt uses up so much of the preamble that the retry's TRAIN runs into the delimiter.

The model's own correlator made no detection in 400,000 blocks of noise at 22 dB (`model_test --ebn0 22 --blocks 400000 false_detection`, 313 s). A detection on noise, as in the ch31 train, therefore comes in fewer than about 1 in 130,000 blocks (95% bound), and a train gives one block of noise per 2 us gap. At 30 dB the partial first block depends on the lead of the fer trials (0 to 123 silent symbols), so the rate of 2 to 4 in 8,000 is a property of the test as much as of the link.

### Train check

A detection with the right code phase decides its TRAIN symbols as the known chips, apart from noise, while one with a wrong code phase gets about half of them wrong. With `--train-check 8`, an attempt whose first 31 TRAIN decisions differ from the known chips in more than 8 places is dropped at n_t + 30, and search restarts 32 symbols later, which for ch45 is 168 symbols sooner than after the header error. Every traced frame is then delivered:

    465 state SEARCH            (ch45, dropped)
    627 detection q 18 p 7 peak 2448 sum 4750 block end 619
    frame good, 1500 bytes, end symbol 13191

| Case | Without | `--train-check 8` |
|---|---|---|
| ch31 trains, seed 3, -20 ppm, 4 starts of 101 frames, running rule | 1 lost (start 3, frame 57) | 0 |
| The same, windowed rule | 1 lost | 0 |
| fer, +20 ppm, 30 dB, 8,000 frames pre-aligned | 3 (ch02, ch14, ch45) | 0 |

Screen, `fer --channels ../tests/cases/channels --ebn0 12,13,30 --frames 2000 --ppm P --ppm-mode fixed --start self --tracking running --receivers fixed`, missed frames pre-aligned / self-aligned:

| Option | +20 ppm, 12 dB | 13 dB | 30 dB | -20 ppm, 12 dB | 13 dB | 30 dB |
|---|---|---|---|---|---|---|
| rule of the specification | 89 / 93 | 48 / 51 | 1 / 1 | 34 / 41 | 4 / 9 | 0 / 0 |
| `--train-check 8` | 89 / 93 | 48 / 51 | 0 / 0 | 34 / 41 | 4 / 9 | 0 / 0 |
| `--factor 36` | 89 / 95 | 48 / 51 | 0 / 0 | 35 / 40 | 3 / 7 | 0 / 0 |
| `--factor 40` | 90 / 96 | 51 / 54 | 0 / 0 | 34 / 39 | 3 / 7 | 0 / 0 |

The check changes no count at 12 and 13 dB and removes the 30 dB miss. A higher detection factor also removes it, but changes the 12 and 13 dB counts both ways, and the ratio of the ch31 detection (1.045 of the threshold) would need a factor of 34 or more. Because the check cleared every screen, the points of `make -C model fer-self` and the trains of `make -C model trains-running` were run with it and without it (fixed receiver only, 2 threads, on the build of f1b5715, 166 to 179 s per fer command). Without it every count is that of runs/fer-5.md:

| Point | Rule of the specification, pre-aligned / self-aligned | `--train-check 8` |
|---|---|---|
| 0 ppm, 13.05 dB | 82 / 85 | 82 / 85 |
| 0 ppm, 30 dB | 3 / 3 | 0 / 0 |
| +20 ppm, 14.55 dB | 17 / 25 | 17 / 25 |
| +20 ppm, 30 dB | 3 / 4 | 0 / 1 |
| -20 ppm, 14.55 dB | 1 / 4 | 1 / 4 |
| -20 ppm, 30 dB | 2 / 2 | 0 / 0 |

Trains of 101 maximum frames at 22 dB, 4 starts on each of the 50 channels (`align_link --channels ../tests/cases/channels --ebn0 22 --ppm P --starts 4 --frames 101 --seed S --rules none,true --tracking running`, 204 to 372 s each on 2 threads), frames lost of 20,200 with the first B delay and with the true one:

| Seed, offset | Starts on the true B delay | Rule of the specification | `--train-check 8` |
|---|---|---|---|
| 2, +20 ppm | 180 | 0, 0 | 0, 0 |
| 2, -20 ppm | 178 | 0, 0 | 0, 0 |
| 3, +20 ppm | 181 | 0, 0 | 0, 0 |
| 3, -20 ppm | 179 | 1, 1 (ch31) | 0, 0 |

The frame left at +20 ppm and 30 dB is the ch36 start whose alignment is 3 samples off (alignment error -3, 2 trials, 1 miss), the class of the forced-error trains below.

In the RTL the check needs a 5-bit count of the TRAIN decisions against the known chip in rx_back and a compare at n_t + 30 that ends the frame as the time-out does. It has not been written or synthesised.

## The end stop of r2

    model_test --channels ../tests/cases/channels --tracking running --stops r2

One run reaches an end stop: ch41 at +20 ppm from start 1.37 (p 15, delta -1, windows 3 1 5 7 9 11 16 14, taps at n_t 13 11 15 17 19 21 26 24). Finger 1, the second strongest (A0 4,761), starts at tap 11 and makes 11 moves, every one earlier, while the drift over the frame is 5.2 samples. Its tests:

    163 test tap 11 w 41 af 42683 offset -0.04 energy 14417 even 581 floor 1597
    1699 test tap 11 w 40 af 41668 offset -0.31 energy 12929 even 8676 floor 1597
    2275 test tap  9 w 21 af 22252 offset -0.53 energy 13685 even 13595 floor 1597
    12291 test tap 0 w 64 af 67009 offset -1.01 energy 18154 even 13837 floor 1597

At the end of TRAIN the even bus positions (half A) hold 581 of the span energy of 14,417, 4%, so C_A is the centroid of little more than noise. ch41's pulse rings at 0.63 GHz, and as the path drifts by half a sample its energy moves into the A samples, whose moment is then taken against that C_A. The span reads an offset of -0.3 to -1.0 sample with little drift behind it, and the finger steps earlier, ends at tap 0 about six samples ahead of its drift line, and its frame is good. Which energy its span holds at the end was not resolved. This is the bias (C_A - C_B)(E_A - E_B)/E of the half centroids that runs/track-6.md found on the drift_path cases, here with the true B delay.

`--weak-half 3` gives a half below an eighth of the span energy at n_t + 123 the centroid of the whole span. r2 then passes with the running rule, as it does with `--weak-half 1` and 2 and with `--tap-test single`:

| r2, ch41 | Taps +20 ppm | Taps -20 ppm | End stops |
|---|---|---|---|
| running rule | 0..44 | 4..47 | 1 |
| `--weak-half 3` | 5..46 | 4..47 | 0 |
| `--tap-test single` | 5..47 | 5..47 | 0 |
| `--tracking follow` | 3..43 | 7..44 | 0 |
| `--test-margin 2` | 0..51 | 6..54 | 7 |

Screen as above:

| Option | +20 ppm, 12 dB | 13 dB | 30 dB | -20 ppm, 12 dB | 13 dB | 30 dB |
|---|---|---|---|---|---|---|
| rule of the specification | 89 / 93 | 48 / 51 | 1 / 1 | 34 / 41 | 4 / 9 | 0 / 0 |
| `--weak-half 3` | 91 / 92 | 49 / 51 | 1 / 1 | 41 / 43 | 11 / 14 | 0 / 0 |
| `--tap-test single` | 89 / 104 | 47 / 48 | 1 / 1 | 34 / 39 | 9 / 11 | 0 / 0 |

Both variants lose more frames at -20 ppm and 13 dB pre-aligned (11 and 9 against 4 of 2,000 on the same trials), the weak half also at -20 ppm and 12 dB (41 against 34), and the single centroid at +20 ppm and 12 dB self-aligned (104 against 93). At -20 ppm the missed frames were then compared one by one (`fer ... --ebn0 12,13 --ppm -20 ... --misses`, the same 2,000 trials per point):

| -20 ppm, frames lost by one receiver only | 12 dB pre-aligned | 13 dB pre-aligned | 12 dB self-aligned | 13 dB self-aligned |
|---|---|---|---|---|
| rule of the specification only / `--weak-half 3` only | 1 / 8 | 0 / 7 | 3 / 5 | 2 / 7 |
| rule of the specification only / `--tap-test single` only | 9 / 9 | 0 / 5 | 14 / 12 | 4 / 6 |

20 of the 27 frames that only the weak half loses are on ch41, and 18 of the 32 that only the single centroid loses. On one of them (ch41, 13 dB, job 341 of the second point, `track_trace --channel ch41 --ebn0 13 --ppm -20 --seed 1 --trial 1 341`) finger 1 ends 8.27 samples off its drift line with the rule of the specification and the frame is good, while with `--weak-half 3` it stays within 0.75 samples of its line and the frame fails its frame check. On ch41 the walk away from the drift line that puts a finger on the end stop in r2 also delivers frames, which is the conflict between R19 and frame delivery that runs/track-6.md found with the genie. Neither variant was run at 8,000 frames. The forced-error trains lose 2,283 frames with `--weak-half 3` against 2,519, and runs/track-6.md gives 2,366 for the single centroid.

## The forced-error trains

    align_link --channels ../tests/cases/channels --ebn0 22 --ppm P --starts 4 --frames 40 --seed 5 --rules none
               --force-error E --tracking running --only ch08,ch12,ch17,ch21,ch30,ch33,ch36,ch48 [--trace START FRAME]

| P | E = 3 | 4 | -4 | 5 | -5 |
|---|---|---|---|---|---|
| +20 ppm | 188 | 315 | 340 | 360 | 389 |
| -20 ppm | 10 | 145 | 186 | 273 | 313 |

The total is 2,519, as in runs/track-6.md. Errors of 4 and 5 are the far half of R21, which the edge window alignment no longer leaves. The error of 3 that it still leaves in 1 to 3 of 8,000 starts loses 198 frames, 82 of them on ch21 and 38 on ch08 at +20 ppm, in every second or third frame of a train (start 3 of ch21 loses frames 2, 5, 8, 11, 14, 16, 17 and so on). The drift moves each frame start by 5.3 samples against the one before, which probably sets which frames fade. Start 3, frame 2 of ch21 at +20 ppm:

    estimate n_s 26760 n_t 27039 q 5 p 0 delta 0 S 5 Sw 6 active 8
    h -1808 176 6094 263 -7821 -362 5857 -36 -65 23 -771 25 -19 -1 -33 -47 60 3 -30 -4

| Symbols after n_t | 0 | 400 | 800 | 1200 | 1600 | 2000 | 4000 | 8000 |
|---|---|---|---|---|---|---|---|---|
| Af of finger 0 | 192,745 | 78,476 | 55,026 | 30,033 | 9,777 | 36 | -5,056 | -235 |

The first 1,500 symbols after n_t have no decision error, the next 500 have 88, and every later 500 have 223 to 261.

The estimate holds the path on the even bus positions only. With the B delay 3 samples off, the B half of the path lies 6 samples earlier, before the estimate window, so every finger sits on the A half. The A samples alone are a 1 GS/s view of a path whose energy lies near 0.5 GHz, and as the drift moves the path by half a sample they fall near the zero crossings of the carrier. Every finger fades at once, the combiner falls to the noise 1,754 symbols after n_t (0.76 samples of drift from the centre of the estimate), and the decisions turn random. R and Af then decay to zero, because the mean of d x is zero for random d, and the template never regrows when the A half returns, so the rest of the frame is lost. The tap test does not move a finger 6 samples to the B half. With the true B delay the B samples fill the gaps of the A samples and the energy of the span does not fade.

The fix that follows is a finger set that covers the B half, which an estimate window starting earlier gives (the 30-sample estimate of runs/track-4.md, not taken for its cost, README known issue 30):

| Option | +20 ppm, E = 3 | 4 | -4 | 5 | -5 | -20 ppm, E = 3 | 4 | -4 | 5 | -5 | Total |
|---|---|---|---|---|---|---|---|---|---|---|---|
| rule of the specification | 188 | 315 | 340 | 360 | 389 | 10 | 145 | 186 | 273 | 313 | 2,519 |
| `--estimate-before 4` | 32 | 57 | 46 | 185 | 191 | 5 | 1 | 0 | 12 | 8 | 537 |
| `--estimate-before 6` | 5 | 8 | 5 | 83 | 93 | 8 | 1 | 0 | 3 | 3 | 209 |
| `--estimate-before 10`, E = 3 only | 0 | | | | | 8 | | | | | |
| `--weak-half 3` | 127 | 286 | 305 | 339 | 369 | 6 | 125 | 134 | 276 | 316 | 2,283 |
| `--train-check 8` | 188 | 315 | 340 | 360 | 389 | 10 | 145 | 186 | 273 | 313 | 2,519 |

Six samples more of estimate remove all but 13 of the 198 frames at E = 3. On the screen they also remove most of the losses at 12 and 13 dB, as the 10-sample estimate did in runs/track-5.md, which ascribes that gain to channels whose paths start more than 4 samples before the detected peak:

| Option | +20 ppm, 12 dB | 13 dB | 30 dB | -20 ppm, 12 dB | 13 dB | 30 dB |
|---|---|---|---|---|---|---|
| rule of the specification | 89 / 93 | 48 / 51 | 1 / 1 | 34 / 41 | 4 / 9 | 0 / 0 |
| `--estimate-before 6` | 10 / 12 | 0 / 0 | 1 / 1 | 9 / 9 | 1 / 5 | 0 / 0 |

The wider estimate would add 6 entries to the estimate and 6 window energies to the path selection of chan_est, which was not synthesised. The 10-sample estimate cost about 8,400 LUT out of context (runs/track-5.md).

## Not run

The float receiver did not run in any screen or campaign above, so no fixed-point loss is given for the options. The full pre-aligned curves of `make fer`, the self-aligned curves of `make -C model fer-running`, offsets other than 0 and +-20 ppm, and trains at other Eb/N0 than 22 dB were not run with any option. The weak-half variant and the single centroid were not run at 8,000 frames, nor on model tests track_follow and drift_path beyond one look at ch17, and the estimate window was not screened at 4 or 10 samples. No RTL was changed or synthesised for any option. The rate of early detections was measured only as the 400,000 noise blocks above, not as a function of the lead of a trial.
