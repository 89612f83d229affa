# Fourth frame error rate campaign: interleave alignment judged by the link

The earlier campaigns started every trial with the B delay at the true A to B offset. The receiver instead aligns on its own first preamble after every start, and on seven channels the rule of the specification does not find the true offset (model tests r11, r11_spectral and r11_fraction). This campaign lets every trial align as the fixed-point receiver and the RTL do and compares the result per channel with the same trial pre-aligned. It then repeats the runs with the alignment rule that came out of it.

## Runs

fer gained a self-aligned start (`--start self`, model/README.md, section Frame error rate tool). Each trial first aligns the fixed-point front on an earlier 8-byte frame through the same channel and ADC pair, with its own noise and fractional start, a preamble that starts 0 to 187 symbols after the start, an A to B offset drawn from -31 to 31 and the automatic offset trim still at zero. The trial's 1500-byte frame is then received with the B delay that alignment chose, on the same samples and noise as the pre-aligned run of that trial, so the two columns differ only by the B delay. The float receiver takes the fixed receiver's B delay. A trial whose alignment found the true offset is not run twice, because its bus is that of the pre-aligned trial.

The first campaign used the tool of commit 365a34a, whose alignment took the table of the first detection after a start, as the specification then did. The second used commit a6f75d3, which takes the second detection (see Decision). Both ran the same six points with 8,000 frames each, 160 per channel, on 3 threads of a machine shared with place and route runs (load average 25 to 47 on 15 cores). Each command, two points, took 290 to 540 s. The second campaign is `make -C model fer-self FER_THREADS=3`, and the first is the same three commands with `--align-block first` at a6f75d3 or without it at 365a34a.

    fer --channels tests/cases/channels --ebn0 13.05,30 --frames 8000 --ppm 0 --ppm-mode fixed --start self --threads 3 --misses
    fer --channels tests/cases/channels --ebn0 14.55,30 --frames 8000 --ppm 20 --ppm-mode fixed --start self --threads 3 --misses
    fer --channels tests/cases/channels --ebn0 14.55,30 --frames 8000 --ppm -20 --ppm-mode fixed --start self --threads 3 --misses

13.05 dB and 14.55 dB are the 1% FER points of the third campaign (runs/fer-3.md) at 0 and +-20 ppm. That campaign alternated +20 and -20 ppm on alternate frames, so every channel saw one sign only. Here each sign has its own run. The seeds follow the point index, so the three 30 dB points share their frames and noise, as do the two 14.55 dB points.

## Results

Missed frames of the fixed-point receiver out of 8,000, and of the float receiver in parentheses:

| Point | Pre-aligned | Self-aligned, first detection | Self-aligned, second detection |
|---|---|---|---|
| 0 ppm, 13.05 dB | 76 (77) | 83 (84) | 80 (81) |
| +20 ppm, 14.55 dB | 115 (112) | 1,115 (1,109) | 1,070 (1,060) |
| -20 ppm, 14.55 dB | 72 (71) | 1,048 (1,050) | 1,004 (1,000) |
| 0 ppm, 30 dB | 2 (1) | 2 (1) | 2 (1) |
| +20 ppm, 30 dB | 2 (1) | 469 (461) | 478 (473) |
| -20 ppm, 30 dB | 2 (1) | 294 (279) | 295 (279) |

The lines of the tool for the second campaign read:

    FER 14.55 dB: fixed 0.01438 pre-aligned, 0.13375 self-aligned; float 0.01400 pre-aligned, 0.13250 self-aligned; 1059 alignments off the true offset, 1 frames synthesised again
    FER 30.00 dB: fixed 0.00025 pre-aligned, 0.05975 self-aligned; float 0.00013 pre-aligned, 0.05912 self-aligned; 1053 alignments off the true offset, 0 frames synthesised again

Missed frames per channel, out of 160, as pre-aligned / self-aligned on the first detection / self-aligned on the second detection:

