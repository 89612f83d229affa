# Tap moves of the windowed tracking rule under drift

The model test drift_steps fails on ch17, ch33 and ch36 because a finger moves more than 7 times in a frame, although every frame is good. The windowed rule of the specification (Tracking in the receiver specification) was traced finger by finger on the frames of that test, and the cost of the extra moves at the 1% FER point was measured with analysis variants of the rule that suppress them. Both were run with model/tools/drift_study.cpp on two cores of a machine shared with synthesis and place and route runs (load average 35 to 50). The traces and the one-way runs used the tool of commit d2cd49a, and the dwell and genie FER runs the tool of commit edf2e12, whose rule and variants are the same.

## Decision criterion

The extra tap moves are taken to cost when suppressing them lowers the 1% FER crossing of ch17, ch33 and ch36 at +-20 ppm by more than 0.1 dB, and the frames lost by only one of the two rules differ at p < 0.05 (two-sided sign test) at both points that bracket 1%. Suppression is measured with a reversal dwell of 4 windows, an analysis variant of the model that refuses a reversal in the 4 windows after a move. Taps that follow the known clock offset are run as a second reference, which bounds the cost of the tracking loop as a whole but decides nothing alone. This criterion was committed before the FER runs were started.

One pilot run of 120 frames per point at 14 and 15 dB with dwell 4, made to time the runs, came before the criterion was written (3 and 1 errors with the rule, 2 and 1 with the variant). The one-way variant was added after the trace had shown the weak fingers that walk away, and was run under the same criterion. The genie reference turned out not to be a bound, as described below.

## Trace of the drift_steps frames

    drift_study tests/cases/channels trace [--ppm 0] [--ebn0 14.5] [--receiver float] [--dwell 4] [--one-way] [--detail 1]

The frames are those of drift_steps (a 1500-byte frame at 26 dB, +20 ppm on even and -20 ppm on odd runs, 40 starts on each channel, fixed-point receiver), and the trace runs from the first HEADER symbol to the frame end, about 12,150 symbols. Each active finger's taps are compared with the drift line through its first tap, which crosses 5 whole samples in that span (5.02 samples of drift). The table counts finger-frames by kind, as defined in the model description (Drift study tool), together with the frames in which some finger moves more than 7 times.

| Channel | Offset | Frames above 7 | Active fingers | follows | follows+dither | lags | walks off | still | Reversals |
|---|---|---|---|---|---|---|---|---|---|
| ch17 | +20 ppm | 7 of 20 | 157 | 63 | 7 | 1 | 3 | 83 | 59 |
| ch17 | -20 ppm | 18 of 20 | 160 | 59 | 19 | 4 | 12 | 66 | 144 |
| ch33 | +20 ppm | 12 of 20 | 153 | 48 | 14 | 0 | 7 | 84 | 92 |
| ch33 | -20 ppm | 1 of 20 | 157 | 76 | 1 | 0 | 11 | 69 | 11 |
| ch36 | +20 ppm | 11 of 20 | 157 | 53 | 13 | 0 | 10 | 81 | 96 |
| ch36 | -20 ppm | 2 of 20 | 152 | 72 | 4 | 7 | 29 | 40 | 26 |
| ch41 | +20 ppm | 0 of 20 | 154 | 72 | 0 | 0 | 0 | 82 | 0 |
| ch41 | -20 ppm | 0 of 20 | 156 | 73 | 0 | 18 | 0 | 65 | 0 |

At 0 ppm no finger moved in any of the 160 frames, at 26 dB or at 14.5 dB, so there is no dithering about a fixed timing. Every move under drift belongs to a finger whose path drifts. The finger-frames above 7 moves on the three channels fall into two groups.

| Group | Finger-frames | Moves | Reversals | Net movement | Expected drift | A0 against finger 0 |
|---|---|---|---|---|---|---|
| Finger 1, 2 or 3, follows with dither | 50 | 9 to 15 | 4 to 10 | exactly 5 samples with the drift | 5 crossings, 5.02 samples | -1.6 to -9.3 dB |
| Finger 3, walks off | 8 (ch17 1, ch33 7) | 20 to 35 | 0 | 20 to 35 samples against the drift | 5 crossings, 5.02 samples | -6.6 to -10.1 dB |

