# Lane taps at a start, and the first frame after alignment

Two faults of the start-up were left open at release 1.0 (99fa959). After every sclk reset the DELAYF taps load 0 and walk to their register values at one tap per two sclk cycles, and a lane whose eye does not contain tap 0 delivers wrong bits until its tap arrives. In lane_deskew the first good frame after alignment was lost in the RTL and in the model alike, and the scenario exempted it.

## Lane taps

adc_capture was meant to hold its samples until every tap had first reached its setting, and the interface description said so. The hold compared each tap with its setting from the first sclk cycle after the release, when the configuration crossing still showed its reset value (tap 0), so every lane looked settled at tap 0 and the hold ended three cycles after the release. The gearbox writes then started at the core release, 0.2 us after the sclk release, while the taps still walked. Had the hold worked, it would have started each ADC's FIFO at its own time, 16 samples later per tap of difference, which is outside the B delay range from two taps on.

The compare of the first cycle is no longer used, adc_capture gives its first-settle flag to reset_ctrl, and RELEASE_SCLK now waits for the flags of both ADCs before the core is released. Both FIFOs therefore start together at the core release, with every tap at its setting. The hold costs up to 2.03 us (tap 127) in every start and in the reacquisition budget.

late_eye skews every lane by -525 to -750 ps with changes moved by up to 600 ps, so that no lane is clean at tap 0 (a scan window there must fail on all 32 lanes) and the taps written, 101 to 110 with PREVIOUS, lie in the eye of the previous bit time. It restarts the sample path with those taps, then stops both ADC clocks for 50 us at 900 us, and requires every good frame from the first one after each alignment to be delivered. The testbench now also fails on any word written into a sample FIFO between an sclk reset and the moment every DELAYF tap of that ADC equals its register value, in every scenario.

The scenario was run first on the RTL of 99fa959, in a worktree of that commit with the testbench of this change (top/run.sh late_eye):

    error: ADC 0: FIFO written 0.200 us after its sclk release with lane taps ffff still moving
    error: ADC 1: FIFO written 0.200 us after its sclk release with lane taps ffff still moving
    note: ADC 0: lane taps at their settings 1.792 us after the sclk release at 350.296 us, 160 FIFO words before
    receiver aligned at 559.335 us, 20 good frames after it
    receiver aligned at 1266.774 us, 29 good frames after it
    FAIL late_eye: ADC 0: FIFO written 0.200 us after its sclk release with lane taps ffff still moving; ...

It failed on the FIFO watch at both starts, and delivered every frame after both alignments. The frames survive because alignment never uses the blocks that the walk reaches. Bus symbol n holds samples of FIFO words up to n - 3, because of the 32-sample delay lines, so the 160 words taken during the walk reach the bus up to symbol 162. The correlator runs its first block from symbol 64 to 187, and alignment takes the table of the block after the first detection, from symbol 188 at the earliest, whose windows reach back to symbol 158. A walk to tap 110 therefore touches at most the first five windows of that table, and only when the first block already detects a preamble. That happened at the first start of late_eye: the sclk release came at 350.296 us, inside the preamble of frame 22 (349.38 to 359.30 us), the first block detected it, and the alignment block ended at 353.9 us (aligned at 559.335 us less 205.44 us), so five of its windows held walk samples. Every frame after the alignment was still delivered. A tap of 127 (2.03 us, about 183 words) would reach 29 symbols into the alignment block. The hazard is real at the largest taps, but late_eye shows it only through the watch, not in the frames. lane_deskew, whose taps go up to 78, fails on the watch at 99fa959 too.

With the change, in `make top` at 307538b:

    note: ADC 0: lane taps at their settings 1.792 us after the sclk release at 350.296 us, 0 FIFO words before
    note: ADC 1: lane taps at their settings 1.792 us after the sclk release at 1050.290 us, 0 FIFO words before
    receiver aligned at 567.536 us, 20 good frames after it
    receiver aligned at 1277.434 us, 29 good frames after it
    PASS late_eye

The reset_ctrl cases give each sclk side a tap walk of 60 and 90 cycles and fail when the core leaves reset before both flags. Two faults were planted in copies of the tree at 307538b, and each failed as it must:

| Fault | Check | Result |
|---|---|---|
| RELEASE_SCLK without the tap flags | reset_ctrl.run | FAIL, "core released while lane taps were still moving", 7 errors in 6 cases |
| first-cycle compare of adc_capture back in use (stepping replaced by loaded) | late_eye | FAIL, "ADC 0: FIFO written 0.216 us after its sclk release with lane taps ffff still moving", at both starts |

## First frame after alignment

The model trace of lane_deskew at 99fa959 shows the cause. It was read from the top-level trace with a temporary print of the model back's state, detections and frame events in tests/top/trace.cpp, which is not committed. The receiver aligned at 1033.05 us, symbol 21,227, which fell 7.0 us into the preamble of frame 21 (1026.04 to 1035.96 us). The first search block detected it at 1034.36 us, 8.3 us into the preamble, and the estimate and training ran past the delimiter. The receiver entered HEADER at 1038.51 us, after frame 21 had ended, and waited out the delimiter time-out of 40 code periods until 1050.91 us. The preamble of frame 22 (1040.43 to 1050.35 us) passed meanwhile, and the search found frame 23. Frame 22 was therefore lost to the late detection of the frame before it, not to anything in its own reception.

After the delay refill the correlator now runs check blocks from n_b + 20,544, whose detections are dropped. A check block that detects is followed at once by the next, and the first block without a detection lets the search run on, with the aligned flag 21 symbols after its end. rx_front counts the check block against the correlator latency, and the model front follows the same rule, so RTL and model match symbol by symbol (aligned is compared on every symbol). A preamble that the check skips began before the aligned flag, so every frame whose first pulse comes after it can be received, provided that two preambles are 154 symbols or more apart, which the 2 us gap alone gives. The check costs up to 12.61 us of alignment time when it starts at a preamble, and one block of 1.24 us in the reacquisition budget. lane_deskew and late_eye now require the first frame after every alignment.

| lane_deskew | 99fa959 | 307538b |
|---|---|---|
| aligned | 1033.051 us, inside the preamble of frame 21 | 1038.251 us, after the end of frame 21 |
| first detection after alignment | 1034.361 us, frame 21, too late to train | 1041.841 us, frame 22 |
| frame 22 (first pulse 1040.43 us) | lost, receiver waiting for the delimiter of frame 21 | delivered |
| good frames after alignment | 14, with the first exempt | 15, none exempt |
| result with the testbench of this change | FAIL, FIFO watch and frame 22 | PASS |

## Runs and what was not run

On cores 10 and 11 at 307538b: `make lint` (Verilator and Icarus clean), `make model-test` (16 passed, the 4 listed misses with the same counts as before), `make -C tests unit` (52 passed), `make -C tests top` (15 scenarios passed in 11 minutes), `make fourstate` (passed, and its planted run failed as it must), `make synth` and `make pack` with the pin check. clock_stop measured 1,276.6 us to link, with REACQUIRE_SEARCH at 1,253.24 us, and the capture scenario a worst latency of 5.47 us. lane_deskew with `+plant_deskew +stop_us=1150` failed with "frame 24 after alignment not decoded good by the model", which the planted target expects. At a8f1b4e, whose RTL and model are those of 307538b, `make planted` caught all 40 of its planted errors, rows 8 (reset_ctrl) and 9 (adc_capture) of the planted-fault table were run alone with flow/mutants.py and both were caught, and `make -C tests coverage` passed every scenario with 97.5 percent of the lines of rtl/ (rx_front 79 of 79, reset_ctrl 122 of 130, adc_capture 161 of 171).

| `make synth` | 99fa959 (runs/release-2.md) | 307538b |
|---|---|---|
| LUT (LUT4, CCU2C, DPR16X4) | 46,526 (29,844, 7,882, 459) | 46,495 (29,791, 7,893, 459) |
| Flip-flops | 47,892 | 47,941 |
| DP16KD, MULT18X18D | 96, 110 | 96, 110 |

Place and route, the out-of-context rx_front run, the other rows of the planted-fault table, `make rates`, `make rates-set` and the model campaigns were not run. The model change moves the aligned flag of every self-aligned start, so the figures of `make -C model fer-self` and `make -C model align-link` were not reproduced with it. The new two-flop synchroniser of the tap flags into reg_clk has no floorplan rule and its routed delay was not checked against the 8 ns crossing bound.
