# B delay corrected from the link after alignment (model study)

After every start the receiver sets the B delay from the pair rule on one alignment table and keeps it until the next start (Receiver specification, Interleave alignment). On nine channels of the set (ch08, ch12, ch17, ch21, ch29, ch30, ch33, ch36, ch48) the rule often picks a lag 1, 2, 4 or 5 samples off, and at +-20 ppm those starts lose frames (Fourth frame error rate campaign, Results). No rule built from the alignment table separates the lags on these channels. The information that does separate them appears only with drift. With the true delay a whole-sample timing move shifts the interleaved waveform as a whole, and the finger that follows it sees its template again. With a delay e samples off, the even and odd samples move by 1 - 2e and 1 + 2e, so after the first whole-sample move every finger sees a waveform that its template no longer matches, until the next move.

This study adds, in the model only, rules by which the receiver notices a wrong B delay on the link after alignment and steps it to another candidate. The RTL, the specification and every existing model default, test and tool mode are unchanged.

## Method

The tool align_link (Receiver model, Link alignment tool) runs, for every channel and start, the alignment of the self-aligned start of fer: an 8-byte frame through the channel and ADC pair, with a random A to B offset from -31 to 31, a random fractional start, a preamble that starts 0 to 187 symbols after the start, the automatic offset trim still at zero and the full alignment sequence of the fixed-point front. A train of 40 maximum frames (1,500 bytes, 200-chip gaps, 2 us) then passes through the same channel and ADC pair at a fixed clock offset, with ADC gains within 3% and offsets within 3 LSB and the trim at the rounded offsets. The train is synthesised with B in step with A, so the B delay 32 - d is applied by reading B the alignment error later, and a step takes effect from the bus symbol after the frame end that triggered it. A frame counts as delivered when it arrives good with its payload. Every rule runs on the same train, samples and noise, so the columns of a point differ only by the rule.

Each point has 50 channels, 8 starts per channel and 40 frames per start, 16,000 frames per rule. The campaign ran at seed 2. Seed 1 was used while the verdicts and their thresholds were set (next section), and seed 3 repeated every point after the seed 2 results had been seen, because the candidate order that was taken was chosen from them. All runs used 3 threads of a machine shared with place and route runs, 345 to 497 s per point with five or six rules and 132 to 164 s with one.

    make -C model align-link BUILD=... FER_THREADS=3                                        (commit 4a505a2, seed 2)
    make -C model align-link BUILD=... FER_THREADS=3 ALIGN_RULES=joint:1/1@neighbours       (commit 14fc499, seed 2)
    make -C model align-link BUILD=... FER_THREADS=3 ALIGN_SEED=3 \
        ALIGN_RULES=none,true,joint:1/1,joint:1/1@pair,joint:1/1@neighbours                (commit 14fc499)

The target runs 22 dB and 14.55 dB at +20 and -20 ppm and 13.05 dB at 0 ppm. 22 dB is the Eb/N0 of the rate trains, and 14.55 dB and 13.05 dB are the 1% FER points at +-20 ppm and 0 ppm of the third campaign (Third frame error rate campaign). From 4a505a2 to 14fc499 only the @neighbours order was added, and each rule of a point runs on its own on the same trains, so the two seed 2 runs together give the seed 2 tables.

## What the link shows

The drift verdict watches the eight finger amplitudes Af (the decision-directed amplitudes of the combiner). It takes the peak of their sum from the first training symbol to the first tap move of finger 0, the strongest path of the estimate, and the peak from that move to the frame end. With the true delay the second peak comes back to the first as the drift passes the next whole sample. With a wrong delay it stays lower, and on ch17 the fingers' amplitudes turn negative later in the frame. A verdict is given only when finger 0 has moved and the frame ends 2,048 symbols or more after the move, so no frame without clock offset, where no tap moves, ever gives one. The peaks were first taken from finger 0 alone. On the seed 1 frames of the table below at 22 dB and -20 ppm, run with an uncommitted build between a0e1991 and cc8aab9, that flagged 7 of 1,032 true-delay frames below 12/16, and the sum of the eight flagged 1.

The thresholds were set on seed 1, with the first choice forced to the true offset or to an error of +1 or -2, 3 starts of 8 frames per channel:

    align_link --channels tests/cases/channels --starts 3 --frames 8 --seed 1 --ebn0 X --ppm Y --force-error E --rules none --threads 1 --log