Of the 51 frames above 7, 43 hold only a dithering finger, 7 (ch33) a dithering and a walking finger, and 1 (ch17) a walking finger alone. The float receiver gives the same picture (24, 13 and 13 frames above 7), so the moves do not come from quantisation. At 14.5 dB the same frames give 25, 15 and 14 frames above 7 with the same two groups.

The variants suppress the extra moves on the same frames as follows (all four channels, 160 frames).

| Rule | Frames above 7 | Tap moves | Reversals |
|---|---|---|---|
| Rule of the specification, fixed point | 51 | 3,712 | 428 |
| Rule of the specification, floating point | 50 | 3,710 | 412 |
| Dwell 4 | 9 | 3,303 | 19 |
| One-way | 0 | 2,931 | 0 |
| Genie timing | 0 | 6,230 | 0 |

**Dither at a crossing.** A dithering finger follows the drift line with an RMS error of 0.31 to 0.35 sample, against 0.29 for ideal rounding, but makes three moves at most crossings instead of one. On these channels the discriminator is steep (most energy lies between 0.4 and 0.7 GHz, so one sample is 72 to 126 degrees of phase), and in the example below the limit is reached at about 0.35 sample of timing error, before the half-sample point. After that early move the finger sits about 0.6 sample off on the other side, its Af falls below the floor, the limit falls with it, and the next window reverses the move at twice that smaller limit. Two windows later the drift has passed the half-sample point and the finger moves forward for good. Window ends of ch17 run 3, finger 2 at -20 ppm (symbol, window sum, limit, sum over limit, tap 12 symbols later, drift line):

        1448      -403088     443940   -0.91   30   30.31
        1576      -467609     426640   -1.10   31   30.36
        1704       485112     244800   +1.98   31   30.41
        1832       549102     248480   +2.21   30   30.47
        1960      -554437     341170   -1.63   30   30.52
        2088      -698709     313470   -2.23   31   30.57
        2216       339593     322940   +1.05   31   30.62

Over all finger-frames with a move, forward moves were taken at a median of 1.08 to 1.14 times the limit and reversals at 2.06 to 2.19 times, just above the doubled limit. The sums move smoothly with the drift from window to window, so the pattern is set by the signal and not by noise.

**Walk-off.** A weak finger, whose limit sits at the floor (2 A0_0), has a discriminator peak below that limit (0.56 of it in the example below), so it cannot follow the drift. Once its path has drifted about one sample away, the finger is on the far side of the discriminator's main lobe, the sum turns against the drift, and the bias, which no longer meets any signal, keeps the sum near the limit. The finger then steps away once every one or two windows. ch17 run 22, finger 3 at +20 ppm, 8.5 dB below finger 0:

        4520      -191069     198100   -0.96   19   17.46
        4648      -208240     198100   -1.05   20   17.41
        4776      -310109     198100   -1.57   21   17.36
        4904      -216623     198100   -1.09   22   17.31
        5032      -190260     198100   -0.96   22   17.25
        5160      -200637     198100   -1.01   23   17.20

The same mechanism leaves 72 of the 1,246 finger-frames more than one sample off the drift line, 71 of them with a net movement of 1 to 35 samples against the drift, all on fingers 6.6 to 16.9 dB below finger 0. Weaker fingers (10.6 dB and more below finger 0, with medians of 13 to 38 dB per channel and offset) never move and end 5 samples behind their path. Both follow from the floor of the limit, which the specification puts there so that a weak finger does not step on noise.