| Channel | 0 ppm, 13.05 dB | +20 ppm, 14.55 dB | -20 ppm, 14.55 dB |
|---|---|---|---|
| ch00 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch01 | 0 / 0 / 0 | 0 / 2 / 0 | 0 / 3 / 0 |
| ch02 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 1 / 0 |
| ch03 | 0 / 0 / 0 | 0 / 4 / 0 | 0 / 4 / 0 |
| ch04 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch05 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch06 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 0 / 0 |
| ch07 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch08 | 0 / 0 / 0 | 0 / 104 / 106 | 0 / 101 / 99 |
| ch09 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch10 | 0 / 0 / 0 | 0 / 6 / 3 | 0 / 5 / 1 |
| ch11 | 0 / 0 / 0 | 0 / 5 / 0 | 0 / 7 / 1 |
| ch12 | 0 / 1 / 0 | 0 / 42 / 40 | 0 / 38 / 44 |
| ch13 | 0 / 1 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch14 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch15 | 3 / 3 / 3 | 4 / 4 / 4 | 3 / 4 / 3 |
| ch16 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch17 | 0 / 3 / 3 | 9 / 160 / 160 | 1 / 160 / 160 |
| ch18 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch19 | 0 / 0 / 0 | 0 / 1 / 0 | 1 / 1 / 1 |
| ch20 | 0 / 0 / 0 | 0 / 5 / 0 | 0 / 4 / 0 |
| ch21 | 0 / 0 / 0 | 0 / 103 / 104 | 0 / 97 / 101 |
| ch22 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch23 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch24 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 2 / 0 |
| ch25 | 0 / 0 / 0 | 12 / 12 / 12 | 3 / 3 / 3 |
| ch26 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 2 / 0 |
| ch27 | 0 / 0 / 0 | 0 / 5 / 0 | 0 / 6 / 0 |
| ch28 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 2 / 0 |
| ch29 | 0 / 0 / 0 | 0 / 62 / 57 | 0 / 55 / 58 |
| ch30 | 0 / 1 / 1 | 0 / 116 / 120 | 0 / 117 / 114 |
| ch31 | 2 / 3 / 2 | 4 / 5 / 4 | 1 / 2 / 1 |
| ch32 | 0 / 0 / 0 | 0 / 4 / 0 | 0 / 2 / 0 |
| ch33 | 0 / 0 / 0 | 0 / 155 / 155 | 1 / 157 / 156 |
| ch34 | 0 / 0 / 0 | 1 / 1 / 1 | 1 / 1 / 1 |
| ch35 | 0 / 0 / 0 | 0 / 1 / 0 | 1 / 2 / 1 |
| ch36 | 0 / 0 / 0 | 0 / 135 / 130 | 0 / 119 / 109 |
| ch37 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch38 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 1 / 0 |
| ch39 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch40 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 0 / 0 |
| ch41 | 65 / 65 / 65 | 74 / 74 / 74 | 58 / 58 / 58 |
| ch42 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch43 | 0 / 0 / 0 | 0 / 2 / 0 | 0 / 2 / 0 |
| ch44 | 4 / 4 / 4 | 8 / 8 / 8 | 0 / 0 / 0 |
| ch45 | 1 / 1 / 1 | 2 / 2 / 2 | 1 / 1 / 1 |
| ch46 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch47 | 1 / 1 / 1 | 0 / 0 / 0 | 1 / 1 / 1 |
| ch48 | 0 / 0 / 0 | 0 / 85 / 89 | 0 / 84 / 91 |
| ch49 | 0 / 0 / 0 | 1 / 1 / 1 | 0 / 0 / 0 |
| all | 76 / 83 / 80 | 115 / 1115 / 1070 | 72 / 1048 / 1004 |

