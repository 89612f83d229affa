# Alignment error over the channel set and a bound from the profile envelopes

Interleave alignment sets the B delay from the pair rule on one alignment table after every start (Receiver specification, Interleave alignment). On ten channels of the set it often picks a lag off the true A to B offset. A rake whose tracking does not depend on the B delay tolerates a constant error of a few samples, but with an error of 4 or 5 samples the A and B halves of a path lie 8 to 10 bus samples apart, the far half can fall outside the 20-sample estimate window, and no finger is placed on it. This record gives the distribution of alignment errors over the whole set and compares rules on the envelopes of the two profiles, which do not turn with the carrier, as a bound on that error.

## Method

The tool align_errors (`make -C model align-errors`) repeats the alignment of every trial of `fer --start self` with the same seeds: an 8-byte frame through the channel and ADC pair with its own noise and fractional start, a preamble that starts 0 to 187 symbols after the start, an A to B offset drawn from -31 to 31, ADC gains within 3% and offsets within 3 LSB, and the automatic offset trim still at zero. The fixed-point front aligns on the table of the second detection, and every rule of the tool is applied to that same table. Each point has 8,000 starts, 160 per channel, and the seeds follow the point index of the Eb/N0 list as in fer, so the +20 and -20 ppm points are exactly the alignment starts of the fourth frame error rate campaign. The error is the lag found minus the true offset, in B samples (1 ns).

    make -C model BUILD=../build/model FER_THREADS=3 align-errors                     (c5594ad and 8caaa34)
    align_errors --channels tests/cases/channels --ebn0 8,10,12,13.05 --ppm 0 --threads 3       (8caaa34)
    align_errors --channels tests/cases/channels --ebn0 14.55,30 --ppm 20 --frames-run --threads 3   (8caaa34)
    align_errors --channels tests/cases/channels --ebn0 14.55,30 --ppm -20 --frames-run --threads 3  (8caaa34)
    make -C model BUILD=../build/model FER_THREADS=3 align-check                      (8caaa34)

All ran on cores 7 to 9 of a shared machine. The histogram target takes 30 s, the low Eb/N0 run 18 s, each frame run 90 s and the check 8 s.

The tool reproduces the alignment results of that campaign. At +20 ppm and 14.55 dB it counts 553 starts one sample off, 188 two off, 251 four off and 53 five off, the figures of its table of trials by alignment error.

## Release rule

Alignment errors of the pair rule at c5594ad, starts out of 8,000 per point:

| Point | -5 | -4 | -3 | -2 | -1 | 0 | +1 | +2 | +3 | +4 | +5 | beyond | none |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 14.55 dB, 0 ppm | 36 | 133 | 2 | 95 | 254 | 6,945 | 292 | 93 | 7 | 119 | 24 | 0 | 0 |
| 30 dB, 0 ppm | 20 | 124 | 4 | 120 | 252 | 6,944 | 267 | 117 | 3 | 132 | 17 | 0 | 0 |
| 14.55 dB, +20 ppm | 30 | 137 | 8 | 94 | 256 | 6,941 | 297 | 94 | 5 | 114 | 23 | 1 | 0 |
| 30 dB, +20 ppm | 24 | 125 | 1 | 117 | 238 | 6,947 | 275 | 117 | 2 | 130 | 24 | 0 | 0 |
| 14.55 dB, -20 ppm | 27 | 122 | 4 | 110 | 263 | 6,919 | 294 | 112 | 3 | 121 | 25 | 0 | 0 |
| 30 dB, -20 ppm | 25 | 127 | 4 | 122 | 261 | 6,934 | 264 | 121 | 0 | 129 | 13 | 0 | 0 |

Summed over the six points, 960 starts per channel, on every channel with an error:

| Channel | -5 | -4 | -3 | -2 | -1 | 0 | +1 | +2 | +3 | +4 | +5 | beyond |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| ch08 | 0 | 0 | 0 | 0 | 312 | 390 | 258 | 0 | 0 | 0 | 0 | 0 |
| ch10 | 0 | 0 | 0 | 0 | 0 | 954 | 6 | 0 | 0 | 0 | 0 | 0 |
| ch11 | 0 | 0 | 0 | 1 | 0 | 959 | 0 | 0 | 0 | 0 | 0 | 0 |
| ch12 | 0 | 0 | 0 | 214 | 0 | 503 | 0 | 243 | 0 | 0 | 0 | 0 |
| ch17 | 0 | 0 | 0 | 0 | 442 | 0 | 518 | 0 | 0 | 0 | 0 | 0 |
| ch21 | 0 | 0 | 20 | 261 | 119 | 166 | 145 | 228 | 20 | 0 | 0 | 1 |
| ch29 | 0 | 0 | 0 | 0 | 163 | 608 | 189 | 0 | 0 | 0 | 0 | 0 |
| ch30 | 0 | 377 | 0 | 0 | 0 | 253 | 1 | 0 | 0 | 329 | 0 | 0 |
| ch33 | 2 | 160 | 0 | 0 | 285 | 0 | 348 | 0 | 0 | 165 | 0 | 0 |
| ch36 | 160 | 1 | 2 | 182 | 149 | 0 | 154 | 183 | 0 | 3 | 126 | 0 |
| ch48 | 0 | 230 | 1 | 0 | 54 | 357 | 70 | 0 | 0 | 248 | 0 | 0 |
| all | 162 | 768 | 23 | 658 | 1,524 | 41,630 | 1,689 | 654 | 20 | 745 | 126 | 1 |

The other 39 channels find the true offset in all 960 starts. The clock offset hardly matters here, because the alignment block lasts 124 symbols. Errors of 4 and 5 samples, the case that the tracking change cannot absorb, come from ch30, ch33, ch36 and ch48 and make up 1,802 of the 48,000 starts (3.8%). ch08, ch17 and ch29 are never more than one sample off.

## Edge window rule

The profile envelopes do not turn with the carrier, but no envelope read on its own marks the true offset to within a sample, because each ADC alone sees a pulse of about 1 ns through a 1 ns grid and the A and B magnitudes of a path differ with the carrier phase. The leading edge of the response is the part that both ADCs see at the same time, so the rule takes the distance between the leading edges as a coarse lag and lets the pair rule choose among the four lags around it. In integers, for each of the profiles PA and PB:

1. m[t] = max(|P[t]| - F, 0), where F is the sum of |P[t]| over all 310 entries shifted right by 8.
2. k is the first t (lowest on a tie) with the largest |P[t]|.
3. Over the 30 entries m[(k - 10 + i) mod 310], i = 0..29, with total T, the edge is E = k - 10 + i for the first i whose running sum C(i) satisfies 5 C(i) >= T (i = 29 if none).

The distance D is EB - EA taken modulo 310 into -155..154 and clamped to -30..29. The lag is the d in D - 1 .. D + 2 with the largest S(d - 1) + S(d), the lowest d on a tie, and D_B = 32 - d as before. The floor F keeps the noise of the 30 entries from pulling the edge forward. Without it (commit 49815da) the rule lost 5 starts against the release rule at 14.55 dB, one of them on ch31, and in the study scripts 42 on the 40 other channels between 8 and 12 dB, against 11 with it. In the model it is FrontConfig::align_rule = kAlignEdge (alignment_lag_edge in front.cpp). The release rule stays the default.

Alignment errors of the edge window rule at 8caaa34, on the same tables as above:

| Point | -5 | -4 | -3 | -2 | -1 | 0 | +1 | +2 | +3 | +4 | +5 | beyond | none |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| 14.55 dB, 0 ppm | 0 | 0 | 0 | 36 | 354 | 7,146 | 417 | 46 | 1 | 0 | 0 | 0 | 0 |
| 30 dB, 0 ppm | 0 | 0 | 2 | 36 | 372 | 7,152 | 412 | 26 | 0 | 0 | 0 | 0 | 0 |
| 14.55 dB, +20 ppm | 0 | 0 | 3 | 32 | 362 | 7,137 | 420 | 46 | 0 | 0 | 0 | 0 | 0 |
| 30 dB, +20 ppm | 0 | 0 | 2 | 37 | 360 | 7,145 | 415 | 41 | 0 | 0 | 0 | 0 | 0 |
| 14.55 dB, -20 ppm | 0 | 0 | 0 | 36 | 380 | 7,129 | 406 | 48 | 1 | 0 | 0 | 0 | 0 |
| 30 dB, -20 ppm | 0 | 0 | 0 | 32 | 379 | 7,147 | 407 | 35 | 0 | 0 | 0 | 0 | 0 |

Summed over the six points, on every channel with an error:

| Channel | -3 | -2 | -1 | 0 | +1 | +2 | +3 |
|---|---|---|---|---|---|---|---|
| ch08 | 0 | 0 | 312 | 390 | 258 | 0 | 0 |
| ch10 | 0 | 0 | 0 | 954 | 6 | 0 | 0 |
| ch12 | 1 | 11 | 34 | 870 | 27 | 15 | 2 |
| ch17 | 0 | 0 | 442 | 0 | 518 | 0 | 0 |
| ch21 | 1 | 6 | 336 | 196 | 407 | 14 | 0 |
| ch29 | 0 | 0 | 163 | 608 | 189 | 0 | 0 |
| ch30 | 0 | 0 | 1 | 956 | 3 | 0 | 0 |
| ch33 | 0 | 3 | 433 | 7 | 511 | 6 | 0 |
| ch36 | 4 | 189 | 262 | 1 | 297 | 207 | 0 |
| ch48 | 1 | 0 | 224 | 474 | 261 | 0 | 0 |
| all | 7 | 209 | 2,207 | 42,856 | 2,477 | 242 | 2 |

Against the release rule, start by start, summed over the six points (lost: the release rule found the true offset and the rule did not; gained: the reverse):

| Rule | Wrong | More than 1 off | More than 3 off | Lost | Gained |
|---|---|---|---|---|---|
| Pair rule (release) | 6,370 | 3,157 | 1,802 | 0 | 0 |
| Edge window | 5,144 | 460 | 0 | 0 | 1,226 |
| Magnitude scores, pair kernel | 28,031 | 3,871 | 115 | 25,240 | 3,579 |
| Magnitude scores, kernel 1 2 3 4 4 3 2 1 | 21,047 | 2,443 | 119 | 17,941 | 3,264 |
| The same, pair rule within 1 of it | 6,677 | 1,413 | 209 | 1,141 | 834 |
| The same, pair rule within 2 of it | 6,001 | 2,225 | 880 | 0 | 369 |
| Squared magnitudes, kernel 1 2 3 4 4 3 2 1, pair rule within 2 | 6,065 | 2,563 | 1,242 | 8 | 313 |

The edge window rule removes every error of 4 samples or more and loses no start on any channel. ch30 goes from 253 to 956 true offsets, ch12 from 503 to 870 and ch48 from 357 to 474, and ch11 loses its one miss. ch08, ch17 and ch29 keep exactly the choices of the release rule, because the release rule was never more than one sample off there.

It does not bound the error to one sample on every channel. ch36 is 2 samples off in 396 of its 960 starts and 3 off in 4, and ch12 (26 and 3), ch21 (20 and 1), ch33 (9) and ch48 (1 at 3) keep a few. On ch36 the window holds the true offset in 959 of 960 starts, but the pair score of the true lag is near zero there, so the choice falls on a lag 1 or 2 away, and the window always holds one lag 2 away on one side. A window of three lags would need the edge distance to half a sample. With whole-sample edges it loses about 3,000 starts on the 40 other channels, and an interpolated edge still lost about 200, because on ch13, ch26, ch31 and ch45 the edge distance moves by up to 1.7 samples with the fractional position of the pulse. Neither a weight toward the centre of the window nor the magnitude scores as a tie-break between close pair scores changed this without losing starts elsewhere. These variants were run with study scripts outside the repository, on the tables of the same starts written by an uncommitted build of the tool.

The magnitude and squared scores, which cross-correlate |PA| with |PB| or their squares, fail on channels that align today (ch13, ch15, ch23, ch26, ch31 among them). On those channels the magnitude profiles of A and B differ in shape, and the cross-correlation peaks 1 to 3 lags away from the true offset. The analytic envelope of S, a fourth-power phase rule and scores learned from the tables were also tried outside the repository, and none kept the 40 channels exact.

## Lower Eb/N0

Without clock offset, 8,000 starts a point:

| Eb/N0 | Release, more than 3 off | Edge window, more than 1 off | Edge window, more than 3 off | Lost | Gained | Lost on |
|---|---|---|---|---|---|---|
| 8 dB | 302 | 147 | 20 | 19 | 212 | ch21 7, ch45 6, ch29 2, ch31 2, ch08 1, ch27 1 |
| 10 dB | 293 | 94 | 6 | 6 | 206 | ch21 3, ch45 2, ch29 1 |
| 12 dB | 288 | 86 | 2 | 3 | 185 | ch21 3 |
| 13.05 dB | 281 | 89 | 0 | 1 | 197 | ch21 1 |