## Cost at the 1% FER point

    drift_study tests/cases/channels fer --only ch17,ch33,ch36 --ebn0 13.5:16:0.5 --frames 4000 --threads 2 --dwell 4
    drift_study tests/cases/channels fer --only ch17,ch33,ch36 --ebn0 13.5:16:0.5 --frames 4000 --threads 2 --one-way
    drift_study tests/cases/channels fer --only ch17,ch33,ch36 --ebn0 13.5:16:0.5 --frames 4000 --threads 2 --genie
    drift_study tests/cases/channels fer --only ch17,ch33,ch36 --ebn0 12.5:13.5:0.5 --frames 2000 --ppm 0 --ppm-mode fixed --threads 2 --dwell 4
    drift_study tests/cases/channels fer --only ch17,ch33,ch36 --ebn0 10.5:12:0.5 --frames 2000 --ppm 0 --ppm-mode fixed --threads 2 --dwell 4
    drift_study tests/cases/channels fer --ebn0 14:15.5:0.5 --frames 8000 --threads 2 --one-way

Each trial is a trial of the fer tool (same seeds and waveforms, fixed-point receiver, 1500-byte frames, +20 and -20 ppm on alternate frames), run once with the rule and once with the variant. A cross-check with the fer tool itself on a folder holding only the three channels gave the rule's errors exactly (151 and 49 at 13.5 and 14 dB):

    fer --channels <folder of ch17, ch33, ch36> --ebn0 13.5:14:0.5 --frames 4000 --ppm 20 --ppm-mode alternate --receivers fixed --threads 2

Errors in 4,000 frames per point, with the frames lost by the rule alone and by the variant alone in parentheses:

| Eb/N0 (dB) | Rule | Dwell 4 | One-way | Genie timing |
|---|---|---|---|---|
| 13.5 | 151 | 145 (11, 5) | 144 (12, 5) | 176 (52, 77) |
| 14.0 | 49 | 47 (2, 0) | 47 (2, 0) | 70 (18, 39) |
| 14.5 | 32 | 29 (4, 1) | 29 (4, 1) | 35 (12, 15) |
| 15.0 | 11 | 9 (2, 0) | 9 (2, 0) | 11 (9, 9) |
| 15.5 | 8 | 6 (2, 0) | 6 (2, 0) | 5 (5, 2) |
| 16.0 | 0 | 0 | 0 | 0 |
| 1% crossing | 14.24 dB (13.97 to 14.57) | 14.17 dB (13.95 to 14.52) | 14.17 dB (13.95 to 14.52) | 14.40 dB (14.21 to 14.61) |
| Gain against the rule | | 0.07 dB | 0.07 dB | -0.17 dB |
| Sign test at 14.0 and 14.5 dB | | p = 0.50 and 0.38 | p = 0.50 and 0.38 | p = 0.008 and 0.70 |
| Tap moves per frame at 13.5 dB, all fingers | 25.4 | 21.6 | 18.5 | 39.0 |
| Frames with a finger above 7 moves, at 13.5 dB | 1,884 | 296 | 0 | 0 |

At the FER points almost half of the frames on these channels have a finger above 7 moves. Refusing reversals for 4 windows removes 84% of those, and refusing every move against the drift removes all of them, dithering and walk-offs alike. Both give the same 0.07 dB, and the one-way variant loses as many frames as dwell 4 at every point but 13.5 dB, where it loses one fewer. The walk-offs therefore cost nothing that these runs can resolve, and the gain comes from the dithering. Pooled over all points, the rule alone lost 21 frames and dwell 4 alone 6 (p = 0.006), so the gain is probably real, but it lies below the 0.1 dB of the criterion and is not significant at either bracketing point.

Taps on the known drift (genie timing) move every finger by the rounded drift since the estimate centre. They are 0.17 dB worse than the rule, with the difference significant at 13.5 and 14 dB, so they are no bound on what the loop can reach. Each finger holds a 4-sample segment of a ringing response, whose best tap under drift need not be the rounded drift, and the rule also lets a weak finger's weight fade once its path has left it. The cause was not investigated further.

At 0 ppm no finger moved in any of the 14,000 trials from 10.5 to 13.5 dB, with either rule, and both lost the same frames, so there is nothing to suppress without clock offset. The three channels cross 1% at 11.89 dB without offset (341, 141, 43 and 16 errors in 2,000 frames at 10.5, 11, 11.5 and 12 dB), so the offset costs them 2.35 dB, of which the extra moves are 0.07 dB. The rest was not analysed. A likely part is that taps move in whole samples while the template stays as estimated, so between crossings a finger is up to half a sample off, which on these channels is 36 to 63 degrees of phase.

