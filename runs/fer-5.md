# Fifth frame error rate campaign: the receiver of release 1.1

`make fer` and `make -C model fer-self` were run with the running-template rule of the specification (running_tracking() in the model, `--tracking running`) and the edge window alignment, which the RTL implements. From this commit both targets select that rule; fer-windowed and fer-self-windowed keep the campaigns of release 1.0. The points are those of runs/fer-3.md and runs/fer-4.md, except that the +-20 ppm curve now starts at 12 dB, so that it holds the 1% point of the running rule.

## Runs

Both targets ran on commit b379cac, again on 005eb4b, which has the same model files, and again on b037236, the commit of release 1.1 (runs/release-3.md), whose model adds tools and options that are off by default. Each ran with 5 threads on a machine shared with place and route runs, and the three runs printed the same FER, crossing and loss lines.

    make fer FER_THREADS=5
    make -C model fer-self FER_THREADS=5

The three fer commands took 277, 665 and 220 s, and the three fer-self commands 124, 123 and 121 s. `make fer` ends with exit status 2, because its last run, 23 to 27 dB, finds no 1% crossing, as in runs/fer-3.md.

## Pre-aligned curves

| Eb/N0 (dB) | 0 ppm, fixed (float) | +-20 ppm alternate, fixed (float) |
|---|---|---|
| 12.0 | 2.28% (2.29%) | 2.31% (2.29%) |
| 12.5 | 1.65% (1.66%) | 1.26% (1.29%) |
| 13.0 | 1.15% (1.10%) | 0.99% (0.90%) |
| 13.5 | 0.54% (0.48%) | 0.56% (0.50%) |
| 14.0 | 0.18% (0.14%) | 0.14% (0.13%) |
| 14.5 | | 0.075% (0.050%) |
| 15.0 | | 0.050% (0.050%) |
| 23, 25, 27 | | 0, 0, 0 (0, 0, 1 frame) |

| 1% point | Fixed | Float | Loss | Release 1.0 (runs/fer-3.md) |
|---|---|---|---|---|
| 0 ppm | 13.09 dB (12.92 to 13.26) | 13.06 dB (12.88 to 13.21) | 0.04 dB | 13.05 dB |
| +-20 ppm alternate | 12.97 dB (12.57 to 13.21) | 12.85 dB (12.58 to 13.12) | 0.12 dB | 14.55 dB |

The 0 ppm point is 0.04 dB above that of release 1.0, within the 0.1 dB allowed, and the +-20 ppm point is 1.58 dB below it. The fixed-point loss is 0.04 and 0.12 dB against the 1 dB limit.

## Self-aligned points

Missed frames of 8,000 of the fixed receiver (float in parentheses), each trial aligned on an earlier preamble as after a start, beside the same trial pre-aligned:

| Point | Pre-aligned | Self-aligned | Release 1.0 self-aligned (runs/fer-4.md) |
|---|---|---|---|
| 0 ppm, 13.05 dB | 82 (76) | 85 (79) | 80 (81) |
| +20 ppm, 14.55 dB | 17 (16) | 25 (26) | 1,070 (1,060) |
| -20 ppm, 14.55 dB | 1 (2) | 4 (5) | 1,004 (1,000) |
| 0 ppm, 30 dB | 3 (1) | 3 (1) | 2 (1) |
| +20 ppm, 30 dB | 3 (1) | 4 (2) | 478 (473) |
| -20 ppm, 30 dB | 2 (1) | 2 (1) | 295 (279) |

    FER 14.55 dB: fixed 0.00213 pre-aligned, 0.00313 self-aligned; float 0.00200 pre-aligned, 0.00325 self-aligned; 863 alignments off the true offset, 0 frames synthesised again
    FER 30.00 dB: fixed 0.00038 pre-aligned, 0.00050 self-aligned; float 0.00013 pre-aligned, 0.00025 self-aligned; 855 alignments off the true offset, 0 frames synthesised again

(+20 ppm.) At 30 dB the losses are single frames on ch02, ch14 and ch45, lost pre-aligned as well, and one frame of ch36 at +20 ppm, lost only self-aligned with the B delay off. About 860 of 8,000 alignments per point end off the true offset, nearly all by one sample, and no start is more than 3 samples off.

## Not run

The self-aligned curves and their 1% points at +-20 ppm were not run again here; runs/track-5.md gives them for the same model (13.90 and 12.52 dB at +20 and -20 ppm, 12.97 dB at 0 ppm).
