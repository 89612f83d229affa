# Rate runs across the channel set, and capture readout under load

The trains of maximum frames with 2 µs gaps at +20 and -20 ppm were taken from ch44 and ch41 to ten more channels of the set, and a whole capture was read out while a train ran. Every train delivers all 101 frames at 90.368 Mb/s when interleave alignment sets the true B delay, and loses frames in every train where it does not. The RTL matched the model on every traced symbol in all of them, so the losses come from the alignment rule and not from the RTL.

## Runs

The testbench, cases and targets are those of commit d4c1af1. The trains ran on three cores of a machine shared with place and route runs (load average about 28 on 15 cores), each Verilator process on one thread:

    TOP_VERILATOR_FLAGS="-j 1" make rates BUILD=build RATES_JOBS=3
    TOP_VERILATOR_FLAGS="-j 1" make rates-set BUILD=build RATES_JOBS=3

`make rates` took 1,145 s and passed ("6 passed, 0 known misses, 0 problems"). `make rates-set` took 2,398 s and failed on 14 of its 19 trains. With those 14 listed in tests/top/rates_set_misses.txt (commit 328b6b6), flow/verdict.py over the same summary reads "5 passed, 14 known misses, 0 problems". A 101-frame train took 273 to 709 s of wall time.

Both targets were run again in an empty build folder from commit 4b32604, whose testbench sources compile to the same testbench, with the same command on a less loaded machine. `make rates` passed in 782 s, and `make rates-set` ended with "5 passed, 14 known misses, 0 problems" in 2,187 s. The alignment, train, capture and scenario summary lines of all 22 trains and both capture runs were identical to those of the first runs.

The model screen of "First rate runs in Verilator" was run again with the windowed rule over all 50 channels, one 100-frame train per channel and offset after an alignment frame, with the B offsets of the trains (script of commit d4c1af1):

    tests/top/rates_screen.sh build/screen/plus 100 "ch00 ch01 ... ch49" 22 20 21 5
    tests/top/rates_screen.sh build/screen/minus 100 "ch00 ch01 ... ch49" 22 -20 21 -7

Interleave alignment alone was counted over 200 starts per channel and offset, each with its own noise and a random fractional pulse position, and the pin vectors of each failing train were run through the model with the B delay forced (tests/top/rates_probe.cpp of commit 41788ee, built as the screen builds it):

    rates_probe --align tests/cases/channels 22 20 5 200
    rates_probe --align tests/cases/channels 22 -20 -7 200
    rates_probe --pins build/tb/rates/rates_ch17_plus 474.6 14006.6 27 28

The model test r11_fraction was run once more for its misses by channel (`model_test --channels tests/cases/channels r11_fraction`).

## Operating point

All runs use 22 dB, the Eb/N0 of the earlier rate runs. It lies about 7.5 dB above the 1% FER point of the windowed rule at +-20 ppm over the set (14.55 dB, runs/fer-3.md), and the FER campaign lost no frame from 23 to 27 dB at +-20 ppm. A frame lost at 22 dB therefore points at something other than noise, and keeping the point lets the results be compared with the earlier runs. The +20 ppm trains use a B offset of +5 (true B delay 27) and the -20 ppm trains -7 (true B delay 39).

## Model screen

Each cell gives the train frames lost of 100 and, in parentheses, the B delay that alignment set. Where frames were lost, the same samples were run again with the true B delay. The last two columns count the starts of 200 in which alignment alone found the true B delay.