| Channel | 0 ppm, 30 dB | +20 ppm, 30 dB | -20 ppm, 30 dB |
|---|---|---|---|
| ch00 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch01 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch02 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch03 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch04 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch05 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch06 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch07 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch08 | 0 / 0 / 0 | 0 / 77 / 86 | 0 / 67 / 67 |
| ch09 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch10 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 0 / 0 |
| ch11 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch12 | 0 / 0 / 0 | 0 / 3 / 3 | 0 / 13 / 12 |
| ch13 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch14 | 1 / 1 / 1 | 1 / 1 / 1 | 1 / 1 / 1 |
| ch15 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch16 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch17 | 0 / 0 / 0 | 0 / 121 / 121 | 0 / 83 / 83 |
| ch18 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch19 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch20 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch21 | 0 / 0 / 0 | 0 / 37 / 36 | 0 / 21 / 24 |
| ch22 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch23 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch24 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch25 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch26 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch27 | 0 / 0 / 0 | 0 / 1 / 0 | 0 / 1 / 0 |
| ch28 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch29 | 0 / 0 / 0 | 0 / 60 / 62 | 0 / 18 / 17 |
| ch30 | 0 / 0 / 0 | 0 / 3 / 3 | 0 / 0 / 0 |
| ch31 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch32 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch33 | 0 / 0 / 0 | 0 / 116 / 116 | 0 / 44 / 45 |
| ch34 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch35 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch36 | 0 / 0 / 0 | 0 / 42 / 44 | 0 / 42 / 43 |
| ch37 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch38 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch39 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch40 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch41 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch42 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch43 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch44 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch45 | 1 / 1 / 1 | 1 / 1 / 1 | 1 / 1 / 1 |
| ch46 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch47 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| ch48 | 0 / 0 / 0 | 0 / 6 / 5 | 0 / 3 / 2 |
| ch49 | 0 / 0 / 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| all | 2 / 2 / 2 | 2 / 469 / 478 | 2 / 294 / 295 |

Alignment results of the nine channels that miss, summed over the six points (960 starts per channel), first with the first detection and then with the second. +1 is a B delay one sample late (found - true = 1), and other is any larger error. The all row covers every channel.

| Channel | true | +1 | -1 | other | none |
|---|---|---|---|---|---|
| ch08 | 398 | 257 | 295 | 10 | 0 |
| ch12 | 490 | 2 | 0 | 468 | 0 |
| ch17 | 0 | 518 | 441 | 1 | 0 |
| ch21 | 142 | 130 | 93 | 595 | 0 |
| ch29 | 611 | 181 | 157 | 11 | 0 |
| ch30 | 262 | 7 | 4 | 687 | 0 |
| ch33 | 0 | 351 | 277 | 332 | 0 |
| ch36 | 0 | 163 | 165 | 632 | 0 |
| ch48 | 373 | 95 | 68 | 424 | 0 |
| all | 41445 | 1724 | 1508 | 3323 | 0 |

| Channel | true | +1 | -1 | other | none |
|---|---|---|---|---|---|
| ch08 | 389 | 259 | 312 | 0 | 0 |
| ch12 | 502 | 0 | 0 | 458 | 0 |
| ch17 | 0 | 517 | 443 | 0 | 0 |
| ch21 | 164 | 146 | 120 | 530 | 0 |
| ch29 | 610 | 189 | 161 | 0 | 0 |
| ch30 | 250 | 1 | 0 | 709 | 0 |
| ch33 | 0 | 350 | 286 | 324 | 0 |
| ch36 | 0 | 155 | 146 | 659 | 0 |
| ch48 | 357 | 73 | 55 | 475 | 0 |
| all | 41623 | 1696 | 1524 | 3157 | 0 |

Trials and fixed-point misses by alignment error in the second campaign:

| Error (found - true) | +20 ppm, 14.55 dB | -20 ppm, 14.55 dB | +20 ppm, 30 dB | -20 ppm, 30 dB | 0 ppm, 30 dB |
|---|---|---|---|---|---|
| -1 and +1 | 553, 553 | 557, 556 | 513, 419 | 525, 251 | 519, 0 |
| -2 and +2 | 188, 115 | 222, 115 | 234, 9 | 243, 12 | 237, 0 |
| -4 and +4 | 251, 236 | 243, 220 | 255, 24 | 256, 23 | 256, 0 |
| -5 and +5 | 53, 52 | 52, 37 | 48, 23 | 38, 7 | 37, 0 |

## What the misses show

