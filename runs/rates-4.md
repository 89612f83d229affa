# Rate runs with application header version 2

The trains of `make rates` were run again once the payload datagrams carried the finger fields. A 40-byte header moves the split of a maximum frame from 1,456 and 44 bytes to 1,432 and 68 bytes and lengthens its two datagrams by 48 byte times in all. Every train still delivers all of its frames at 90.368 Mb/s, and the worst latency with a capture read out during the train rose from 5.09 µs to 5.33 µs, below the 6.32 µs that the specification derives (Budgets) and the 10 µs limit.

## Run

The testbench, cases and RTL are those of commit 22515e7. The trains ran on four cores of a machine shared with place and route runs, beside the line coverage run of the same commit, in a build folder used before:

    taskset -c 11-14 make rates BUILD=... RATES_JOBS=3

`make rates` took 1,167 s and passed ("6 passed, 0 known misses, 0 problems"), and each of its four planted runs was caught with every message it must show. Every train also compared the sequence number and the finger fields of each delivered frame with the model:

    finger fields and sequence numbers of 101 delivered frames compared with the model
    train: 101 frames, 101 delivered, payload rate 90.368 Mb/s over 13279.000 us, latency worst 0.742 us mean 0.735 us, gaps 2.000 to 2.000 us

## Results

The version 1 figures are those of runs/rates-3.md (commit d4c1af1).

| Scenario | Offset | Channel | B delay | Delivered | Payload rate | Worst latency, version 1 | Worst latency, version 2 | Tap moves | Wall time |
|---|---|---|---|---|---|---|---|---|---|
| rates_plus | +20 ppm | ch44 | 27 | 101 of 101 | 90.368 Mb/s | 0.732 µs | 0.742 µs | 1,957 | 461 s |
| rates_minus | -20 ppm | ch44 | 39 | 101 of 101 | 90.368 Mb/s | 0.731 µs | 0.743 µs | 2,011 | 466 s |
| rates_ch41 | -20 ppm | ch41 | 39 | 101 of 101 | 90.368 Mb/s | 0.732 µs | 0.744 µs | 2,166 | 467 s |
| rates_capture_minus | -20 ppm | ch44 | 39 | 24 of 24 | 90.368 Mb/s | 5.087 µs | 5.327 µs | 477 | 153 s |

In rates_capture_minus the capture (360 packets, 9,216 symbols) was read out from 966.9 to 2,869.3 µs while 14 train frames arrived, 1.90 ms in all, against 1.91 ms derived for full payload load with the 40-byte header. The latency of a train frame that finds eth_tx idle moved by about 10 ns between the two commits. The 24 header bytes are sent after the first preamble nibble, so they do not enter that figure, and the cause of the difference was not looked into.

## Not checked

- rates_short and rates_capture_plus passed, but their logs were overwritten by the planted runs of the same target, which share their folders, so their figures are not given here.
- `make rates-set` was not run with version 2.

## Later history

`make rates-set` ran with header version 2 in the release run of 99fa959 and gave 6 passed and 13 listed misses. Every train delivered exactly as many frames as with version 1 in the release run of 77d7177, with worst latencies of 0.729 to 0.744 µs (runs/release-2.md). The specification (Budgets) gives 0.39 µs more for the worst interleaving with the 40-byte header (6.32 µs) and a payload load of 10.3 percent of the link in place of 10.0. The padding branch of eth_tx was removed, because no payload datagram is shorter than the Ethernet minimum now.
