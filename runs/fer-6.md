# Sixth frame error rate campaign: acquisition blocks of five code periods

`make fer` and `make -C model fer-self` were run on d26273a, whose correlator takes the samples of the first four code periods of a 155-symbol block and starts the first search block after a frame end at n_e + 77 (runs/acq-1.md). Both ran with 6 threads on a machine shared with test runs.

    make -C model fer FER_THREADS=6
    make -C model fer-self FER_THREADS=6

The three fer commands took 275, 362 and 172 s, and the three fer-self commands 139, 130 and 117 s. `make fer` ends with exit status 2, because its last run finds no 1% crossing.

## Pre-aligned curves

| Eb/N0 (dB) | 0 ppm, fixed (float) | +-20 ppm alternate, fixed (float) |
|---|---|---|
| 12.0 | 2.18% (2.20%) | 2.18% (2.16%) |
| 12.5 | 1.89% (1.83%) | 1.41% (1.38%) |
| 13.0 | 1.13% (1.18%) | 0.94% (0.89%) |
| 13.5 | 0.53% (0.50%) | 0.44% (0.48%) |
| 14.0 | 0.16% (0.14%) | 0.15% (0.15%) |
| 14.5 | | 0.038% (0.075%) |
| 15.0 | | 0.013% (0.013%) |
| 23, 25, 27 | | 0, 0, 0 (0, 0, 0) |

| 1% point | Fixed | Float | Loss | Release 1.1 (runs/fer-5.md) | Release 1.0 (runs/fer-3.md) |
|---|---|---|---|---|---|
| 0 ppm | 13.08 dB (12.92 to 13.24) | 13.09 dB (12.96 to 13.24) | -0.02 dB | 13.09 dB | 13.05 dB |
| +-20 ppm alternate | 12.92 dB (12.68 to 13.12) | 12.86 dB (12.64 to 13.10) | 0.06 dB | 12.97 dB | 14.55 dB |

Both points are within 0.1 dB of release 1.0 or below it, and the fixed-point loss is within the 1 dB limit.

## Self-aligned points

Missed frames of 8,000 of the fixed receiver (float in parentheses):

| Point | Pre-aligned | Self-aligned | Release 1.1 self-aligned |
|---|---|---|---|
| 0 ppm, 13.05 dB | 71 (73) | 72 (74) | 85 (79) |
| +20 ppm, 14.55 dB | 14 (15) | 23 (23) | 25 (26) |
| -20 ppm, 14.55 dB | 1 (2) | 2 (4) | 4 (5) |
| 0 ppm, 30 dB | 0 (0) | 0 (0) | 3 (1) |
| +20 ppm, 30 dB | 0 (0) | 0 (0) | 4 (2) |
| -20 ppm, 30 dB | 0 (0) | 0 (0) | 2 (1) |

    FER 30.00 dB: fixed 0.00000 pre-aligned, 0.00000 self-aligned; float 0.00000 pre-aligned, 0.00000 self-aligned; 858 alignments off the true offset, 0 frames synthesised again

(+20 ppm.) 842 to 879 of 8,000 alignments per point end off the true offset, against about 860 for release 1.1.

## Not run

The self-aligned curves of `make -C model fer-running` were not run again.