Without clock offset a wrong B delay costs almost nothing. The template is estimated on the same misaligned samples, so the rake is matched to them, and at 13.05 dB the self-aligned runs lose 4 to 7 frames more than the pre-aligned run out of 8,000, at 30 dB none. With +-20 ppm the timing moves by about five samples over a maximum frame. After every odd sample of movement the bus looks like that of the opposite error, shifted by the error, and on a path near 0.5 GHz the finger sees its template inverted. At 14.55 dB every trial one sample off is lost, with about 90% of those 4 or 5 samples off and about half of those 2 off. At 30 dB an error of one sample still loses 48 to 82% of its frames, while errors of 2 and 4 samples, which shift a 0.5 GHz component by a whole period, lose 4 to 10%.

The loss sits on nine channels: the seven of r11_spectral and ch21 and ch29, which r11_fraction already showed to miss at many fractional positions. On ch17, ch33 and ch36 the chosen offset was never the true one in 960 starts. ch08, ch17 and ch29 are one sample off in every miss with the second detection, and ch12, ch30, ch36 and ch48 are mostly 2 to 5 samples off. At +20 ppm and 30 dB ch17 and ch33 lose 121 and 116 of 160 frames. The 41 other channels find the true offset in all but a few starts.

With the first detection, alignment on those 41 channels missed 54 and 57 of their 6,560 starts at 14.55 dB and 71 at 13.05 dB, mostly by 2 samples or more. In eight of the nine such starts on ch27 at 13.05 dB that were examined, the preamble began 16 to 78 symbols into the first alignment block, so the table of that block's detection held only one to three code periods of it. r11_arrival below reproduces these misses. At +-20 ppm they cost 47 and 50 frames (106 to 153 and 70 to 120 on the 41 channels). With the second detection the same channels missed 2 to 4 starts per point near the 1% points and none at 30 dB, and they lost 3, 2 and 0 frames more than pre-aligned at +20, -20 and 0 ppm.

## Decision

Alignment now takes the table of the second detection after a start. The block after the first detection lies inside the preamble, so the partly filled first block no longer sets the lag. The specification (Interleave alignment, and the reacquisition and preamble budgets), the model (FrontConfig::align_detection, default 2) and rx_front changed together. rx_front restarts the correlator one cycle after the first alignment detection at the block position that the line has reached, as it does for a late search_start, and interleave_align starts on the second detection. The cost is 124 symbols (1.24 µs) of alignment time, which leaves the reacquisition budget at t_LOCK + 0.53 ms to the HEADER state and t_LOCK + 0.66 ms to the first good frame after rounding, two flags and a block start term, and no multiplier or block RAM. The alignment block ends by the 13th code period of the alignment frame's preamble in the worst case.

The RTL was checked against the model with unit cases rx_front.offset, rx_front.zero_payload and rx_front.silent (B delays 41, 26 and 38, alignment block ending 124 symbols later than before) and the top-level scenarios drift_plus, drift_minus, capture, lock_loss and clock_random, all passing at a6f75d3. The new model test r11_arrival aligns the 41 channels at every offset at 13.05 dB with the preamble starting 30 to 100 symbols into the first block. It finds all 2,583 offsets with the second detection and misses 76 on 22 channels with `--align-block first`. At 12 dB it misses 2 (ch11, ch27).

The nine channels are not helped. r11 now finds 2715 of 3150 offsets (2717 before), r11_spectral 6 of 441 (8 before), and r11_fraction 2723 of 3150 on 11 channels (2697 on 16 before). All three stay listed misses.

## Checks of the change

`make test` on a clean clone of commit 67809a8 (the RTL and model of a6f75d3 with the documents) passed every stage but fourstate, which hit its 900 s limit while sharing 3 cores with the rest of the run and two place and route jobs. `make fourstate`, then `make pack mutants`, run alone on the same build folder passed, with the planted unknown caught, the pin check passing and all 5 live mutants caught. The model tests gave 16 passes and the 4 listed misses, the unit tests 48 passes and the listed miss reset_ctrl.edge_start, and all 13 top-level scenarios passed, with clock_stop measuring 1276.6 µs from clock return to link. Synthesis reported 45,084 LUT, 96 EBR and 110 multipliers. The new assertion in rx_front, that the line carries a symbol in the cycle that restarts the alignment block, was seen to fire in rx_front.offset on a copy with its condition inverted.

