# Receiver model

The model is a C++17 library with two receivers that share one timeline. The fixed-point receiver follows every width, shift, clamp, tie rule and symbol number of the receiver specification and is the reference that the RTL must match bit for bit. The floating-point receiver runs the same algorithm in double precision on unquantised samples, so the difference between the two is the fixed-point loss. Around them sit the frame generator, the channel set, the ADC pair and the tools: the channel generator, the frame error rate tool, the vector writer, the model tests and two study tools.

Everything builds with `make -C model BUILD=../build/model` (g++ -std=c++17 -O2), and `make -C model BUILD=../build/model test` runs the model tests and checks every vector case. Output goes only to the build folder.

| Target | Result |
|---|---|
| all | libuwbmodel.a and the tools gen_channels, fer, vectors, model_test, study, align_rules, drift_study, align_link, track_trace, align_errors |
| test | model_test over the channel set, then every case in tests/cases/model with --check and the rules of the RTL |
| vectors | vectors for every case with the rules of the RTL, written to BUILD/cases/NAME |
| channels | rewrites tests/cases/channels from the generator |
| fer | the campaign of both receivers at 0 and +-20 ppm with the running-template rule of the specification |
| fer-self | the self-aligned comparison at 0, +20 and -20 ppm with the running-template rule, at the 1% points of release 1.0 (13.05 and 14.55 dB) and at 30 dB |
| fer-windowed, fer-self-windowed | the same two campaigns with the windowed rule of release 1.0 (about 40 and 20 minutes on 7 and 3 threads of a shared machine) |
| align-link | align_link at 22 dB and 14.55 dB at +20 and -20 ppm and at 13.05 dB without offset, 8 trains of 40 frames per channel, with the rules of ALIGN_RULES and seed ALIGN_SEED (2) |
| fer-running | the running-template rule: self-aligned curves from 10 to 30 dB at +20, -20 and 0 ppm, then the pre-aligned crossings at 0 and +-20 ppm (about 40 minutes on 7 threads) |
| trains-running | align_link trains of 101 maximum frames at 22 dB and +20 and -20 ppm, 4 self-aligned starts per channel, with the running rule and the true B delay beside it (about 2 minutes on 7 threads); RUNNING_RULE=follow runs this and fer-running with follow_tracking() |
| track-moves | the classes of the tap moves of track_follow and drift_path with the running rule and with follow_tracking(), moving and frozen (a few seconds) |

## Library

The API is in include/uwb_model.hpp. The fixed-point classes take one core cycle per call, so a Verilator testbench can run them beside the RTL.

| Class | Input per call | Output per call |
|---|---|---|
| FixedFront | A and B FIFO words (10 trimmed samples each, earliest first), search_start of the previous cycle | symbol number, sym, c31, detection (q*, p*, peak), aligned, B delay |
| FixedBack | the front output of the same cycle | state, search_start, decision, dec_start, dec_abort, and the trace (z, bit, taps and weights in use) |
| Deframer | decision, dec_start, dec_abort | delimiter found, frame end, and the frame with its status |
| FixedReceiver | A and B words | the three above chained as in the core |

FixedBack() and FixedBack(Tracking) run the windowed tracking rule of the specification and the RTL, and FixedBack(theta) with a bare register value runs the earlier absolute rule (see Rule variants). The back needs the deframer's answer for the same symbol before the next call, in the order of this example:

```cpp
uwb::FixedFront front(uwb::FrontConfig{});
uwb::FixedBack back(uwb::windowed_tracking());
uwb::Deframer deframer;
bool search_start = false;
for (each core cycle) {
    auto f = front.step(a_word, b_word, search_start);
    auto b = back.step(f);
    auto event = deframer.push(f.n, b.dec_valid, b.dec_bit, b.dec_start, b.dec_abort);
    back.feedback(event.sfd, event.end);
    search_start = b.search_start;
    if (event.frame_valid) { /* event.frame: status, length, payload */ }
}
```

include/uwb_model_c.h wraps the fixed-point chain for DPI-C. Words are passed as 32-bit chunks in the svBitVecVal layout (80-bit words as three chunks, the 160-bit bus as five, sample 0 in bits 7:0). uwb_back_step takes the symbol bus and detection of the RTL's own rx_front, so the back can be checked on exactly the symbols that the RTL aligner produced. Its symbol count starts at 0 on the first call.

## Signal model

Eb is the received energy of one pulse summed over the multipath, in squared ADC steps at 2 GS/s, that is the mean over the pulse's fractional position of the sum of its squared samples. N0 is twice the noise variance of one sample of the interleaved stream (N0 = 2 sigma^2), so a matched filter on the samples gives the usual 2 Eb/N0.

The analogue scaling is fixed at Eb = 2500 LSB^2 for every channel, and the noise follows from Eb/N0. At 13.5 dB, the 1% FER point at 0 ppm, sigma is 7.5 LSB and the strongest sample of a single-path channel is about 40 LSB (24 to 42 LSB over the set), so signal plus four sigma stays near 70 of the 127 available steps while quantisation noise (1/12 LSB^2) is 28 dB below the thermal noise. At 0 dB sigma grows to 35 LSB and the range limit is 3.6 sigma.