Below the 1% FER points the leading edges become noisy, and at 10 dB and below the rule loses a few starts on channels that the release rule aligns every time (ch45, ch31, ch27).

## Frames with the release receiver

The frame run repeats `fer --start self` with the fixed-point receiver alone and the edge window rule. Its pre-aligned misses (115, 72, 2 and 2) equal those of the fourth frame error rate campaign, so the columns below compare the two rules on the same frames. Missed frames out of 160 per channel, release rule (that campaign) / edge window rule:

| Channel | 14.55 dB, +20 ppm | 14.55 dB, -20 ppm | 30 dB, +20 ppm | 30 dB, -20 ppm |
|---|---|---|---|---|
| ch08 | 106 / 106 | 99 / 99 | 86 / 86 | 67 / 67 |
| ch10 | 3 / 3 | 1 / 1 | 0 / 0 | 0 / 0 |
| ch12 | 40 / 18 | 44 / 21 | 3 / 5 | 12 / 2 |
| ch17 | 160 / 160 | 160 / 160 | 121 / 121 | 83 / 83 |
| ch21 | 104 / 111 | 101 / 124 | 36 / 122 | 24 / 75 |
| ch29 | 57 / 57 | 58 / 58 | 62 / 62 | 17 / 17 |
| ch30 | 120 / 0 | 114 / 3 | 3 / 0 | 0 / 0 |
| ch33 | 155 / 159 | 156 / 157 | 116 / 145 | 45 / 34 |
| ch36 | 130 / 133 | 109 / 123 | 44 / 28 | 43 / 59 |
| ch48 | 89 / 81 | 91 / 77 | 5 / 12 | 2 / 8 |
| other 40 | 106 / 106 | 71 / 70 | 2 / 2 | 2 / 2 |
| all (of 8,000) | 1,070 / 934 | 1,004 / 893 | 478 / 583 | 295 / 347 |

With the tracking of the release a start one sample off loses most frames even at 30 dB, while starts 2 or 4 off lose few, because a whole-period shift of a 0.5 GHz component looks like the true delay to a finger. The edge window rule turns most of the 2 and 4 sample errors of ch21, ch33 and ch48 into errors of one sample, so at 30 dB it loses more frames than the release rule (583 against 478 at +20 ppm). It is therefore no gain for the release receiver, and the default stays the release rule. Its value lies with tracking that tolerates a constant B delay error, where errors of 4 and 5 samples are the case that remains.

## Checks

`make -C model align-check` runs `align_errors --check` under flow/verdict.py with model/align_known_misses.txt:

    PASS edge_unit: pulse at 100 101 (101), pulse at 2, window wraps 3 (3), alternating signs 101 (101), pedestal of 20 under the floor 101 (101), B 5 after A 5 (5), B 12 after A across the wrap 12 (12), B 40 after A, lag 28 (28 to 31)
    PASS edge_reference: 0 of 16000 alignments differ from the rule written again
    PASS edge_bound: 0 of 16000 alignments more than 3 samples off
    PASS edge_not_worse: 0 of 16000 alignments found by the release rule and missed
    FAIL edge_one_sample: 147 of 16000 alignments more than 1 sample off, ch12 8 ch21 8 ch33 3 ch36 128
    4 passed, 1 known misses, 0 problems

The channel-set checks use 8,000 starts each at 14.55 and 30 dB without clock offset. edge_one_sample is the bound that was asked for and is a listed miss. In copies of the model at 8caaa34, a floor set to zero failed edge_unit (99 for 101), edge_reference (90 of 16,000) and edge_not_worse (1), and a window moved to D - 2 .. D + 1 failed all five checks.

## Not covered

The rule is in the model only. interleave_align.sv, the specification and every default are unchanged, because the rule does not bound the error to one sample on every channel. No trains of maximum frames were run, and tracking that does not depend on the B delay is not in the model at 8caaa34, so the effect of the rule on 101-frame trains is not known. Only the 1500-byte frames of fer, one arrival model of the alignment preamble, and offsets of 0 and +-20 ppm were run. The float receiver was not run with the new rule. The edge window needs no multiplier: about 70 cycles of reads over the two 30-entry windows after the copy, two magnitude sums and peak searches during the copy, and the window on the fold of the pair scores.