rx_front was placed and routed out of context (`flow/ooc/rx_front.sh`, 133 MHz target) at commit b271dd9 and at the base commit c8d1581 on seeds 1 and 2:

| Commit | LUT4 | FF | Seed 1 | Seed 2 |
|---|---|---|---|---|
| c8d1581, first detection | 5,133 | 15,410 | 146.43 MHz | 151.54 MHz |
| b271dd9, second detection | 5,129 | 15,412 | 155.91 MHz | 166.09 MHz |

The difference between the commits lies within the spread between seeds. Router times varied as much: 147 s and 689 s for the base commit, 2,692 s and 82 s for the change, on a machine shared with other place and route runs.

## Rules compared and not taken

The tool align_rules aligns every channel at every offset once and counts the misses of each rule. At a6f75d3, with --ebn0 30 and then 13.05:

    align_rules --channels tests/cases/channels --ebn0 30 --threads 2 --channel-list

| Rule | Wrong of 3150, 30 dB | On the seven | On the other 43 | Wrong of 3150, 13.05 dB | On the other 43 |
|---|---|---|---|---|---|
| Pair rule, first detection | 432 | 348 | 84 | 459 | 104 |
| Pair rule, second detection | 427 | 346 | 81 | 427 | 83 |
| Path energy over L* and L* + 1 | 1,621 | 328 | 1,293 | 1,615 | 1,285 |
| Path energy over every offset | 2,787 | 387 | 2,400 | 2,754 | 2,362 |
| Pair rule with neighbours 1/2 and 1/8 | 321 | 262 | 59 | 342 | 82 |

The 81 misses of the second detection on the other 43 channels at 30 dB are ch21 (54) and ch29 (27), and at 13.05 dB ch10 adds 2. Picking the candidate whose interleaved profile gives the most energy to the eight windows of the path selection fails on nearly every channel. The 20-sample estimate window holds the whole pulse for several neighbouring lags, and a lag that moves the B samples of the pulse edge into the window scores higher than the true one, so this energy does not measure what the rake loses under drift. The pair rule with neighbours resolves ch29 at 30 dB and part of ch12, ch17 and ch48, but at 13.05 dB it misses on seven channels that the pair rule resolves there (ch24 9 of 63 offsets, ch31 5, ch11, ch13 and ch32 3 each, ch26 and ch41 1 each), and it is close to the binomial filter 1 5 10 10 5 1 over S that runs/fer-2.md found to miss on 28 channels at 13.5 dB. Scores limited to a window around the peak and scores over the magnitudes of the profiles were also tried outside the repository. Neither resolved the nine channels, and the magnitude scores failed on most of the others.

Each ADC alone samples at 1 GS/s, so a wrong offset of one sample turns the interleaved profile near 0.5 GHz into its mirror about 0.5 GHz with the same envelope. Any rule that reads the alignment table must then know on which side of 0.5 GHz the channel's energy lies, and on these nine channels the channel set puts it on both sides.

## Not covered

The self-aligned runs seek no 1% crossing. At 0 ppm the self-aligned FER at 13.05 dB is 1.00%, so the 0 ppm crossing moves by less than the width of its interval. At +-20 ppm the nine channels lose 20 to 33% of their frames at 30 dB (ch17 76% at +20 ppm), so the link does not reach 1% FER over the channel set with self-alignment at any Eb/N0 run. The float receiver took the fixed receiver's B delay and has no alignment of its own, so the runs compare the two receivers on the same alignment only. Only 1500-byte frames, one arrival model of the alignment preamble and clock offsets of 0 and +-20 ppm were run. The two pre-aligned misses at 30 dB (ch45 job 3845 and ch14 job 5214, header errors at all three offsets) were not investigated. The rake could be made tolerant of a B delay one sample off, for example by a realignment after failed frames, but that needs a frame status that rx_front does not receive and was not tried.