| Channel | Lost at +20 ppm (B delay) | Lost at -20 ppm (B delay) | True B delay found, +20 ppm | True B delay found, -20 ppm |
|---|---|---|---|---|
| ch00 | 0 (27) | 0 (39) | 200 | 200 |
| ch01 | 0 (27) | 0 (39) | 200 | 200 |
| ch02 | 0 (27) | 0 (39) | 200 | 200 |
| ch03 | 0 (27) | 0 (39) | 200 | 200 |
| ch04 | 0 (27) | 0 (39) | 200 | 200 |
| ch05 | 0 (27) | 0 (39) | 200 | 200 |
| ch06 | 0 (27) | 0 (39) | 200 | 200 |
| ch07 | 0 (27) | 0 (39) | 200 | 200 |
| ch08 | 0 (27) | 0 (39) | 66 | 77 |
| ch09 | 0 (27) | 0 (39) | 200 | 200 |
| ch10 | 0 (27) | 0 (39) | 199 | 199 |
| ch11 | 0 (27) | 0 (39) | 200 | 200 |
| ch12 | 0 (27) | 9 (37), 0 with 39 | 98 | 107 |
| ch13 | 0 (27) | 0 (39) | 200 | 200 |
| ch14 | 0 (27) | 0 (39) | 200 | 200 |
| ch15 | 0 (27) | 0 (39) | 200 | 200 |
| ch16 | 0 (27) | 0 (39) | 200 | 200 |
| ch17 | 97 (28), 0 with 27 | 70 (40), 0 with 39 | 0 | 0 |
| ch18 | 0 (27) | 0 (39) | 200 | 200 |
| ch19 | 0 (27) | 0 (39) | 200 | 200 |
| ch20 | 0 (27) | 0 (39) | 200 | 200 |
| ch21 | 29 (29), 0 with 27 | 100 (38), 0 with 39 | 37 | 32 |
| ch22 | 0 (27) | 0 (39) | 200 | 200 |
| ch23 | 0 (27) | 0 (39) | 200 | 200 |
| ch24 | 0 (27) | 0 (39) | 200 | 200 |
| ch25 | 0 (27) | 0 (39) | 200 | 200 |
| ch26 | 0 (27) | 0 (39) | 200 | 200 |
| ch27 | 0 (27) | 0 (39) | 200 | 200 |
| ch28 | 0 (27) | 0 (39) | 200 | 200 |
| ch29 | 0 (27) | 0 (39) | 129 | 131 |
| ch30 | 20 (23), 0 with 27 | 45 (35), 0 with 39 | 57 | 40 |
| ch31 | 0 (27) | 0 (39) | 200 | 200 |
| ch32 | 0 (27) | 0 (39) | 200 | 200 |
| ch33 | 60 (23), 0 with 27 | 72 (35), 0 with 39 | 0 | 0 |
| ch34 | 0 (27) | 0 (39) | 200 | 200 |
| ch35 | 0 (27) | 0 (39) | 200 | 200 |
| ch36 | 100 (28), 0 with 27 | 70 (34), 0 with 39 | 0 | 0 |
| ch37 | 0 (27) | 0 (39) | 200 | 200 |
| ch38 | 0 (27) | 0 (39) | 200 | 200 |
| ch39 | 0 (27) | 0 (39) | 200 | 200 |
| ch40 | 0 (27) | 0 (39) | 200 | 200 |
| ch41 | 0 (27) | 0 (39) | 200 | 200 |
| ch42 | 0 (27) | 0 (39) | 200 | 200 |
| ch43 | 0 (27) | 0 (39) | 200 | 200 |
| ch44 | 0 (27) | 0 (39) | 200 | 200 |
| ch45 | 0 (27) | 0 (39) | 200 | 200 |
| ch46 | 0 (27) | 0 (39) | 200 | 200 |
| ch47 | 0 (27) | 0 (39) | 200 | 200 |
| ch48 | 0 (27) | 0 (39) | 62 | 76 |
| ch49 | 0 (27) | 0 (39) | 200 | 200 |

44 channels lose no frame at either offset. ch12, ch17, ch21, ch30, ch33 and ch36 lose frames, always with a wrong B delay, and none of them loses a frame on the same samples with the true one. The alignment count shows more than the single screen start does. On ch17, ch33 and ch36 alignment never found the true delay, on ch08, ch12, ch21, ch30 and ch48 it found it in 16 to 54% of the starts, on ch29 in about 65% and on ch10 in 199 of 200. ch08, ch10, ch29 and ch48 lose nothing in the screen because its one start happened to align on them. The same counts at 40 dB on the ten channels that miss (ch08 65 of 200 at +20 ppm, ch21 39, ch29 130, ch17, ch33 and ch36 0) show that the misses do not come from noise but from the fractional position of the pulses. ch21, ch29 and ch10 are not among the seven channels of the model test r11, which fixes the fractional position at 0.25 samples. The model test r11_fraction, with random positions at 13.5 dB, misses on them as well (ch21 on 57, ch29 on 33 and ch10 on 7 of 63 offsets), and on a few offsets of ch11, ch13, ch20, ch27, ch31 and ch32, which this screen did not show at 22 dB.

## Top-level trains