| Point | First choice | Frames | Finger 0 moved | Peak after below 12/16 | Failed | Failed, moved, peak after below 14/16 |
|---|---|---|---|---|---|---|
| 22 dB, +20 ppm | true | 1,200 | 1,200 | 0 | 0 | 0 |
| 22 dB, +20 ppm | +1 | 1,176 | 1,162 | 837 | 763 | 668 |
| 22 dB, +20 ppm | -2 | 1,184 | 1,165 | 875 | 622 | 592 |
| 22 dB, -20 ppm | true | 1,200 | 1,200 | 1 (ch42) | 0 | 0 |
| 22 dB, -20 ppm | +1 | 1,176 | 1,167 | 768 | 571 | 490 |
| 22 dB, -20 ppm | -2 | 1,184 | 1,134 | 767 | 413 | 363 |
| 14.55 dB, +20 ppm | true | 1,200 | 1,200 | 0 | 14 | 0 |
| 14.55 dB, +20 ppm | +1 | 1,176 | 1,170 | 813 | 1,158 | 1,032 |
| 14.55 dB, +20 ppm | -2 | 1,184 | 1,147 | 839 | 971 | 869 |
| 14.55 dB, -20 ppm | true | 1,200 | 1,200 | 0 | 8 | 0 |
| 14.55 dB, -20 ppm | +1 | 1,176 | 1,170 | 750 | 1,044 | 903 |
| 14.55 dB, -20 ppm | -2 | 1,184 | 1,142 | 756 | 924 | 728 |

The rows of a forced error count only the frames whose error is not zero (a forced choice beyond -31 or 31 is clipped to the range). This table was made with the tool of 14fc499 on the seed 1 frames on which the thresholds had been set with an earlier build, and it does not apply the 2,048-symbol condition. Two thirds to three quarters of the frames with a wrong delay fall below 12/16, and a true delay only on ch42 at -20 ppm, whose amplitudes come back to 0.73 to 0.85 of the first peak on many frames. A failed frame with a wrong delay mostly stays below 14/16, and a failed frame with the true delay did not.

## Rules

Every rule keeps a list of candidates, the first choice and then the lags within 5 of it, and steps to the next entry after a frame end when its verdicts call for it. The list wraps around, so a rule that stepped away from a true first choice comes back to it after the other ten candidates.

| Rule | Verdict of a frame | Step |
|---|---|---|
| none | none | never (the receiver of the specification) |
| true | none | never, with the true delay (the losses of a pre-aligned receiver on the same train) |
| check:2/4 | bad when the frame ends with a header, frame check or delimiter failure | after 2 bad of the last 4 frames |
| drift:1/1 | bad when the peak after the move is below 12/16 of the peak before it | after every bad verdict |
| joint:1/1 | the drift verdict, and bad as well when the frame failed and the peak after the move is below 14/16 | after every bad verdict |

The candidates follow d = found - 1, found + 1, found - 2 and so on by default. With @pair they follow the pair score S(d - 1) + S(d) of the alignment table, and with @neighbours found - 1 and found + 1 come first and the other eight follow in pair score. A frame check rule that steps after 3 of 4, the drift rule after 2 of 3, a rule that steps on a collapse or on 3 of 4 failed frames, and a next candidate chosen by the fewest bad verdicts net of good ones were compared on 14 channels at seed 1 and lost more frames than the rules above.

## Results

Frames lost of 16,000 at seed 2, with the frames lost per start in parentheses. After the last step counts the frames that start after the last step of their train. The last lost frame is the highest over all starts (0 to 39). The last column gives the steps on starts whose first choice was already true, and on how many such starts.

22 dB, +20 ppm, 350 of 400 first choices true:

| Rule | Frames lost | After the last step | Last lost frame | Starts ending true | Steps | Steps on true first choices |
|---|---|---|---|---|---|---|
| none | 1,146 (2.87) | 1,146 | 39 | 350 | 0 | 0 |
| true | 0 | 0 | none | 400 | 0 | 0 |
| check:2/4 | 291 (0.73) | 6 | 39 | 383 | 135 | 0 |
| drift:1/1 | 216 (0.54) | 12 | 39 | 398 | 187 | 0 |
| joint:1/1 | 196 (0.49) | 0 | 34 | 400 | 195 | 0 |
| joint:1/1@pair | 173 (0.43) | 0 | 24 | 400 | 156 | 0 |
| joint:1/1@neighbours | 172 (0.43) | 0 | 36 | 400 | 161 | 0 |

22 dB, -20 ppm, 347 of 400 first choices true:

