# Alignment error over the channel set and a bound from the profile envelopes

Interleave alignment sets the B delay from the pair rule on one alignment table after every start (Receiver specification, Interleave alignment). On ten channels of the set it often picks a lag off the true A to B offset. The tracking change of the plan tolerates a constant error of a few samples, but with an error of 4 or 5 samples the far half of a path can lie outside the estimate window, where no finger is placed on it. This record gives the distribution of alignment errors over the whole set and compares rules on the envelopes of the two profiles, which do not turn with the carrier, as a bound on that error.

## Method

The tool align_errors (`make -C model align-errors`) repeats the alignment of every trial of `fer --start self` with the same seeds: an 8-byte frame through the channel and ADC pair with its own noise and fractional start, a preamble that starts 0 to 187 symbols after the start, an A to B offset drawn from -31 to 31, ADC gains within 3% and offsets within 3 LSB, and the automatic offset trim still at zero. The fixed-point front aligns on the table of the second detection, and every rule of the tool is applied to that same table. Each point has 8,000 starts, 160 per channel, and the seeds follow the point index of the Eb/N0 list as in fer, so the +20 and -20 ppm points are exactly the alignment starts of the fourth frame error rate campaign. The error is the lag found minus the true offset, in B samples (1 ns).

    make -C model BUILD=../build/model FER_THREADS=3 align-errors        (commit of this record, 3 threads, 33 s)

The tool reproduces the alignment results of that campaign. At +20 ppm and 14.55 dB it counts 553 starts one sample off, 188 two off, 251 four off and 53 five off, the figures of its table of trials by alignment error.

## Release rule

Alignment errors of the pair rule, starts out of 8,000 per point:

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