| Scenario | Offset | Channel | B delay (true) | Delivered | Payload rate at RGMII | Worst latency | Tap moves | Wall time |
|---|---|---|---|---|---|---|---|---|
| rates_plus | +20 ppm | ch44 | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.732 µs | 1,973 | 709 s |
| rates_minus | -20 ppm | ch44 | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.731 µs | 2,011 | 694 s |
| rates_ch41_plus | +20 ppm | ch41 | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.733 µs | 1,921 | 304 s |
| rates_ch41 | -20 ppm | ch41 | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.732 µs | 2,164 | 703 s |
| rates_ch03_plus | +20 ppm | ch03 | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.727 µs | 1,755 | 385 s |
| rates_ch03_minus | -20 ppm | ch03 | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.727 µs | 1,944 | 357 s |
| rates_ch08_plus | +20 ppm | ch08 | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.727 µs | 1,417 | 376 s |
| rates_ch08_minus | -20 ppm | ch08 | 40 (39) | 0 of 101 | none | | 1,470 | 384 s |
| rates_ch12_plus | +20 ppm | ch12 | 29 (27) | 95 of 101 | 84.946 Mb/s | 0.729 µs | 2,187 | 304 s |
| rates_ch12_minus | -20 ppm | ch12 | 37 (39) | 88 of 101 | 78.620 Mb/s | 0.727 µs | 2,637 | 286 s |
| rates_ch17_plus | +20 ppm | ch17 | 28 (27) | 2 of 101 | 2.582 Mb/s | 0.721 µs | 2,806 | 302 s |
| rates_ch17_minus | -20 ppm | ch17 | 38 (39) | 34 of 101 | 29.822 Mb/s | 0.726 µs | 3,969 | 273 s |
| rates_ch21_plus | +20 ppm | ch21 | 29 (27) | 70 of 101 | 62.354 Mb/s | 0.729 µs | 3,092 | 335 s |
| rates_ch21_minus | -20 ppm | ch21 | 40 (39) | 1 of 101 | none | 0.722 µs | 2,083 | 303 s |
| rates_ch30_plus | +20 ppm | ch30 | 31 (27) | 76 of 101 | 67.776 Mb/s | 0.731 µs | 1,768 | 370 s |
| rates_ch30_minus | -20 ppm | ch30 | 43 (39) | 61 of 101 | 55.327 Mb/s | 0.730 µs | 1,640 | 360 s |
| rates_ch33_plus | +20 ppm | ch33 | 26 (27) | 0 of 101 | none | | 1,798 | 362 s |
| rates_ch33_minus | -20 ppm | ch33 | 40 (39) | 55 of 101 | 51.367 Mb/s | 0.730 µs | 2,622 | 371 s |
| rates_ch36_plus | +20 ppm | ch36 | 26 (27) | 2 of 101 | 1.481 Mb/s | 0.728 µs | 1,807 | 339 s |
| rates_ch36_minus | -20 ppm | ch36 | 44 (39) | 28 of 101 | 25.154 Mb/s | 0.727 µs | 1,053 | 359 s |
| rates_ch48_plus | +20 ppm | ch48 | 23 (27) | 86 of 101 | 76.813 Mb/s | 0.728 µs | 3,213 | 308 s |
| rates_ch48_minus | -20 ppm | ch48 | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.729 µs | 4,386 | 291 s |

The limits are 90 Mb/s and 10 µs. Each train is 101 frames from the first frame after alignment (474.6 µs) to 14,016.6 µs, and a full train spans 13,279.0 µs at the pins. A rate over fewer than two delivered frames is not defined, and a lower rate comes from the frames lost. Every delivered frame equalled its transmitted frame and kept the 10 µs limit, with a worst latency of 0.721 to 0.733 µs per train. The worst tap lag was 12 symbols in every train, and the frame counters read over SPI equalled the model's counts. All of the about 1.29 million traced symbols of each train matched the model, so every frame that the RTL lost, the model lost on the same symbols. The train lines of two of the runs read:

    rates_ch41_plus train: 101 frames, 101 delivered, payload rate 90.368 Mb/s over 13279.008 us, latency worst 0.733 us mean 0.724 us, gaps 2.000 to 2.000 us
    rates_ch17_plus train: 101 frames, 2 delivered, payload rate 2.582 Mb/s over 4647.648 us, latency worst 0.721 us mean 0.720 us, gaps 2.000 to 2.000 us

The eight trains in which alignment set the true B delay delivered every frame, on ch03, ch08, ch41, ch44 and ch48. The 14 with a wrong B delay lost from 6 to all 101 frames, and every lost frame was a frame check error (core status of rates_ch08_minus: "0 good, 0 dropped, 0 header errors, 101 CRC errors").

## Cause of the lost frames