| Rule | Frames lost | After the last step | Last lost frame | Starts ending true | Steps | Steps on true first choices |
|---|---|---|---|---|---|---|
| none | 990 (2.48) | 990 | 39 | 347 | 0 | 0 |
| true | 0 | 0 | none | 400 | 0 | 0 |
| check:2/4 | 231 (0.58) | 10 | 39 | 376 | 109 | 0 |
| drift:1/1 | 223 (0.56) | 26 | 39 | 399 | 237 | 56 on 5 |
| joint:1/1 | 194 (0.48) | 26 | 39 | 399 | 237 | 56 on 5 |
| joint:1/1@pair | 171 (0.43) | 0 | 37 | 400 | 214 | 56 on 5 |
| joint:1/1@neighbours | 160 (0.40) | 0 | 37 | 400 | 221 | 56 on 5 |

14.55 dB, +20 ppm, 350 of 400 first choices true:

| Rule | Frames lost | After the last step | Last lost frame | Starts ending true | Steps | Steps on true first choices |
|---|---|---|---|---|---|---|
| none | 1,992 (4.98) | 1,992 | 39 | 350 | 0 | 0 |
| true | 187 (0.47) | 187 | 39 | 400 | 0 | 0 |
| check:2/4 | 747 (1.87) | 42 | 39 | 388 | 351 | 170 on 13 |
| drift:1/1 | 528 (1.32) | 212 | 39 | 398 | 171 | 0 |
| joint:1/1 | 503 (1.26) | 183 | 39 | 400 | 207 | 26 on 3 |
| joint:1/1@pair | 536 (1.34) | 184 | 39 | 399 | 182 | 26 on 3 |
| joint:1/1@neighbours | 493 (1.23) | 183 | 39 | 400 | 182 | 26 on 3 |

14.55 dB, -20 ppm, 345 of 400 first choices true:

| Rule | Frames lost | After the last step | Last lost frame | Starts ending true | Steps | Steps on true first choices |
|---|---|---|---|---|---|---|
| none | 2,079 (5.20) | 2,079 | 39 | 345 | 0 | 0 |
| true | 153 (0.38) | 153 | 39 | 400 | 0 | 0 |
| check:2/4 | 673 (1.68) | 26 | 39 | 391 | 322 | 134 on 11 |
| drift:1/1 | 583 (1.46) | 153 | 39 | 398 | 236 | 48 on 5 |
| joint:1/1 | 517 (1.29) | 153 | 39 | 398 | 238 | 50 on 5 |
| joint:1/1@pair | 486 (1.22) | 153 | 39 | 399 | 212 | 50 on 5 |
| joint:1/1@neighbours | 466 (1.17) | 153 | 39 | 399 | 214 | 50 on 5 |

13.05 dB, 0 ppm, 345 of 400 first choices true:

| Rule | Frames lost | After the last step | Last lost frame | Starts ending true | Steps | Steps on true first choices |
|---|---|---|---|---|---|---|
| none | 181 (0.45) | 181 | 39 | 345 | 0 | 0 |
| true | 169 (0.42) | 169 | 39 | 400 | 0 | 0 |
| check:2/4 | 114 (0.28) | 32 | 39 | 337 | 36 | 35 on 8 |
| drift:1/1, joint:1/1 and both orders | 181 (0.45) | 181 | 39 | 345 | 0 | 0 |

At seed 3, frames lost of 16,000:

| Rule | 22 dB, +20 ppm | 22 dB, -20 ppm | 14.55 dB, +20 ppm | 14.55 dB, -20 ppm | 13.05 dB, 0 ppm |
|---|---|---|---|---|---|
| none | 1,195 | 1,029 | 2,069 | 2,011 | 178 |
| true | 0 | 0 | 187 | 164 | 173 |
| joint:1/1 | 222 | 155 | 492 | 432 | 178 |
| joint:1/1@pair | 202 | 146 | 479 | 463 | 178 |
| joint:1/1@neighbours | 173 | 121 | 432 | 406 | 178 |

With @neighbours at seed 3, every start at 22 dB and +20 ppm and all but one at -20 ppm ended on the true delay. At 14.55 dB one start of ch17 at +20 ppm and two of ch42 at -20 ppm did not, and the three rules with the drift verdict made no step at 0 ppm.

Frames lost per channel at seed 2, as starts with a true first choice (of 8) / none / true / check:2/4 / joint:1/1 / joint:1/1@neighbours, each of 320 frames. Every channel not listed lost the same frames under every rule.

