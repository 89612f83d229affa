# Rate runs with the running template and the edge window alignment

`make rates` and `make rates-set` were run on the RTL of the running template (Weight and tap updates in the specification) and the edge window rule of interleave alignment. Every one of the 23 trains of `make rates-set` delivers 101 of 101 maximum frames at 90.368 Mb/s, among them the ten trains in which alignment sets a B delay one sample off. On release 1.0 the same trains gave 6 that delivered every frame and 13 that lost 4 to 101 frames to a wrong B delay (runs/release-2.md). The miss list of `make rates-set` is now empty.

## Runs

Both targets ran on commit 28c2d2f, one after the other in one build folder, on a machine shared with place and route runs:

    make rates RATES_JOBS=3
    make rates-set RATES_JOBS=5      (tests/top/rates_set_misses.txt emptied in the working tree)

`make rates` passed ("6 passed, 0 known misses, 0 problems"), with its four planted runs caught with every message they must show. `make rates-set` gave "23 passed, 0 known misses, 0 problems" against the empty miss list. Each train took 266 to 302 s of wall time. The emptied list was committed as b379cac, which changes no RTL or testbench file.

## Results

Every train also compared the sequence number and finger fields of each delivered frame with the model, and every tap move with its lag (worst 12 symbols in all 29 trains).

| Train | B delay set (true) | Delivered | Payload rate | Worst latency | Tap moves | Release 1.0 delivered |
|---|---|---|---|---|---|---|
| ch03 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 3,483 | 101 |
| ch03 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 2,178 | 101 |
| ch08 at -20 ppm | 40 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 4,998 | 0 |
| ch08 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 2,429 | 101 |
| ch10 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 4,123 | not in the set |
| ch10 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 2,970 | not in the set |
| ch12 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.735 µs | 5,021 | 87 |
| ch12 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 3,098 | 97 |
| ch17 at -20 ppm | 38 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 6,213 | 34 |
| ch17 at +20 ppm | 28 (27) | 101 of 101 | 90.368 Mb/s | 0.741 µs | 4,536 | 2 |
| ch21 at -20 ppm | 40 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 3,806 | 1 |
| ch21 at +20 ppm | 26 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 2,305 | 69 |
| ch29 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.734 µs | 4,874 | not in the set |
| ch29 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 1,966 | not in the set |
| ch30 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.736 µs | 4,985 | 60 |
| ch30 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 4,109 | 75 |
| ch33 at -20 ppm | 40 (39) | 101 of 101 | 90.368 Mb/s | 0.740 µs | 6,689 | 56 |
| ch33 at +20 ppm | 26 (27) | 101 of 101 | 90.368 Mb/s | 0.743 µs | 3,589 | 0 |
| ch36 at -20 ppm | 40 (39) | 101 of 101 | 90.368 Mb/s | 0.737 µs | 7,167 | 101 |
| ch36 at +20 ppm | 26 (27) | 101 of 101 | 90.368 Mb/s | 0.740 µs | 5,799 | 2 |
| ch41 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.743 µs | 3,860 | 101 |
| ch48 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.737 µs | 5,392 | 101 |
| ch48 at +20 ppm | 26 (27) | 101 of 101 | 90.368 Mb/s | 0.742 µs | 6,939 | 86 |

`make rates` on the same commit:

| Train | B delay set (true) | Delivered | Payload rate | Worst latency | Tap moves |
|---|---|---|---|---|---|
| rates_plus, ch44 at +20 ppm | 27 (27) | 101 of 101 | 90.368 Mb/s | 0.742 µs | 1,647 |
| rates_minus, ch44 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.739 µs | 4,035 |
| rates_ch41, ch41 at -20 ppm | 39 (39) | 101 of 101 | 90.368 Mb/s | 0.740 µs | 6,005 |
| rates_short, ch44 at +20 ppm | 27 (27) | 10 of 10 | 90.369 Mb/s | 0.743 µs | |
| rates_capture_plus, a capture read out during the train | 27 (27) | 24 of 24 | 90.368 Mb/s | 5.334 µs | |
| rates_capture_minus, the same at -20 ppm | 39 (39) | 24 of 24 | 90.368 Mb/s | 5.327 µs | |

In both capture trains the capture (360 packets, 9,216 symbols) was read out from 966.9 to 2,869.3 µs while 14 train frames arrived.

The edge window rule sets a B delay one sample off in ten of the 23 trains, where the pair rule of release 1.0 was off by up to 4 samples in 13. With the running template that costs no frame. The trains make more tap moves than with the windowed rule of release 1.0 (1,647 against 1,957 on rates_plus, but 4,035 against 2,011 on rates_minus and up to 7,167 on ch36), The trains do not record the direction of each move against the drift, so how many of these moves go against it was not measured here. In the rx_back unit cases about a third do (README known issues).

## Not checked

- The tap move counts of rates_short and the capture trains were not kept, because the planted runs of `make rates` overwrote their logs.
- Trains at other Eb/N0 than 22 dB and trains started in the middle of a preamble were not run through the RTL.
