# Planted faults in the hard units

Before this run the planted-fault table held nine rows. Four of them were equivalent, each a bit slice widened by one bit that is then truncated or always zero, and none of the five live faults lay in the rake, the combiner, the channel estimator, the correlator, interleave alignment, the frame ring, the capture buffer or the sample FIFO.

The cause was the off_by_one operator of flow/mutants.py, which added one to any number on a line, part selects included. The operator list was replaced by faults that change a value and never a width or a select (relational, arithmetic, constant bit, inverted condition and exchanged mux arms), and declarations, loop headers, instance connections, simulation-only code and reset branches are no longer drawn. The script now draws one row per unit named on its command line, optionally from a range of lines, and records the command in the table. Rows 10 to 18 were drawn at 93fba68, one in each unit, and committed before they were run. The rows that proved equivalent or missed were followed by rows 19 to 21 at e77eb39 and row 22 at fdf1e86, each again committed before its run.

    python3 flow/mutants.py --table tests/mutants.tsv --work <build>/mutants --only 10 11 12 13 14 15 16 17 18 --jobs 2
    python3 flow/mutants.py --table tests/mutants.tsv --work <build>/mutants --only 19 20 21 22 --jobs 2

Both ran on one core of a shared machine (taskset), two rows at a time. A row took 54 to 277 s, most of it the Verilator build of its testbench.

## Results

| Row | Unit | Fault | Result |
|---|---|---|---|
| 10 | rake_finger | weight shift one step larger (`2'b00` to `2'b01`) | caught, rx_back.drift: 16111 trace mismatches |
| 11 | combiner | early limit `early_limit - plus` to `+ plus` | caught, rx_back.drift: 293 trace mismatches |
| 12 | chan_est | finalist compare `>` to `<=` | caught, rx_back.drift: 16232 trace mismatches |
| 13 | rx_ctrl | state update only in cycles without a symbol | not caught by rx_back.drift, bias and bias_low, missed |
| 14 | acq_bank | tracker sum `+` to `-` | caught, rx_front.offset: rx_front never reported aligned |
| 15 | interleave_align | first low-lag score starts at 1 | not caught by the three rx_front cases, equivalent |
| 16 | frame_ring | Gray descriptor read pointer cleared to all ones | not caught by frame_ring and six ring_protocol cases, missed |
| 17 | capture_buffer | eth state moved to RELEASED with the release condition inverted | caught, capture.register: assertion "capture done while a readout is open" |
| 18 | async_fifo | read pointer `+` to `-` | caught, adc_capture.manual: 2800 errors |
| 19 | rx_ctrl | header count cleared except at the delimiter | not caught by the three rx_back cases, missed |
| 20 | interleave_align | low-lag score accumulated with the enable inverted | caught, rx_front.offset: B delay 40 after alignment, the true offset -9 needs 41 |
| 21 | frame_ring | descriptor read pointer moved with the pop inverted | caught, frame_ring: assertion "descriptor read pointer moved outside a pop or a handshake clear" |
| 22 | rx_ctrl | sample tag compare `==` to `!=` | caught, rx_back.drift: 15931 trace mismatches |

Row 15 is equivalent because each pair score of alignment sums exactly one low-lag score, so every compared pair grows by 1 and the pick is unchanged. Rows 13 and 19 change only the receiver state, which leaves the core in CORE_STATUS_0 bits 2:0, and no testbench reads those bits. Row 16 makes the core take the descriptor FIFO as full with five entries instead of sixteen, from a handshake clear until the first pop, and no case commits five frames in that time. The misses are known issues of the README, and the runner now accepts a missed row only while its check still passes. Row 16 was also run on ring_protocol.random_2 to random_6 by hand, which passed as well.

## Before and after

| | Before (c8d1581) | After (d002d7d) |
|---|---|---|
| Rows | 9 | 22 |
| Live and caught | 5 | 14 |
| Missed | 0 | 3 |
| Equivalent | 4 | 5 |
| Units of the nine above with a caught fault | 0 | 9 |

The whole table was then run on the same core by `make pack mutants MUTANT_JOBS=1` at d002d7d, after the synthesis of that commit, one row at a time. Packing and the pin check passed, and the 17 rows that run took 1,871 s, from 13 s (the constraint row) to 201 s (row 16, whose nine cases all run). The runner printed, among other lines and with the checks shortened:

    mutant 13 rtl/rx_ctrl.sv:359 condition: not caught, a known miss by 'for c in drift bias bias_low; ...' in 169 s
    mutant 16 rtl/frame_ring.sv:370 constant: not caught, a known miss by 'sh tests/unit/run.sh frame_ring build/mutant && ...' in 201 s
    mutant 19 rtl/rx_ctrl.sv:345 condition: not caught, a known miss by 'for c in drift bias bias_low; ...' in 116 s
    mutant 22 rtl/rx_ctrl.sv:277 relational: caught by 'for c in drift bias bias_low; ...' in 131 s
    mutants.py: 14 live mutants caught, 3 known misses not caught

Equivalent row 1, run as if it were live, took 120 s and made the runner fail as it must:

    mutant 1 rtl/deframer.sv:62 off_by_one: SURVIVED by 'sh tests/unit/run.sh deframer build/mutant' in 120 s
    mutants.py: mutants 1 were not caught

The rest of `make test` was run at the same commit with `-j2` on the same core. Lint, the model tests, the unit tests (48 passed, 1 known miss), the 13 top-level scenarios, synthesis and the planted-error target (30 planted errors caught) passed. The four-state run first stopped at its 900 s time-out on the loaded core, and passed when it was run again alone (`make fourstate`, 904 s with its planted run). Neither depends on the files changed here.

No top-level scenario was run on the missed rows, and the cost of the table on the continuous integration machine, which runs seven rows at a time, was not measured.

## Later history

The 1,871 s of the 17 rows and the 120 s of the planted runner check make 1,991 s on one shared core, which the README gave as the cost of the table. `make test` now runs the 17 rows and the planted runner check 7 at a time, and its time in continuous integration was measured with `bash .ci/run` on clean clones:

| Commit | Machine | `bash .ci/run` |
|---|---|---|
| 7a7c4e2 | not recorded | 26 min 8 s |
| 726b600 | shared with place and route and release runs | 24 min 57 s |
| d766fc0 | shared with place and route and release runs | 24 min 19 s |
| a9bda9f | otherwise idle | 18 min 42 s |
| 52bea77 | shared with the release run | 21 min 0 s |
| c8eab5b | otherwise idle | 16 min 0 s |