The fixed-point model was run from the first sample of each failing train's own pin vectors, searching with a forced B delay. With the true B delay it lost none of the 101 train frames in any of the 14 trains. With the B delay that the RTL had chosen it lost about as many as the RTL did, for example 98 of 101 on rates_ch17_plus (RTL 99), 6 on rates_ch12_plus (RTL 6, frames 5, 8, 34, 66, 69 and 95 in both) and 42 on rates_ch30_minus (RTL 40). The model starts at sample 0 and not at the word where the RTL aligner started, so its symbol timing differs slightly and small differences are expected. Alignment run by the model on those vectors from sample 0 chose other delays than the RTL did on 13 of the 14 (for example 39 on rates_ch08_minus, where the RTL set 40), which agrees with the counts above: the B delay depends on where the aligner starts against the pulse.

The tap moves do not separate the two groups. The trains that delivered every frame moved their fingers 1,417 to 4,386 times (ch48 at -20 ppm the most), the failing ones 1,053 to 3,969 times, and the worst tap lag was 12 symbols in both.

So the frames are lost because interleave alignment sets a wrong B delay (item 4 of the known issues for the seven channels), and tracking at +-20 ppm loses none of them once B is right. Some wrong delays cost little or nothing (the model lost none with 41 on rates_ch36_minus), others all frames (40 on ch08 at -20 ppm). No fault of the RTL was found, and the RTL was not changed.

## Capture readout under load

rates_capture_plus and rates_capture_minus run 30 maximum frames with 2 µs gaps on ch44 at 22 dB, and write TRIGGER 900 µs into the run with the reset post-trigger count of 4,608 symbols. The capture was read out while the train went on.

| Scenario | Offset | Train delivered | Payload rate | Capture | Readout | Train frames during readout | Their worst latency |
|---|---|---|---|---|---|---|---|
| rates_capture_plus | +20 ppm | 24 of 24 | 90.368 Mb/s | 360 packets, 9,216 symbols, bus symbols 72,387 to 81,602, byte for byte | 966.9 to 2,863.9 µs | 14 | 5.094 µs |
| rates_capture_minus | -20 ppm | 24 of 24 | 90.368 Mb/s | 360 packets, 9,216 symbols, bus symbols 72,389 to 81,604, byte for byte | 966.9 to 2,863.9 µs | 14 | 5.087 µs |

    rates_capture_plus train capture 0: 360 packets, 9216 symbols, read out from 966.931 to 2863.923 us, 14 train frames meanwhile, their latency worst 5.094 us
    capture 0: source 1, post 4608, 9216 symbols recorded, bus symbols 72387 to 81602, read out from 966.9 to 2863.9 us

The readout took 1.90 ms, the figure that the specification (Budgets) derives for full payload load. The worst latency rose from 0.73 µs to 5.09 µs where a train frame waited for a capture datagram, below the 5.92 µs derived in the specification (Budgets) and the 10 µs limit. Both runs passed every check of the capture scenario as well as the train checks.

## Planted checks

Every check of the train and of the capture under load failed once on a bad input in the same `make rates`:

    caught rates_short +drop_train_frame: never.reached.RGMII payload.rate
    caught rates_short +delay_train_frame: started.on.RGMII
    caught rates_gap: gap.after.train.frame payload.rate at.least.20.needed
    caught rates_capture_plus +wrong_capture_byte +cut_capture: sample.bytes.differ not.whole holds.9215.symbols not.inside.the.train 0.whole.captures

The last run reported "capture 0: 1 of 184320 sample bytes differ from bus symbols 72387 to 81602", "capture 0 not whole, 359 of 360 packets", "capture 0 holds 9215 symbols, the train needs 9216", the readout end moved to 3,719.851 µs past the last train frame at 3,718.851 µs, and "0 whole captures read out during the train, 1 needed".

## Not run or not checked

- Each train is one start per channel and offset, with the start phase, B offset and ADC phase of drift_plus and drift_minus. The alignment counts show that another start on ch08, ch12, ch21, ch29, ch30 or ch48 can go either way, so ch08 at +20 ppm and ch48 at -20 ppm, which passed at the top level, are not shown to pass on every start.
- 39 channels were screened in the model only, with one start each. ch10 and ch29 were not run at the top level.
- Only 22 dB was run. Offsets between 0 and 20 ppm were not run.
- The capture under load was run on ch44 only, with a register trigger and no trigger on acquisition, and each run holds one capture.
- The plants disturb the checker's own lists and not the RTL.
- No fix of the alignment rule was tried here. The RTL was not changed.