Over the whole channel set (8,000 frames per point, 160 on each channel) the one-way variant changes nothing that counts. The two rules lost 141 and 142, 99 and 98, 46 and 46, and 21 and 21 frames at 14, 14.5, 15 and 15.5 dB, the 1% crossing is 14.64 dB with the rule and 14.63 dB with the variant (14.51 to 14.80 dB), and the moves per frame fall from 25.3 to 20.9. These trials use other seeds than the third FER campaign, whose crossing was 14.55 dB.

## Decision

The extra moves do not cost by the criterion, so the specification, the model rule and the RTL are unchanged. drift_steps stays in as a listed miss. Its bound of one move per sample of drift and one more either side is not a property of the specification's rule, which on channels with most of their energy near 0.5 GHz makes three moves at most crossings and lets weak fingers walk away. The moves cost about 0.07 dB at the 1% point of those channels, and that small gain comes from the dithering alone.

## Not run

Only the fixed-point receiver was run for the FER points. The whole channel set was run with the one-way variant only, and no variant at offsets between 0 and 20 ppm. The cause of the 2.35 dB that the clock offset costs the three channels was not analysed beyond the 0.07 dB of the extra moves. The trace covers the 160 frames of drift_steps and the same frames at 14.5 dB. Other dwell lengths, a higher reversal shift in the FER runs and changes to the limit or its floor were not tried, and the cause of the genie timing's loss was not investigated. The variants exist only in the model and no RTL was changed.

## Finger-frames above 7 moves

The rule of the specification at 26 dB, from `drift_study tests/cases/channels trace`. Net is the last tap less the first, and the drift line crosses 5 whole samples in every frame, earlier at +20 ppm and later at -20 ppm.

