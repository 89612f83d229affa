# Acquisition blocks without edges

A frame whose header fails is still on the air when its attempt ends, so the next search block can start within 30 symbols of the frame's real end. The first code period of a block took symbols from before the block through the correlator history. Over the silent gap after the frame those last chips filled only a few code phases, and the peak passed the detection test with a wrong code phase. The attempt that followed used up most of the next preamble, so a good frame 2 µs after a header error was lost, in the RTL and in the model alike. A search block whose last code period held only the first chips of a preamble failed the same way, with a partial cross-correlation at a wrong code phase (the 30 dB losses of runs/fer-5.md and runs/track-7.md).

## Fix

A block now lasts five code periods and takes the samples of its first four. The correlator sees zero in the fifth and between blocks, and the first search block after a frame end starts at n_e + 77, after 31 symbols of zeros (Receiver specification, Acquisition and Receiver states). Each sample that a block takes meets every code phase exactly once, so the table is the circular correlation of those samples with the code. A signal edge inside a block spreads over all 31 code phases, and a preamble that starts inside a block adds at its own code phase. Blocks that follow each other have zero history because of the fifth period. The 124 of the detection test stays, since the table still holds four code periods of samples. The model change is d26273a and the specification 21e7dc7.

A rule of three input periods in the 124-symbol block was tried first. It needs no change of block length, but it takes 1.25 dB less energy into every table, and alignment suffers. Over five seed sets of model test r11_arrival at 13.05 dB (seeds 9100, 20000, 30000, 40000 and 50000 for job 0), the starts aligned off the true offset were:

| Rule | 9100 | 20000 | 30000 | 40000 | 50000 | Total of 12,915 |
|---|---|---|---|---|---|---|
| Release 1.1, 124-symbol blocks with history | 0 | 0 | 1 | 3 | 2 | 6 |
| Three input periods in 124 symbols | 2 | 2 | 1 | 3 | 6 | 14 |
| Four input periods in 155 symbols | 2 | 1 | 0 | 0 | 1 | 4 |

The 155-symbol block was taken. r11_arrival, which asks that every one of its 2,583 starts align right, now misses 2 at its committed seeds (ch10 by one sample, ch27 by three) and is a listed miss. The seed sets show that neither rule holds every start at this level.

## Model results

`model_test header_gap` sends 700 pairs on a single path at 28 dB: a frame of 100 to 159 bytes with its header CRC-8 inverted, then a 16-byte frame 200 to 203 chips later. With `--history`, which runs the correlator of release 1.1, 2 of the 700 second frames are lost (pairs 201 and 546), and 4 at 31 dB. With the rule of the specification none is lost at either level.

`make fer` and `make -C model fer-self` on d26273a, 6 threads (runs/fer-6.md), against release 1.1 (runs/fer-5.md):

| Figure | Release 1.1 | 155-symbol blocks |
|---|---|---|
| Pre-aligned 1% point, 0 ppm, fixed | 13.09 dB | 13.08 dB |
| Pre-aligned 1% point, +-20 ppm alternate, fixed | 12.97 dB | 12.92 dB |
| Fixed-point loss, 0 and +-20 ppm | 0.04, 0.12 dB | -0.02, 0.06 dB |
| Frames lost at 30 dB, 0, +20 and -20 ppm, pre-aligned | 3, 3, 2 | 0, 0, 0 |
| Frames lost at 30 dB, 0, +20 and -20 ppm, self-aligned | 3, 4, 2 | 0, 0, 0 |

The ch31 train at seed 3 (`align_link --ebn0 22 --ppm -20 --starts 4 --frames 101 --seed 3 --rules none,true --tracking running --only ch31`) delivers all 404 frames, where release 1.1 lost one. That loss began with a block that held noise alone (runs/track-7.md), which the new rule does not address: the rate of detections on noise is that of the unchanged detection test, and this train is clean because the later search start moved the blocks.

## Not run

The trains of `make -C model trains-running` on all 50 channels and the other model campaigns of the Makefile were not run again with the new blocks.