| Channel | 22 dB, +20 ppm | 22 dB, -20 ppm | 14.55 dB, +20 ppm | 14.55 dB, -20 ppm |
|---|---|---|---|---|
| ch08 | 5 / 120 / 0 / 10 / 7 / 7 | 3 / 199 / 0 / 16 / 9 / 9 | 5 / 120 / 0 / 10 / 7 / 7 | 3 / 200 / 0 / 16 / 9 / 9 |
| ch10 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 7 / 40 / 0 / 2 / 1 / 1 |
| ch12 | 4 / 2 / 0 / 2 / 8 / 6 | 4 / 18 / 0 / 18 / 4 / 2 | 4 / 91 / 0 / 29 / 22 / 19 | 4 / 101 / 0 / 28 / 28 / 28 |
| ch17 | 0 / 307 / 0 / 20 / 10 / 10 | 0 / 209 / 0 / 23 / 12 / 12 | 0 / 320 / 8 / 28 / 19 / 19 | 0 / 319 / 0 / 22 / 19 / 19 |
| ch21 | 3 / 89 / 0 / 32 / 15 / 25 | 1 / 12 / 0 / 6 / 45 / 28 | 3 / 165 / 1 / 29 / 20 / 31 | 1 / 207 / 0 / 46 / 46 / 32 |
| ch29 | 5 / 120 / 0 / 10 / 5 / 5 | 5 / 97 / 0 / 7 / 3 / 3 | 5 / 120 / 0 / 10 / 8 / 8 | 5 / 120 / 0 / 8 / 6 / 6 |
| ch30 | 2 / 57 / 0 / 83 / 48 / 9 | 1 / 108 / 0 / 106 / 61 / 24 | 2 / 240 / 0 / 90 / 70 / 20 | 1 / 271 / 0 / 106 / 68 / 29 |
| ch33 | 0 / 265 / 0 / 60 / 37 / 35 | 0 / 186 / 0 / 24 / 21 / 19 | 0 / 313 / 0 / 58 / 47 / 44 | 0 / 313 / 0 / 46 / 51 / 38 |
| ch36 | 0 / 164 / 0 / 30 / 50 / 68 | 0 / 141 / 0 / 18 / 25 / 52 | 0 / 267 / 0 / 70 / 81 / 132 | 0 / 231 / 1 / 55 / 72 / 103 |
| ch48 | 3 / 22 / 0 / 44 / 16 / 7 | 5 / 20 / 0 / 13 / 3 / 1 | 3 / 178 / 0 / 48 / 27 / 13 | 4 / 125 / 0 / 48 / 25 / 11 |
| ch15 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 15 / 15 / 32 / 31 / 29 | 8 / 11 / 11 / 38 / 11 / 11 |
| ch25 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 13 / 13 / 45 / 21 / 21 | 8 / 7 / 7 / 19 / 7 / 7 |
| ch41 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 137 / 137 / 251 / 137 / 137 | 8 / 123 / 123 / 228 / 123 / 123 |
| ch42 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 11 / 10 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 40 / 38 |
| ch44 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 0 / 0 / 0 / 0 / 0 | 8 / 8 / 8 / 42 / 8 / 8 | 8 / 0 / 0 / 0 / 0 / 0 |

## What the results show

Every correcting rule removes most of the loss. At 22 dB the receiver without correction loses 2.5 to 2.9 frames per start, all of them on the nine channels, and joint:1/1@neighbours loses 0.40 to 0.43, every one of them while it searches. After its last step no frame was lost at 22 dB, and every start ended on the true delay. A search costs about one frame per candidate tried, so errors of 4 and 5 samples (ch30, ch48, part of ch21, ch33 and ch36), which the distance order reaches after 7 to 10 steps, cost most. The pair score order reaches them in a few steps on ch12, ch30 and ch48, but puts the other member of the pair late on ch17, ch33 and ch36, whose first choice is mostly one sample off. Taking found - 1 and found + 1 first and then the pair score kept the gain on ch30 and ch48 and lost the least of the three orders at every drift point of both seeds. ch36 still loses more with it than with the distance order (68 against 50 frames at 22 dB and +20 ppm), because its larger errors rank low in pair score as well.

The frame check rule reacts to noise as readily as to a wrong delay. At 14.55 dB it stepped 170 and 134 times away from a true first choice, mostly on ch41, which loses 40% of its frames with the true delay, and on ch15, ch25 and ch44, and it lost 1.7 to 1.9 frames per start against 1.2 to 1.3 for the joint rule. Errors of 2 samples on ch21 and ch12, which cost few frames, also keep it from stepping, so it ended on the true delay in 376 to 391 of 400 starts.