| Item | Model |
|---|---|
| Pulse position | chip k of a burst lies at start + 20 k / (1 + ppm 1e-6) samples of the receive clock, so positive ppm is a fast transmitter. Both ADCs share the receive clock, so drift resamples the whole stream. |
| Samples | ADC A takes the even and ADC B the odd samples of the interleaved stream. |
| ADC | code = clamp(floor(gain (signal + noise) + offset + 0.5) + 128, 0, 255), offset binary, with gain and offset per ADC. |
| A to B offset | line i of the B stream carries B sample i - b_offset, so a positive offset is a late B. Alignment must then find d = b_offset and set D_B = 32 - d. |
| Offset trim | manual with the integer offsets of the case, or the automatic 65,536-sample rule of the specification counted from the first word the aligner reads. The frame error rate tool uses the rounded analogue offset, which is what the automatic rule settles to. |
| Float receiver input | gain (signal + noise) without offset, rounding or clipping |

## Channel set

tests/cases/channels holds 50 channels written by tools/gen_channels.cpp with a fixed seed. Each file starts with a generated-by line and contains:

| Line | Fields |
|---|---|
| name | channel name |
| pulse | order (1 monocycle, 2 doublet), sigma in ns, ringing amplitude, ringing frequency in GHz, ringing decay in ns |
| tap | delay in samples (0.5 ns), amplitude |

The pulse is the Gaussian derivative of the given order with its peak scaled to 1, plus a ringing tail a exp(-t/T) sin(2 pi f t) for t > 0. The response is normalised to Eb = 1 before scaling, so only relative tap amplitudes matter. Sigma lies between 0.50 and 0.70 ns, which puts the main lobe near 1 ns and keeps the pulse spectrum below the 1 GHz Nyquist frequency of the interleaved stream. Ringing lies between 0.4 and 0.8 GHz.

| Channels | Kind | Paths | Path delays |
|---|---|---|---|
| ch00 to ch09 | line of sight, short | 1 to 3 | below a spread of 1 to 4 samples |
| ch10 to ch29 | line of sight with a decaying tail, ringing on odd numbers | 4 to 9 | below a spread of 6 to 14 samples |
| ch30 to ch49 | obstructed, strongest path 1 to 5 samples late, ringing on odd numbers | 6 to 12 | below a spread of 10 to 16 samples |

## Floating-point receiver

It keeps the fixed-point timeline, decisions and tie rules and changes only the arithmetic.

| Quantity | Fixed point | Floating point |
|---|---|---|
| Samples | trimmed 8-bit codes | unquantised |
| Template | h >>> S, 9 bits | h / 248 |
| Initial amplitude | ((sum g^2) << S) >> 8 | sum g^2 |
| Weight | clamp(Af >>> (4 + Sw), -512, 511) | Af |
| Amplitude update | Af + (((d P) << 4) - Af) >>> 5 | Af + (d P - Af) / 32 |
| Combiner | sum w (P >>> 2) | sum w P |
| Bias | sum >>> 6 | sum / 64 |
| Tracking threshold | theta | theta 2^S / 248, the same threshold in template units |
| Windowed tracking limit | (theta max(\|Af\|, 2 A0_0)) >> 16, Af of symbol n_w - 32 | theta max(\|Af\|, A0_0 / 8) / 4096, Af of symbol n_w - 32 |

## Rule variants

Tracking exists in three variants. The running-template rule, described below, is the one that the specification defines and the RTL implements, through running_tracking(), which every testbench uses. The windowed rule of release 1.0 is still the library's default (Tracking{}), and the vector writer and the C API use it. The absolute rule is the earlier rule, kept for comparison.

| Rule | Windowed (default, RTL) | Absolute |
|---|---|---|
| Test | acc_i against a limit that follows Af_i, once per 128-symbol window, then acc_i cleared | acc_i against theta on every symbol, acc_i cleared after a move |
| theta | 0x0A0000 (kElWindowThresholdReset, the reset value of the RTL register) | 0x800000 (kElThresholdReset) |
| Library | Tracking{}, windowed_tracking(), FixedBack() | absolute_tracking(theta), FixedBack(theta) |
| Tools | fer, model_test and vectors by default | fer, model_test and vectors with --tracking absolute |

In the windowed rule the accumulator sums d (E_i - L_i) - bias_i on every tracking symbol as before. A window ends at every symbol n_w with (n_w - n_t - 124) mod 128 = 127. Each active finger takes the limit (theta max(|Af_i|, 2 A0_0)) >> 16 from its amplitude after the update of symbol n_w - 32 and from the initial amplitude of finger 0. At n_w the tap moves one sample earlier when acc_i exceeds the limit and one sample later when acc_i is below minus the limit, but a move opposite to the finger's previous move needs twice the limit. acc_i is cleared at the end of every window. A move beyond 0 or 54 is dropped and still counts as the previous move.

