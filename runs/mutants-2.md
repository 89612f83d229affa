# Planted faults 13, 16 and 19, and the detection count

runs/mutants-1.md left three rows of the planted-fault table missed. Rows 13 and 19 change only the receiver state of rx_ctrl, which no testbench compared with anything, and row 16 makes the core take the descriptor FIFO as full with five entries from a handshake clear until the first pop, which no case reached. The README's known issues also listed that the detection count of CORE_STATUS_0 wrapped after 0xFFFF and ignored CLEAR, against the interface description, and that no test read it.

## Changes

Every rx_back case now records each change of rx_back's state output and of the model's receiver state, and requires the same changes in the same order with one delay per kind of change. rx_back.header_error sends its second frame with a wrong header CRC, so that the return from HEADER to SEARCH is compared as well. frame_ring commits 16 frames after an eth reset and after a core reset before the first pop, requires a 17th to be refused and checks the order and content of the 16 that are popped. The rows' faults, lines and checks are unchanged, and only their status went from missed to live.

rx_core now holds the detection count at 0xFFFF and clears it with the other core counters. The capture scenario forces the count to 65,532 inside the core, requires 0xFFFF after five more detections on the symbol bus, and after CLEAR requires a count no larger than the detections since the write and no smaller than those from the end of the command to the read.

## Results

The three rows were first run alone with the planted-fault runner on four shared cores, with the table and tests of a4e29d3:

    python3 flow/mutants.py --table tests/mutants.tsv --work <build>/mutants-rows --only 13 16 19 --jobs 3

and then with the whole table in the `make mutants` step of the `make test` targets at d8db144 (`MUTANT_JOBS=3`, the other targets with -j4 in place of -j7, all on four cores shared with place and route runs). The second run printed, with the checks shortened:

    mutant 13 rtl/rx_ctrl.sv:359 condition: caught by 'for c in drift bias bias_low; ...' in 45 s
    mutant 16 rtl/frame_ring.sv:370 constant: caught by 'sh tests/unit/run.sh frame_ring build/mutant && ...' in 16 s
    mutant 19 rtl/rx_ctrl.sv:345 condition: caught by 'for c in drift bias bias_low; ...' in 52 s
    mutants.py: 17 live mutants caught, 0 known misses not caught

| Row | Unit | Fault | Before (d002d7d) | After (d8db144) |
|---|---|---|---|---|
| 13 | rx_ctrl | state update only in cycles without a symbol | not caught, missed | caught, rx_back.drift: state change 1: RTL SEARCH to ALIGN at bus symbol 3, model SEARCH to ESTIMATE at symbol 256 |
| 16 | frame_ring | Gray descriptor read pointer cleared to all ones | not caught, missed | caught, frame_ring: commit 6 of 16 after a reset of eth refused before the first pop |
| 19 | rx_ctrl | header count cleared except at the delimiter | not caught, missed | caught, rx_back.drift: state change 4: RTL HEADER to SEARCH at bus symbol 13212, model HEADER to PAYLOAD at symbol 1151 |

| | Before (d002d7d) | After (d8db144) |
|---|---|---|
| Live and caught | 14 | 17 |
| Missed | 3 | 0 |
| Equivalent | 5 | 5 |

Equivalent row 1, run as if it were live, still made the runner fail as it must. The delays of the state changes were the same in all four rx_back cases: 4 bus symbols for ALIGN to SEARCH, 2 for SEARCH to ESTIMATE, 3 for ESTIMATE to TRAIN and TRAIN to HEADER, 30 for HEADER to PAYLOAD and 29 for the return to SEARCH after a frame end or a header error. A return to ALIGN and the delimiter time-out were not reached.

## Detection count

The capture scenario with the new checks was run once on the RTL before the fix, with rtl/ as at a4e29d3 and a first version of the testbench change that held the same detection count checks but neither the log notes nor the state field check of the register sweep, and failed as it must:

    FAIL capture: detection count reads 1 after 5 detections from 65,532; detection count reads 3 after CLEAR, with 2 detections on the bus since the write

With the fix, in `make top` at d8db144:

    note: detection count reads 65535 after 5 detections from 65,532
    note: counters cleared at 1021.3 us with 39 good frames decoded, detection count 2 after it
    PASS capture

The longer stretch before CLEAR moved the scenario's readouts against the frames, and its worst latency from last pulse to RGMII start went from 5.46 to 5.48 us. In the same `make test` targets the unit tests (50), the 14 top-level scenarios, the planted errors, synthesis, packing and the pin check passed as well. The deframer counters saturate by the same rule but were not taken near 0xFFFF.

## Later history

The rx_back state compare, the 16 frame commits of frame_ring and the saturating detection count above closed three items of the README's known issues. A return to ALIGN and the delimiter time-out are still not compared.

### Finger energy clamp

After release 1.0, rx_back.full_scale and rx_back.inverted_path were added to reach both ends of the clamp of the finger energy at a frame end (828959e), and every rx_back case logs the energy, tap offset and amplitude of each finger at each frame end (aeb781e). Samples are 8 bits and templates 9 bits, so abs(P_i) is at most 4 x 256 x 128 = 2^17, and A0_i is at most 123,008, because a template shift of 7 leaves every g[k] within 248. Each update moves Af_i a 32nd of the way toward 16 d P_i without passing it, so Af_i stays within 2^21 either way and Af_i >>> 4 within 2^17. The energy is clamped to 65,535 from Af_i = 2^20, which needs d P_i near 2^16 or more over the last few tens of symbols and therefore a mean sample magnitude of at least 64 over the finger's four samples. The model's signal scale puts the strongest sample of a channel at 24 to 42 LSB, so only a path near full scale reaches it. Taps lie in 0 to 54, so u_i - u_i(n_t) stays within 54 either way and never meets the clamp to -128 and 127, which the RTL leaves out of its 8-bit difference.

rx_back.full_scale runs ch07 at -20 ppm with both ADC gains at 5, where the strongest samples clip, and finger 0 ends all three frames at energy 65,535 (Af_0 from 1,208,514 to 1,342,433). On the same input, run by hand with the gain named, `+gain=2` and `+gain=3` give no field of 65,535, `+gain=4` ends finger 0 at 65,014 at most (Af_0 of 1,040,238, just below 2^20) and `+gain=4.5` clamps all three frames. rx_back.inverted_path runs ch30 at -20 ppm and inverts every path from 7 samples on from the first payload chip of the last frame, which still decodes good, and three fingers end it at energy 0 from Af of -29,111, -7,663 and -7,151. rx_back.drift and rx_back.header_error also end 5 fields each at 0 from small negative amplitudes of weak fingers (lowest -74 and -69).

| Planted in a copy of the tree at aeb781e | rx_back cases that fail |
|---|---|
| upper clamp of combiner.sv moved from bit 20 to bit 21 of Af | full_scale (energy 16,315 for 65,535 on finger 0) |
| sign test removed from the energy, so a negative amplitude reports 65,535 | full_scale, inverted_path, drift, header_error |

The figures come from the unit tests of a `make test` at aeb781e, which ran with -j2 and MUTANT_JOBS=2 on two cores of a shared machine and passed in 47 minutes. The two cases take about 2 s each, and their four planted runs about as long. `make -C tests coverage` was not rerun, and the top-level scenarios were not checked for a negative amplitude at a frame end. In rx_back.inverted_path the frame ends 544 symbols after the inversion, the three fingers did not move, and longer frames were not run.