The drift verdict alone misses wrong delays whose amplitude peak stays above 12/16, and those trains keep losing frames after the last step (212 frames at 14.55 dB and +20 ppm against 187 with the true delay). The joint verdict adds a failed frame with a peak below 14/16 and closes that gap at 22 dB and +20 ppm, at the cost of three false starts at 14.55 dB and +20 ppm (ch15 twice and ch25 at seed 2, ch41 twice and ch15 at seed 3), each of which cycled through the candidates and cost 8 to 11 frames at seed 2.

Every remaining false correction of the drift verdict at -20 ppm comes from ch42, whose amplitudes return to only 0.73 to 0.85 of the first peak with the true delay. There it stepped on 5 of 8 starts at each Eb/N0 and cycled through all ten wrong candidates, which on ch42 cost only 10 to 11 frames at 22 dB but 38 to 40 at 14.55 dB, and one seed 3 start at 22 dB and two at 14.55 dB ended on a wrong delay. Without clock offset no rule with the drift verdict stepped, at either seed, while the frame check rule stepped 36 times, 35 of them on true first choices of ch41 and ch15.

ch21 at 22 dB and -20 ppm lost 12 frames without correction and 28 with joint:1/1@neighbours, because its first choices there were mostly 2 samples off, which costs few frames on that channel, and the search cost more than it saved. On ch41 without clock offset the frame check rule lost 85 frames against 146 with the true delay, because several wrong delays receive that channel better. This was not investigated further.

## Decision

The receiver should take the joint rule with one step per bad verdict and the candidates found - 1, found + 1 and then the other lags within 5 of the first choice in falling pair score. Over the drift points of both seeds it lost 0.30 to 1.23 frames per start against 2.5 to 5.2 without correction, every start at 22 dB but one on ch42 ended on the true delay, no frame was lost at 22 dB after its last step, and it made no step without clock offset. Its price at the 1% FER point is 26 and 33 steps on 3 starts at +20 ppm (ch15, ch25 and ch41) and 50 and 43 steps on 5 starts at -20 ppm (all ch42), per 400 starts at seeds 2 and 3. The sustained 90 Mb/s with every frame delivered still fails for the first frames of a train on the nine channels, because the search itself loses one frame or more per candidate.

The RTL would need, in rx_back, a sum of the eight 25-bit amplitudes every symbol (a pipelined adder tree of 7 adders of up to 28 bits), two 28-bit peak registers with their comparators, the first tap of finger 0 and a move flag, an 11-bit symbol count from the move, and at the frame end two comparisons with 12/16 and 14/16 of the first peak formed by shift and add, together with the frame status from the deframer. The candidate list needs the pair scores of the ten lags around the first choice, which interleave_align computes for all 64 lags in sequence and would have to keep in LUT RAM (64 entries of about 40 bits), a 10-bit mask of the candidates tried and a sequential search over ten entries at each step. rx_front needs a new B delay and its load from rx_back outside the start sequence, applied in SEARCH after a frame end. This is estimated at 400 to 600 LUTs and about 250 flip-flops, with no multiplier and no block RAM. It was not written or synthesised, and the specification would have to define the rule, its timing and its registers first.

## Not run or not checked

- Only the model ran. No rule is in the specification or the RTL, and the RTL cost above is an estimate.
- Only fixed offsets of +20, -20 and 0 ppm were run. Between them the first tap move comes later, and below about 5 ppm a maximum frame may end before the 2,048 symbols after it, so no verdict is given while a wrong delay can still cost frames.
- Trains were 40 frames, against 101 in the rate trains, and only 1,500-byte frames with 2 us gaps were run. Frames that the receiver did not detect at all give no verdict to any rule, and none was counted separately.
- The thresholds 12/16 and 14/16 and the 2,048 symbols were set on seed 1 and not varied in the campaign. The candidate order was chosen after the seed 2 results and then judged on seed 3 as well. Both seeds use the same 50 channels, so no channel was held out.
- The cause of the low amplitude peaks of ch42 at -20 ppm with the true delay, and of the better reception of ch41 at 0 ppm with a wrong delay, was not investigated.
- A prediction of the template under each error, which could pick the true delay after one collapse instead of stepping through candidates, was not tried, because it needs the correlation of the fingers with one predicted template per candidate.