| Channel | Run | Offset | Finger | A0 against finger 0 | Moves | Reversals | Net | Kind |
|---|---|---|---|---|---|---|---|---|
| ch17 | 1 | -20 ppm | 2 | -6.3 dB | 13 | 8 | +5 | follows+dither |
| ch17 | 3 | -20 ppm | 2 | -6.5 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 5 | -20 ppm | 2 | -6.7 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 7 | -20 ppm | 2 | -6.6 dB | 13 | 8 | +5 | follows+dither |
| ch17 | 9 | -20 ppm | 2 | -6.6 dB | 11 | 6 | +5 | follows+dither |
| ch17 | 10 | +20 ppm | 2 | -6.6 dB | 11 | 6 | -5 | follows+dither |
| ch17 | 11 | -20 ppm | 2 | -6.1 dB | 11 | 6 | +5 | follows+dither |
| ch17 | 12 | +20 ppm | 2 | -6.6 dB | 15 | 10 | -5 | follows+dither |
| ch17 | 13 | -20 ppm | 2 | -5.9 dB | 11 | 6 | +5 | follows+dither |
| ch17 | 14 | +20 ppm | 2 | -6.6 dB | 15 | 10 | -5 | follows+dither |
| ch17 | 15 | -20 ppm | 3 | -5.3 dB | 9 | 4 | +5 | follows+dither |
| ch17 | 16 | +20 ppm | 2 | -6.3 dB | 15 | 10 | -5 | follows+dither |
| ch17 | 18 | +20 ppm | 2 | -6.0 dB | 15 | 10 | -5 | follows+dither |
| ch17 | 20 | +20 ppm | 2 | -5.7 dB | 15 | 10 | -5 | follows+dither |
| ch17 | 21 | -20 ppm | 3 | -3.1 dB | 11 | 6 | +5 | follows+dither |
| ch17 | 22 | +20 ppm | 3 | -8.5 dB | 35 | 0 | +35 | walks off |
| ch17 | 23 | -20 ppm | 3 | -3.7 dB | 13 | 8 | +5 | follows+dither |
| ch17 | 25 | -20 ppm | 2 | -4.3 dB | 13 | 8 | +5 | follows+dither |
| ch17 | 27 | -20 ppm | 2 | -4.7 dB | 13 | 8 | +5 | follows+dither |
| ch17 | 29 | -20 ppm | 2 | -5.2 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 31 | -20 ppm | 2 | -5.7 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 33 | -20 ppm | 2 | -6.0 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 35 | -20 ppm | 2 | -6.3 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 37 | -20 ppm | 2 | -6.6 dB | 15 | 10 | +5 | follows+dither |
| ch17 | 39 | -20 ppm | 2 | -6.7 dB | 9 | 4 | +5 | follows+dither |
| ch33 | 0 | +20 ppm | 1 | -2.3 dB | 11 | 6 | -5 | follows+dither |
| ch33 | 0 | +20 ppm | 3 | -10.1 dB | 20 | 0 | +20 | walks off |
| ch33 | 2 | +20 ppm | 1 | -2.2 dB | 11 | 6 | -5 | follows+dither |
| ch33 | 6 | +20 ppm | 1 | -1.6 dB | 9 | 4 | -5 | follows+dither |
| ch33 | 20 | +20 ppm | 2 | -2.7 dB | 15 | 10 | -5 | follows+dither |
| ch33 | 22 | +20 ppm | 2 | -2.5 dB | 15 | 10 | -5 | follows+dither |
| ch33 | 24 | +20 ppm | 2 | -2.3 dB | 15 | 10 | -5 | follows+dither |
| ch33 | 24 | +20 ppm | 3 | -6.6 dB | 29 | 0 | +29 | walks off |
| ch33 | 26 | +20 ppm | 2 | -2.2 dB | 15 | 10 | -5 | follows+dither |
| ch33 | 26 | +20 ppm | 3 | -7.3 dB | 28 | 0 | +28 | walks off |
| ch33 | 28 | +20 ppm | 2 | -2.4 dB | 15 | 10 | -5 | follows+dither |
| ch33 | 28 | +20 ppm | 3 | -8.1 dB | 27 | 0 | +27 | walks off |
| ch33 | 29 | -20 ppm | 3 | -9.3 dB | 15 | 10 | +5 | follows+dither |
| ch33 | 30 | +20 ppm | 2 | -2.4 dB | 11 | 6 | -5 | follows+dither |
| ch33 | 30 | +20 ppm | 3 | -8.9 dB | 26 | 0 | +26 | walks off |
| ch33 | 32 | +20 ppm | 1 | -2.4 dB | 11 | 6 | -5 | follows+dither |
| ch33 | 32 | +20 ppm | 3 | -9.6 dB | 25 | 0 | +25 | walks off |
| ch33 | 34 | +20 ppm | 1 | -2.3 dB | 11 | 6 | -5 | follows+dither |
| ch33 | 34 | +20 ppm | 3 | -10.1 dB | 24 | 0 | +24 | walks off |
| ch33 | 38 | +20 ppm | 1 | -1.8 dB | 9 | 4 | -5 | follows+dither |
| ch36 | 0 | +20 ppm | 2 | -4.2 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 2 | +20 ppm | 2 | -3.8 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 4 | +20 ppm | 2 | -3.3 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 6 | +20 ppm | 2 | -3.0 dB | 13 | 8 | -5 | follows+dither |
| ch36 | 8 | +20 ppm | 2 | -2.5 dB | 13 | 8 | -5 | follows+dither |
| ch36 | 10 | +20 ppm | 1 | -2.1 dB | 9 | 4 | -5 | follows+dither |
| ch36 | 11 | -20 ppm | 2 | -4.0 dB | 9 | 4 | +5 | follows+dither |
| ch36 | 17 | -20 ppm | 2 | -5.0 dB | 15 | 10 | +5 | follows+dither |
| ch36 | 22 | +20 ppm | 2 | -5.0 dB | 9 | 4 | -5 | follows+dither |
| ch36 | 32 | +20 ppm | 2 | -4.4 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 34 | +20 ppm | 2 | -4.0 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 36 | +20 ppm | 2 | -3.7 dB | 15 | 10 | -5 | follows+dither |
| ch36 | 38 | +20 ppm | 2 | -3.2 dB | 13 | 8 | -5 | follows+dither |