Tracking::lead (the fer and model_test option --lead) sets how many symbols before the window end Af_i is taken, from 0 to the window length. 32 is the rule. Lead 0 is the earlier windowed rule, which took Af_i after the window's last update and left the RTL no cycle for a sequential product. A lead equal to the window takes Af_i at the previous window end, after that window's test.

E - L and Af both grow with the path amplitude times the template energy, so the limit corresponds to the same timing error on every finger, whereas one absolute theta lets strong fingers step on noise and leaves weak ones behind. The floor at one eighth of the strongest initial amplitude keeps a weak finger from wandering on noise, and the doubled limit for a reversal stops most toggling between two taps.

### Running-template rule

The running rule (Tracking::mode kTrackRunning, running_tracking(), the tools' --tracking running) makes tracking independent of the B delay. It is the rule of the specification and the RTL from release 1.1 on, with the values of running_tracking(), but not the library's default. Each finger keeps a decision-directed mean R_i of the six samples of its span, and its tap follows the energy centroids of the A samples and of the B samples of that span. The template and weight in the records come from R_i and Af_i at every record write, so all fingers change together at a bank swap as before. running_tracking() takes the tap test 24 symbols before each window end, tests no finger in the first window, and keeps the 20-sample estimate. Tracking::estimate_before (--estimate-before) starts the channel estimate earlier, which runs/track-4.md used with 10 samples, and Tracking::centroid_lead (--centroid-lead) and centroid_first_window (--first-window) select the test timing.

| Item | Fixed point | Floating point |
|---|---|---|
| Estimate | h[j], j = 0..29, over bus samples e - 10 + j | same, unquantised |
| Template shift S | smallest S below 7 with every h[j] >>> S in -256..255, else 7 | none |
| Path selection | eight 4-sample windows c = 0..26 of h >>> S, centres at least 2 apart, tap u_i = r + c_i - 11, delta rule on c - 10 | same |
| R_i at n_t | (h[c_i - 1 + k] 1057) >>> 8, zero outside j = 0..29 | h / 248 |
| R_i update, from n_t | R[k] + ((d x[u + k] << 10) - R[k]) >>> 7, k = 0..5 | R[k] + (d x[u + k] - R[k]) / 128 |
| Template written with every record | clamp((R[k + 1 + a] + 2^(S + 2)) >>> (S + 3), -256, 255), k = 0..3 | R[k + 1 + a] |
| Weight written with every record | clamp(Af >>> (5 + Sw), -512, 511) | Af |
| Span energy | e[k] = (\|R[k]\| >>> 8)^2 | R[k]^2 |
| Reference centroid of half h | C_h = (32 M_h + E_h) / (2 E_h), 40 when E_h = 0 | M_h / E_h, 2.5 when E_h = 0 |
| Floor | F0 = (e[1] + ... + e[4] of finger 0 at n_t + 123) >>> 3 | the same sum / 8 |
| Moment and energy of a span | T = sum of (16 k - C_h(k)) e[k], E = sum of e[k], V = max(E, F0) | the same in sixteenths |

Here x is the bus sample, d the known chip in TRAIN (n_t to n_t + 123) and the combiner's decision from n_t + 124 on, the start delimiter included, u the tap of the records in use at that symbol, and a the difference between the tap that the record carries and u (a tap move decided but not yet in the records). A sample belongs to half A when its bus position u + k is even. M_h and E_h are the sums of k e[k] and of e[k] over the samples of half h at n_t + 123.

A test samples every finger on the symbol 16 symbols before each window end, the window being 32 symbols from n_t + 124, and moves its tap at the window end, so the move reaches the records 12 symbols later. The test takes T and V of the span and, where |T| > 4 V, the moment T' of the span one sample on toward the sign of T, whose entries are R shifted by one with a zero entry at the far end and the halves taken at u + 1 or u - 1. The tap moves one sample toward the sign of T when |T'| + 2 V < |T|. T / V is the offset of the energy centroid from the reference in sixteenths of a sample, so a move needs an offset above a quarter of a sample and must bring the span nearer its reference by an eighth, and the test needs no division because both moments are held against the energy of the span as it is. The reference centroids take one division per half at n_t + 123. When the move reaches the records, R_i shifts with it and the entry that enters the span starts at zero, while C_A and C_B stay as they were, because they describe where the path lay in the span at the end of TRAIN. A move beyond 0 or 54 is dropped. S and Sw are one larger than the estimate's from n_t on, because R is a mean that can exceed the estimate by a few percent and a fractional drift can raise a sample by up to 1.4 times. With these shifts the template saturates once the signal grows to about 2.5 times the level of the estimate, and the weight stayed below its clamp even at eight times (largest weight 508, model test full_scale).

The constants were set by screening runs (runs/track-1.md). runs/track-4.md gives the figures of the rule with its division-free test, runs/track-2.md those of the divided test that came before it, and runs/track-3.md the rule behind the edge window alignment. Tracking::running_shift (7), running_fraction (10), centroid_window (32), centroid_lead (16), centroid_threshold (4), centroid_hysteresis (2), centroid_floor_shift (3) and estimate_before (10) hold them. The variants that were tried and not taken stay as options: centroid_magnitude (\|R\| in place of R^2), edge_sample (the entering entry starts at the sample of that symbol), freeze_weak (a finger below the floor at the end of TRAIN takes its reference later), centroid_common false (each moment over its own span's energy, a division per test), centroid_compare false with centroid_common false (a move on the offset alone), fade_shift (a finger holds its tap while its prompt energy is low), spacing (no move brings two taps closer than 2), shift_reference (the reference centroids shift with the tap) and pilot_until_delimiter (known chips until the delimiter is found, the fault that model test delimiter_template catches). Two more variants came from the traces of runs/track-7.md and are neither in the specification nor in the RTL. train_check N (--train-check) drops a detection when more than N decisions of the first code period of TRAIN differ from the known chips, and search then restarts as after a frame end. weak_half S (--weak-half) gives a half that holds less than 2^-S of the span energy at n_t + 123 the centroid of the whole span as its reference. train_check acts in the windowed rule as well.

#### Tap tests

Tracking::tap_test (TapTest, the tools' --tap-test) selects the estimator of the running rule's tap test. kTapHalves is the test of the specification described above. The others were screened against model tests track_follow and drift_path and the forced-error trains, and none meets design review rows R19 and R20 (runs/track-6.md). They keep the running template, the records, the weights, the test timing and the per-finger loop. A test_margin with kTapHalves runs the test of the specification on the widened span.

| Tap test | Estimator | Options |
|---|---|---|
| kTapSingle (single) | one reference centroid over both halves of the span, taken in span coordinates at n_t + 123 | |
| kTapFollow (follow) | the same over a test span widened by test_margin samples on each side, with its own running template W that is updated and shifted like R and used only by the test. No move while the widened span is below F0 or, with floor_hold, while the finger's prompt energy was below F0 at n_t + 123. A move against the finger's last move needs reverse_threshold sixteenths, and its first move first_threshold | --test-margin, --floor-hold, --reverse-threshold (16), --first-threshold (0, the threshold of the rule) |
| kTapParity (parity) | a centroid per half and per parity of the tap on the widened span, each taken once its half holds 2^-share_shift of the span energy, from the offset of the halves that already have one or, first after a move, from the offset that decided the move less one sample. No test for hold_windows windows after a move | --share-shift (2), --hold-windows (8) |
| kTapImage (image) | the kTapFollow centroid less 2e times the change of the share of the odd bus positions since n_t + 123, e fitted per finger within image_reach from the test-to-test changes of the moment against those of the share, and taken only where it leaves at most 1 / (1 + image_gain) of their spread. The fit runs in floating point in both receivers, so this test is for analysis only | --image-reach (5), --image-gain (1), --hold-windows |

follow_tracking() (the tools' --tracking follow) is the running rule with kTapFollow, a margin of 4 and floor_hold. With the true B delay its centroid follows the path, because the energy of both sampling grids together follows the envelope, and model test drift_path passes with it. With the B delay off it follows the energy between the A and B images of the paths in its span, as the single centroid of R20 does, so track_follow fails on the direction of the moves while every frame is delivered. It is neither in the specification nor in the RTL. Its test span needs 8 more running-template entries per finger and a 14-sample window selection, and its figures are in runs/track-6.md.

Three more variants exist for analysis only. Tracking::dwell refuses a reversal in the given number of windows after a finger's last move decision, and Tracking::one_way refuses every move against the sign of Tracking::genie_drift, the known timing drift in samples per symbol, both for drift_study alone. Tracking::genie replaces the tap test of either rule by taps that follow genie_drift, each finger at its initial tap plus the drift since the centre of the estimate (symbol n_s + 123.5), rounded to whole samples. model_test, align_link and track_trace take it as --genie and set genie_drift from the clock offset. None of them is in the specification or the RTL.

Interleave alignment keeps two earlier variants. FrontConfig::narrow_alignment (the tools' --alignment narrow) searches L* over -31..30 only, so d never reaches -31, while the default and the RTL search -32..30. FrontConfig::align_detection chooses the detection after a start whose table sets the lag. It is 2 in the default and the RTL, and 1 (fer and model_test --align-block first) is the earlier rule, which took the first detection even when the preamble filled only part of that block.

BackOutput carries, for every symbol, Af_i after the update (amplitudes) and, at a window end (window_end), the sum that was tested (sums) and its limit (limits). The testbenches compare window_end, sums and limits with the RTL trace on every symbol.

## Vector writer

`vectors [--channels DIR] [--start SAMPLE] [--tracking absolute|window] [--alignment narrow|full] [--check] CASE DIR` turns a case file from tests/cases/model into pin-level ADC input and the expected results. The rules default to those of the RTL, and meta.txt records the rules used. The receiver is run from the first A and B words at ADC sample `start` of both files, with the full alignment sequence, so the trace and frames are those of an aligner that starts reading at that sample. With --check it also fails unless the alignment finds the case's offset and every frame sent after the first search block arrives with the status its fault implies.

Case file lines:

| Line | Fields |
|---|---|
| channel | channel name in the channel set |
| ebn0 | Eb/N0 in dB |
| seed | seed of payloads and noise |
| ppm | clock offset |
| b_offset | A to B offset in B samples, -31 to 31 |
| gain | gain of ADC A and ADC B |
| offset | offset of ADC A and ADC B in LSB, integer, also used as manual trim |
| start | ADC sample at which the aligner reads its first words |
| lead | silent chips before the first frame, and the fractional start in samples |
| frame | payload bytes, silent chips after the frame, optional fault (header or fcs) |

The first frame of a case is used up by interleave alignment, and the first search block starts at least 20,668 symbols later, after a check block without a detection, so the second frame must follow a gap of about 21,000 chips.

Output files:

| File | Content |
|---|---|
| adc_a.hex, adc_b.hex | one offset-binary code per line as two hex digits, line i is ADC sample i (1 ns) |
| sent.txt | index, length, fault, time of the last pulse in ns, payload hex |
| frames.txt | frames the model delivered: sent index (-1 if none), status, length, delimiter symbol, end symbol, payload hex for good frames |
| trace.txt | one line per symbol from n_t to the frame end: symbol, state, z, bit, tap0 to tap7, weight0 to weight7, all decimal |
| meta.txt | case settings, trims, B delay chosen by alignment, first aligned symbol, frame counts |

Symbols count from the first bus symbol after the aligner start. Lines starting with # are comments.

## Frame error rate tool

`fer` runs both receivers on the same waveforms over the whole channel set, one frame per trial, round robin over the channels, on all cores. A trial is a frame of the given length after 0 to 123 silent symbols and a random fractional start, with ADC gains within 3% and offsets within 3 LSB. By default the receiver starts searching at once with B already aligned (the pre-aligned start). A frame counts as received only when it is the single frame delivered, with good status and the sent payload.

With --start self each trial also aligns as the receiver does after every start. The first preamble after a start is used up by alignment, so it comes from an earlier 8-byte frame through the same channel and ADC pair, with its own noise, fractional start and a preamble start 0 to 187 symbols after the start. Its A to B offset is drawn from -31 to 31, and the offset trim is automatic and still zero, as it is after a start. The fixed-point front runs on it with the full alignment sequence until it sets the B delay. The trial's frame is synthesised with B in step with A, so an alignment error e = found - true is applied as the B delay 32 - e on the same samples, which is the bus that the true offset with D_B = 32 - found gives. The float receiver takes the same B delay, because it has no alignment of its own. A trial whose alignment finds the true offset is not run a second time, because its bus is then that of the pre-aligned trial. An error beyond the delay range (32 - e outside 1 to 63) needs the frame synthesised again with the true offset and its own noise, and the tool counts those trials. No preamble detected in the alignment frame counts as a lost frame.

In this mode the tool prints, for every point, the missed frames per channel for both starts and both receivers, the alignment results per channel (true offset, one sample late or early, other, none), and the trials and fixed-point misses for every alignment error. It seeks no 1% crossing and exits with 0 once every point has run. --ebn0 also takes a list of points (13.05,30), each with its own seeds.

| Option | Default | Meaning |
|---|---|---|
| --ebn0 FIRST:LAST:STEP or A,B,... | 8:20:1 | points in dB |
| --frames N | 1000 | frames per point |
| --bytes L | 1500 | payload length |
| --ppm X | 20 | clock offset |
| --ppm-mode | alternate | fixed (X), alternate (+X and -X), uniform (within X) |
| --tracking | window | window, absolute or running |
| --theta, --factor | reset values | tracking threshold (0x0A0000 windowed, 0x800000 absolute) and detection factor |
| --window, --lead, --floor, --reverse | 128, 32, 3, 1 | window length, the symbol before the window end whose Af gives the limit, floor shift and reversal shift of the windowed rule |
| --running-shift, --running-fraction, --centroid-window, --centroid-lead, --centroid-threshold, --centroid-hysteresis, --centroid-floor, --estimate-before | 7, 10, 32, 16, 4, 2, 3, 10 | constants of the running rule (--tracking running) |
| --centroid-magnitude, --edge-sample, --no-freeze, --no-compare, --divided, --spacing, --shift-reference, --fade-shift S, --weak-half S, --train-check N | off, --fade-shift -1, --weak-half -1, --train-check 0 | variants of the running rule |
| --tap-test, --test-margin, --floor-hold, --reverse-threshold, --first-threshold, --share-shift, --hold-windows, --image-reach, --image-gain, --genie | halves, 0, off, 16, 0, 2, 8, 5, 1, off | tap tests of the running rule (Tap tests); --tracking follow is the running rule with --tap-test follow --test-margin 4 --floor-hold |
| --receivers | fixed,float | which receivers run |
| --start | aligned | aligned (B delay at the true offset) or self (aligned on an earlier preamble, reported beside aligned) |
| --align-block | second | the detection whose table sets the lag in the self-aligned start, first for the earlier rule |
| --align-rule | pair | the lag rule of the self-aligned start, pair or edge (FrontConfig::align_rule) |
| --threads, --seed, --misses | all cores, 1, off | threads, seed, list of missed frames on stderr |

The 1% crossing is interpolated linearly in log FER between the two points that bracket it. Its bounds are the crossings of the upper and lower 95% Wilson limits, and the loss bounds combine them in the conservative direction. A point with no errors counts as FER 1e-6 for the interpolation. The tool exits nonzero when a crossing is not found.

## Alignment rules

`align_rules [--channels DIR] [--ebn0 X] [--seed S] [--threads N] [--channel-list]` aligns every channel at every offset from -31 to 31 once, on an 8-byte frame with a random fractional start and a preamble start 0 to 187 symbols after the start, and counts for several rules the alignments that miss the true offset. It keeps the record of the rules that were compared with the pair rule and not taken.

| Rule | Lag |
|---|---|
| pair rule, first detection | the earlier rule |
| pair rule, second detection | the rule of release 1.0 |
| edge window (FrontConfig::align_rule kAlignEdge, the default) | the pair rule among the four lags around the distance between the leading edges of the profile magnitudes, the rule of the specification and the RTL from release 1.1 on (runs/align-2.md) |
| path energy over L* and L* + 1 | of the two members of the best pair, the one whose interleaved profile gives the most energy to the eight windows that the path selection of the channel estimate picks in the 20 samples from 4 before the peak |
| path energy over every offset | the same over every d from -31 to 31 |
| pair rule with neighbours | d maximising S(d-1) + S(d) + (S(d-2) + S(d+1)) / 2 + (S(d-3) + S(d+2)) / 8 |

## Link alignment tool

`align_link [--channels DIR] [--ebn0 X] [--ppm X] [--frames N] [--starts N] [--rules RULE,...]` follows the B delay through a train after a start. For every channel and start, the fixed-point front aligns on an 8-byte frame as in the self-aligned start of fer, and a train of N maximum frames with 2 us gaps at the fixed clock offset then passes through the same channel and ADC pair, with the offset trim at the rounded ADC offsets as in fer. The train is synthesised with B in step with A, so each B delay is applied by reading B the alignment error later. A rule may step the B delay to the next candidate after a frame end, and the step takes effect from the next bus symbol. The candidates are the first choice and then d = found - 1, found + 1, found - 2 and so on out to --reach (5), or the same lags in falling pair score S(d - 1) + S(d) with @pair, or found - 1 and found + 1 followed by the others in pair score with @neighbours. The list wraps around. None of these rules is in the specification or the RTL.

| Rule | Verdict of a frame, and when the B delay steps |
|---|---|
| true | none, the B delay is the true one (the losses of a pre-aligned receiver on the same train) |
| none | none, the first choice is kept (the receiver of the specification) |
| check:F/W | bad when the frame ends with a header, frame check or delimiter failure, and a step after F bad of the last W frames |
| drift:F/W | bad when the peak of the summed amplitudes Af of the eight fingers after the first tap move of finger 0 is below --ratio/16 (12) of their peak before it, given only when the frame ends --after (2,048) symbols or more after that move, and a step after F bad of the last W verdicts |
| joint:F/W | the drift verdict, which is also bad when the frame failed and that peak is below --fail-ratio/16 (14) |
| both:F/W | the check verdict, and a step on every drift collapse as well |

--tracking running runs the trains with the running-template rule and takes its options as fer does. With --rules none,true it gives the trains of the self-aligned receiver beside the same trains with the true B delay.

The tool prints a line per start (true and first B delay, then per rule the frames lost, the last lost frame and the B delays stepped to) and a table per channel. Per rule it gives the frames lost, those lost from the first frame that starts after the last step, the last lost frame, the starts that end on the true B delay, the steps, and the steps on starts whose first choice was already true. --force-error E replaces the first choice by the true offset + E, --log lists every frame with its peaks and verdict, and @balance steps to the candidate with the fewest bad verdicts net of good ones. --trace START FRAME prints, for every rule, the symbols of train frame FRAME of start START from its first detection to its end: each detection with its correlator column, the four code periods of its peak and the bus at its phase, each estimate, and every decision with its z, taps, weights, Af, the tap tests and the sent chip, marked where they differ. The sent chip is placed by the offset at which the decisions of that estimate agree or disagree most. --trace-every N adds R of every finger every N symbols. Use it with --only and one channel. The tool exits with 1 when an alignment frame was not detected.

## Drift study tool

`drift_study CHANNELS trace` runs the frames of drift_steps (1500 bytes, 26 dB, +20 and -20 ppm on alternate frames, 40 starts on each of ch17, ch33, ch36 and ch41) and follows every active finger through its taps, window sums and limits. Each finger is compared with the drift line through its first tracking tap, and its track is classed by its net movement against the whole-sample crossings of that line. The tool exits nonzero when a frame is lost.

| Kind | Track |
|---|---|
| still | no move |
| follows | net within one sample of the crossings, every move in the drift's direction |
| follows+dither | the same net, with moves against the drift |
| dither | moves with no crossing and a net of at most one sample |
| lags | net in the drift's direction but more than one sample short |
| walks off | any other net, mostly against the drift |

`drift_study CHANNELS fer` runs the trials of the fer tool (same seeds, round robin over the channels given) twice, with the rule of the specification and with a variant, and prints both FER curves, the frames that only one of them lost with a two-sided sign test, and the mean tap moves per frame. The variant options are --dwell N, --one-way, --genie, --reverse S and --lead K, and --only restricts the channel set. It exits nonzero when either crossing is not found.

## Tracking trace tool

`track_trace --channel NAME [--ebn0 X] [--ppm X] [--error E] [--seed S] [--start FRACTION] [--tracking window|running|follow] [--every N] [--show FINGER] [--trial POINT JOB] [--events]` runs one maximum frame through the fixed receiver with the B delay E samples off and prints every tap move against the drift line through the tap at n_t, a line of taps, centroid offsets and weights every N symbols, and with --show the R of one finger. NAME may also be doublet or ringing, the single paths of model test drift_path. --trial rebuilds job JOB of point POINT of a fer run of the same --seed (its lead, start, gains and offsets) with the pre-aligned bus. --events prints each detection with its ratio and block end, each estimate with its largest |h| and A0, and each change of state with Af of every finger, beside the symbol of the frame's first chip. The last lines give, for every finger, the largest distance from its drift line and its weight at the end, and the moves with and against the drift.

## Model tests

| Test | Checks |
|---|---|
| crc | pilot code from its recurrence, CRC-32 check value, CRC-8 remainder, deframer on good frames, header CRC, frame check, lengths 0 and 1501, a delimiter with 3 and with 4 errors |
| link | a 64-byte frame through every channel at 30 dB in both receivers |
| r2 | a 1500-byte frame at +20 and -20 ppm on ch03, ch17, ch24 and ch41 at 25 dB from 40 starts half a sample apart, every estimate phase reached, every frame good, no tap at 0 or 54 |
| r11 | alignment finds the true offset for every channel and every offset from -31 to 31 at 30 dB |
| r11_edge | offsets -31, -30, 30 and 31 on the 43 channels outside r11_spectral at 30 dB |
| r11_spectral | every offset on ch08, ch12, ch17, ch30, ch33, ch36 and ch48 at 30 dB |
| r11_fraction | every channel and offset at 13.5 dB with a random fractional start |
| r11_arrival | every offset on the 41 channels outside r11_spectral, ch21 and ch29 at 13.05 dB, with a random fractional start and the preamble starting 30 to 100 symbols into the first alignment block |
| zero_payload | a start inside an all-zero 1500-byte payload detects nothing before the next preamble, in search and in alignment |
| no_walk | on five obstructed channels at 0 ppm, 20 dB, no finger moves more than once over a 1500-byte frame |
| false_detection | no detection in 4,000 blocks of noise and 4,000 blocks of random payload at the reset factor |
| drift_floor | 40 frames of 1500 bytes at +-20 ppm and 26 dB on each of ch17, ch33, ch36 and ch41, every frame good |
| drift_steps | the same frames, no finger moves more than 7 times |
| update_lag | each tap move appears in the records exactly 12 symbols later and is never undone by a swap |
| window_limit | on ch05, ch24, ch36 and ch41 at 18 dB and +-20 ppm, the trace is recomputed from the specification: window ends every 128 symbols, every limit from Af of the symbol 32 before the window end, and every tap in the records 12 symbols after the test it implies |
| c_api | the C wrapper delivers the same frames as the C++ receiver, both with the absolute tracking rule |
| track_follow | running rule, ch17, ch33 and ch36 at 30 dB and +-20 ppm with the true B delay and 1 to 5 samples off either way, two starts each: every frame good, every tap move toward the drift, and no finger above a quarter of the largest weight that loses half its weight in the 64 symbols after a move; prints the moves of one frame |
| drift_path | running rule, one path (an order-2 pulse of 0.55 ns, and one of 0.6 ns with a 0.5 GHz ringing tail) at 30 dB and +-20 ppm from 8 fractional starts a quarter sample apart, true B delay: every frame good and every finger above a quarter of the largest weight within one sample of its drift line |
| delimiter_template | running rule, ch03, ch17, ch24, ch33 and ch41 at 20 dB and +-20 ppm: R of finger 0 at the end of the delimiter, projected on R at n_t + 123 at the same bus positions (the entries that both spans hold when the tap has moved), lies between 0.8 and 1.2 of it with a correlation above 0.9, and the frame is good |
| full_scale | running rule, ch07 at 30 dB and -20 ppm with both ADC gains multiplied by 1, 2.5, 4, 6 and 8 from bus symbol 1,500 on: every frame good and the template saturation reached |
| header_gap | 700 pairs on a single path at 28 dB, a frame of 100 to 159 bytes with its header CRC-8 inverted and a 16-byte frame 200 to 203 chips after it: every second frame delivered. With --history, the correlator of release 1.1, which takes every symbol through its history, 2 are lost |

`model_test NAME ...` runs single tests, and --ebn0, --ppm and --channels override their settings, which is how a check is shown to fail on a bad input (r2 at 80 ppm, for example). --tracking absolute selects the earlier absolute rule, --lead another sampling point of the windowed rule, and --alignment narrow the earlier alignment range. With them, r11_edge fails on the offset -31 of all 43 channels, drift_floor loses 4 of 160 frames, and window_limit fails with a lead of 0 or 31. --align-block first selects the earlier alignment block, with which r11_arrival misses 76 of 2,583 alignments on 22 channels. --tracking running runs the other tests with the running rule, and --pilot-until-delimiter makes delimiter_template fail (R at 0.54 to 0.58 of its TRAIN value and every frame lost). --tracking follow and the tap test options run the running-rule tests with another tap test, and drift_path passes with --tracking follow. --moves prints every tap move of track_follow and drift_path with its class (below the floor, after TRAIN, crossing, halves, neighbour, off its line, other, defined in runs/track-6.md) and a count per channel and B delay error, --frozen does the same with tap thresholds that no finger reaches and counts the tests whose offset points against the drift, and --genie puts the taps on the drift line. --stops prints, for every r2 run with a tap at 0 or 54, the estimate and every move and tap test of each finger that reaches the end stop, with its offset, span energy, even-position energy and R, and with --tracking running r2 takes the running-rule options. --blocks N runs false_detection on N blocks of noise and N of payload in place of 4,000. r11_arrival passes at 13.05 dB and misses 2 alignments (ch11, ch27) at 12 dB, so its margin is about 1 dB.

Known misses:

- r11 fails on 7 channels (ch08, ch12, ch17, ch30, ch33, ch36, ch48) at nearly every offset, 2715 of 3150 correct, and r11_spectral fails with it (6 of 441). Each ADC alone samples at 1 GS/s, so a frequency f and its image 1 GHz - f are added in the A profile and in the B profile, and S(L) weighs them with opposite signs. Content near 0.5 GHz adds nothing to S at all. These channels carry most of their energy between 0.4 and 0.7 GHz, so no rule built on S alone resolves them. Half-band interpolators (4, 6 and 8 taps) over S do worse than the pair rule, and no symmetric filter of up to 24 taps over S resolved every start of the set in a minimax fit.
- r11_arrival misses 2 of 2,583 alignments at 13.05 dB (ch10 by one sample, ch27 by three) with the acquisition blocks of the specification. With the same test on four further seed sets the correlator of release 1.1 missed 6 and the present one 4 of 10,332 (runs/acq-1.md), so a test that asks for every start at this level is at the margin of either rule.
- r11_fraction fails on 11 channels, 2723 of 3150 correct, because the image term also depends on where the pulse falls between an A and a B sample. Besides the seven, ch21 (53 misses) and ch29 (27) fail at many fractional positions, and ch10 and ch11 at 1 and 2 starts. With the earlier first-detection rule it failed on 16 channels, 2697 of 3150 correct.
- drift_steps fails on ch17, ch33 and ch36 with either tracking rule. With windowed tracking, the frames above 7 moves are of two kinds (runs/drift-steps-1.md). A finger above the floor of the limit follows the drift, but steps forward, back and forward again at most whole-sample crossings, because on these channels the limit stands for about a third of a sample. A weak finger whose limit sits at the floor walks away from its path against the drift by 20 to 35 samples. Taking Af at the window end instead gives 12 to 23 frames above 7, so the sampling point is not the cause. The test's bound of one move per sample of drift and one more is not a property of the rule. Refusing reversals for 4 windows, or every move against the drift, lowers the 1% FER point of the three channels at +-20 ppm by 0.07 dB.
- The long_frame vector case fails with the absolute rule (--tracking absolute), because its 1500-byte frame at -20 ppm on ch41 is lost through tracking. It passes with the windowed rule, which the target test uses.
- zero_payload passes, but it would also pass with a whole-table mean at factor 32, because on this channel set an all-zero payload reaches at most 5.9 on the whole-table ratio.

## Settled details

The specification leaves these points open, and the model settles them as follows.

| Point | Model |
|---|---|
| All-zero correlator table | no detection unless max(p*) > 0 |
| Aligner delay lines after a start | zero |
| aligned | asserted from symbol n_q + 21, 21 symbols into the first search block |
| State of the detection symbol | SEARCH, with ESTIMATE from the next symbol |
| State after a frame end | SEARCH from the next symbol |
| Delimiter timeout | the decision of symbol n_t + 1,363 is still searched, and dec_abort comes with the next symbol |
| Tap at an end stop | a move beyond 0 or 54 is dropped and the accumulator is cleared as for any move, while a tap resting at 0 or 54 keeps accumulating |
| No active finger | c_min = c_max = 0 in the delta rule, and every finger idle at tap r - 1 with zero template and weight |
| Finger energy and offset | taken after the update of the frame's last symbol, energy clamp(Af_i >>> 4, 0, 65535) and offset clamp(u_i - u_i(n_t), -128, 127) with the tap after that update, which the records use 12 symbols later |
