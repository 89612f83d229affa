Receiver specification
======================

The receiver recovers frames of a 100 Mb/s impulse radio link and sends every good frame as UDP over RGMII. It runs on an LFE5U-85F, speed grade 8, in the CABGA554 package. Two 8-bit ADCs, clocked half a sample apart, give 2 Gsample/s. The core runs at 100 MHz and takes one 20-sample symbol per cycle, so every core unit between the sample aligner and the deframer handles one chip per cycle and never stalls.

This document defines the receiver exactly enough for the bit-exact model and the RTL to agree. Register addresses, pins and packet formats are in the interface description.

Air frame
---------

One chip is one BPSK pulse, 10 ns or 20 samples. Chip value +1 carries bit 0 and chip value -1 carries bit 1.

.. list-table::
   :header-rows: 1

   * - Field
     - Chips
     - Content
   * - Preamble
     - 992
     - 32 repeats of the pilot code
   * - Start delimiter
     - 31
     - the pilot code inverted
   * - Header
     - 24
     - payload length (11 bits), reserved (5 bits, zero), CRC-8
   * - Payload
     - 8 to 12,000
     - 1 to 1,500 bytes
   * - Frame check
     - 32
     - CRC-32

The pilot code is the 31-chip m-sequence of x^5 + x^2 + 1. Its bits b(0) to b(30) follow b(k+5) = b(k+2) xor b(k) from b(0..4) = 1, 0, 0, 0, 0, which gives the constant 0x2EC7CD21 with b(k) in bit k. Chip k of the code is a(k) = 1 - 2 b(k), sent in the order k = 0 to 30. The start delimiter sends -a(k).

Every field is sent least significant bit first. The header sends length bits 0 to 10, then the five reserved bits, then the CRC-8. The CRC-8 has the polynomial x^8 + x^2 + x + 1, starts at zero, and is computed bit-serially over the 16 length and reserved bits in transmission order (feedback f = bit xor crc[7], crc = (crc << 1) xor (f ? 0x07 : 0)). The CRC-8 is then sent crc[7] first, so a receiver that runs all 24 header bits through the same register ends at zero. A header with a length of 0 or above 1,500 is a header error, as is a nonzero remainder.

The CRC-32 is the IEEE 802.3 CRC in its reflected bit-serial form (register initialised to 0xFFFFFFFF, feedback f = bit xor crc[0], crc = (crc >> 1) xor (f ? 0xEDB88320 : 0)), run over the 24 header bits and the payload bits in transmission order. The frame check is the complement of the register, sent bit 0 first. Payload bytes are sent bit 0 first.

The payload is not scrambled. An all-zero payload therefore sends a run of identical chips, which acquisition must not take for a preamble (see the detection rule below).

Samples and the symbol bus
--------------------------

Each ADC drives 8 primary and 8 auxiliary LVDS lanes at 500 Mb/s, DDR on its 250 MHz forwarded clock. Primary lane k carries bit k of the ADC's even samples and auxiliary lane k bit k of its odd samples, so each bit time carries one pair of samples (2e on the primary lanes, 2e + 1 on the auxiliary lanes). IDDRX2F returns four bit times per lane and sclk cycle with Q0 the earliest, which gives 8 samples per sclk cycle. Each lane then passes a one-bit delay, which a lane marked PREVIOUS bypasses because its DELAYF tap already places its sample point one bit time earlier in the ADC's output (interface description, ADC lanes).

Each ADC delivers offset-binary codes, which adc_capture turns into two's complement by inverting bit 7. ADC A supplies the even samples and ADC B the odd samples of the interleaved stream, so B sample j lies half an ADC period after A sample j.

Offset trim subtracts a per-ADC offset and saturates the result to [-128, 127]. In automatic mode the offset is re-estimated from each block of 65,536 consecutive untrimmed samples as (sum + 32768) >>> 16, clamped to [-128, 127]. Blocks start with the first sample of the first FIFO word after each core release, and the estimate returns to zero at every start. A new offset applies to the first word whose first sample comes after the block's last sample. In manual mode the register value is used. The status register shows the measured estimate in both modes. Because the block boundaries depend on when the sample path started, a testbench that compares samples bit for bit sets the trim to manual.

The gearbox packs trimmed samples into 80-bit words of 10 samples, sample 0 in bits 7:0 and earliest in time. The sample aligner reads one word from each FIFO per core cycle and forms the 160-bit symbol bus. Sample s of a symbol lies in bits 8s+7 to 8s, sample 0 is the earliest, and samples 2j and 2j+1 are A sample j and B sample j after the delay lines. The A delay line is fixed at 32 samples and the B delay line is D_B samples, 1 to 63, with 32 after every start.

After every start the lane taps load 0 and step to their register values, and the core leaves reset only once every tap of both ADCs has reached its value (Clocks and resets, Start-up sequence). Both gearboxes start writing at the core release, so every word holds samples taken at the final taps. The aligner starts reading both FIFOs together once both fill levels are at least 8, and then reads one word from each every cycle. An overflow or underflow flag from either FIFO sets the sticky path error, and the whole sample path restarts. A read of an empty FIFO sets its underflow flag and leaves its output word unchanged. The delay lines hold zeros before the first word, so the first symbols on the bus carry zeros in the samples that no word has reached yet.

Symbols are numbered n = 0, 1, 2 ... from the first symbol the aligner puts on the bus after a start. Every rule below is written in symbol numbers at the aligner output. The RTL may take any pipeline latency as long as each result is the one defined here for that symbol. The symbol history H(n) is the 60 samples of symbols n-2, n-1 and n, with H(n)[0] the earliest, so H(n)[j+20] = H(n+1)[j].

A counter c31(n) = n mod 31 travels with the bus.

Acquisition
-----------

For every symbol n and sample phase p = 0 to 19 the correlator forms

  y(n, p) = sum over k = 0..30 of a(k) x(n-30+k, p)

where x(m, p) is sample p of symbol m as the correlator sees it. y is 13 bits signed. Acquisition runs in blocks of 155 symbols (five code periods). A block starting at symbol n0 takes the samples of symbols n0 to n0 + 123, its first four code periods, and the correlator sees zero for every other symbol, in the last code period of each block and between blocks. The block accumulates into a 31 by 20 table T of 15-bit signed entries, writing T[c31(n)][p] = y(n, p) in the first code period of the block and adding y(n, p) to it in the other four. Every sample that the block takes therefore meets each code phase exactly once, and no sample from outside the block enters the table, so an entry never exceeds 124 x 128 in magnitude.

A signal that starts or stops inside a block spreads over all 31 code phases, as payload does, and a preamble that begins inside a block adds at its own code phase however few of its chips the block holds. The zero period is there because the correlator history would otherwise carry the last chips of a signal into the next block. Over a silent gap those chips fill only a few code phases, which pass the detection test with a wrong code phase. A frame that ends in a header error or a time-out is still on the air, so the block after it could start within 30 symbols of the frame's real end.

In the last code period of the block, as each entry reaches its final value v, the correlator keeps for every phase p the sum of abs(v) over the 31 code phases, sum(p), and the largest abs(v), max(p), with its code phase q(p). A later entry replaces the maximum only when strictly larger. At the end of the block the phase p* with the largest max(p) is chosen, the lowest p winning a tie, and a preamble is detected when

  124 max(p*) >= F sum(p*)  and  max(p*) > 0

where F is the detection factor register in units of 1/4 (reset value 32, a factor of 8). The peak is compared with the mean of the 31 code phases at its own sample phase. A preamble reaches 10 or more on this ratio, while noise and payload give about 1 to 3. A comparison with the mean of the whole table would let a run of identical payload chips pass as a preamble, because that run fills all 31 code phases at the pulse's few sample phases and almost nothing elsewhere. The second condition keeps a silent input, whose table is all zero, from detecting at every block.

The result is q* = q(p*), p* and the peak max(p*). With n_b the last symbol of the block, the detection is reported together with bus symbol n_b + 8. A block that does not detect is followed at once by the next block, whose history is the zero period of the block before. After a detection the table is frozen until the correlator is restarted.

At a detection, symbol m with c31(m) = q* holds the last chip of a code period at phase p*. The chip index seen at phase p* of symbol m is therefore (c31(m) - q* - 1) mod 31.

Interleave alignment
--------------------

After every start the receiver aligns B to A before it passes any frame. The correlator runs its first block from symbol 64 with D_B = 32. Its first detection starts the next block at once, with the symbol after the detecting block, and the second detection is used for alignment only. A block that does not detect is followed at once by the next, as in search, so the alignment block is the block of the second detection after the start. With the table T of that detection, the A and B profiles are

  PA[10q + j] = T[q][2j],  PB[10q + j] = T[q][2j+1],  q = 0..30, j = 0..9

each 310 entries long and periodic. The lag is found in two steps. The distance between the leading edges of the two profile magnitudes gives a coarse lag, and the pair scores then choose among the four lags around it.

For each profile X (PA or PB), the floor is F = (sum over t = 0..309 of abs(X[t])) >> 8, and m[t] = max(abs(X[t]) - F, 0). k is the lowest t with the largest abs(X[t]). Over the 30 entries

  w[i] = m[(k - 10 + i) mod 310],  C(i) = w[0] + ... + w[i],  i = 0..29

the edge is E_X = k - 10 + i_X, where i_X is the lowest i with 5 C(i) >= C(29). The distance D is E_B - E_A taken modulo 310 into -155..154 and clamped to -30..29. The floor keeps the noise in the 30 entries from pulling the edge forward.

The scores are

  S(L) = sum over t = 0..309 of PA[t] PB[(t + L) mod 310]

computed exactly (64-bit arithmetic is enough). The lag d is the value in D - 1 .. D + 2 with the largest S(d - 1) + S(d), the lowest d winning a tie. Because B samples half a sample after A, lags d - 1 and d score alike on a clean path, and d is the one that puts B after A. d covers -31 to 31, and the new delay is D_B = 32 - d, 1 to 63.

interleave_align copies the table into one profile memory per ADC and finds the two edges one after the other with one datapath. A pass over the whole profile gives the magnitude sum and the first peak, and the 30-entry window is then read twice. The first read takes C(29) and the second searches for i_X. The scores for the five lags D - 2 to D + 2 follow in three passes of two lags each. rx_front loads the new delay 20,458 cycles after the detection that starts the engine, and done must be up by then. The engine takes 2,048 cycles (rx_front and interleave_align unit cases at 8f5f18a), against 10,556 for the 32 score passes of the earlier rule over every lag (its RTL at c46728b in the same cases), and it uses the two multipliers of the score passes.

The first detection is not used because a preamble that begins inside a block can still be detected from the code periods it fills. That table is weaker, and near the 1% FER point the lag taken from it was wrong, mostly by 2 samples or more, in about 1% of starts on channels that otherwise align every time (runs/fer-4.md). The block after a detection lies inside the preamble, because the preamble lasts 32 code periods and the first detection comes from one of its first two blocks. The second block adds 155 symbols (1.55 µs) to the alignment. In the worst case of the preamble budget (Budgets, Preamble use) the alignment block ends 463 symbols after the first symbol of the preamble, in its 15th code period, and takes only preamble samples. It costs one restart of the correlator and two flags in rx_front, with no multiplier or block RAM.

Each ADC alone samples at 1 GS/s, so a component at f and its image at 1 GHz - f enter S with opposite signs, and a component at 0.5 GHz does not enter it. The pair scores can therefore choose a wrong lag on a path whose energy lies mostly between 0.4 and 0.7 GHz. No rule built from S avoids this on the team's channel set, so it is a limit of this alignment. The magnitudes do not turn with the carrier, so the edge distance keeps the error small, but it is only accurate to a sample or two, because each ADC alone sees a pulse of about 1 ns through a 1 ns grid. Over 48,000 alignment starts of the channel set (14.55 and 30 dB, 0 and +-20 ppm) no lag was more than 3 samples off, where the pair rule over every lag was 4 or 5 samples off in 1,802 starts, and no start that the pair rule aligned was lost. ch36 is still 2 samples off in 396 of its 960 starts (about 40%), and ch12, ch21 and ch33 in a few (runs/align-2.md). A B delay one sample off costs little without clock offset, because the template is estimated on the same misaligned samples. With drift, every odd sample of timing change makes the bus look like that of the opposite error, shifted as a whole by the error, and on a path near 0.5 GHz the finger then sees its template inverted, so the frame is lost. The energy that the path selection finds in the estimate window does not mark the true offset either, because that window holds the whole pulse for several neighbouring lags. With the tracking of this specification the edge window loses more frames at 30 dB than the pair rule over every lag (583 against 478 of 8,000 at +20 ppm), because it turns most errors of 2 and 4 samples into errors of one sample (runs/align-2.md).

The new delay takes effect from symbol n_b + 20,481, where n_b is the last symbol of the alignment block. This gives the alignment engine 20,480 cycles, and lets the delay lines refill. From symbol n_b + 20,544 the correlator runs check blocks, whose detections are not reported. A check block that detects is followed at once by the next, which starts with the symbol after it. The first check block that ends without a detection, at symbol n_q, is followed by the first search block from n_q + 1, and the aligned flag rises with symbol n_q + 21. The b_delay output gives the D_B in use for the symbol on the bus.

The check keeps the search from starting inside a preamble that is already on the air. Symbol n_b + 20,544 falls anywhere in the traffic, and a detection late in a preamble leaves too little of it for the estimate and training. The receiver then enters HEADER after the delimiter has passed and waits out the delimiter time-out of 40 code periods, which can cover the whole preamble of the next frame when frames are short. A preamble that the check skips began before the aligned flag rose, so no frame whose first pulse comes after the flag is lost to it. This holds as long as two preambles are separated by at least 278 symbols without preamble, so that the four code periods that one check block takes lie between them wherever the blocks fall. The delimiter, the header, one payload byte, the frame check and the 2 µs gap give at least 295. Started at the first symbol of a preamble, the check takes at most seven detecting blocks, the quiet block and 21 symbols, 1,261 symbols (12.61 µs).

Once aligned, a search block starts only on search_start. A search_start that arrives while a block is running, or during alignment, is ignored, and one that arrives while a search block waits to start moves that start to 45 symbols after the new one.

Channel estimate and path selection
-----------------------------------

A detection in the search state starts the estimate. With e = p* + 16, the window H(n)[e] to H(n)[e+19] starts four samples before the peak's phase, and its chip index is

  m(n) = (c31(n) - q* - 2) mod 31

The estimate starts at the first symbol n_s >= n_b + 8 with m(n_s) = 0 and runs for 248 symbols (eight code periods):

  h[k] = sum over n = n_s .. n_s+247 of a(m(n)) H(n)[e+k],  k = 0..19

h is 16 bits signed. The template shift S is the smallest s in 0..7 for which every h[k] >>> s lies in [-256, 255], and the template is g[k] = h[k] >>> S (9 bits signed).

The window energies are E[c] = g[c]^2 + g[c+1]^2 + g[c+2]^2 + g[c+3]^2 for c = 0..16. Eight rounds each pick the eligible c with the largest E[c], the lowest c winning a tie, and then make c - 1, c and c + 1 ineligible. A round that finds no eligible c, or only E[c] = 0, leaves its finger and every later one idle. Finger i takes the pick of round i, so finger 0 holds the strongest path.

The reference offset is r = e + 20 delta with delta in -1, 0, +1. With c_min and c_max over the active fingers, a delta is valid when r + c_min - 1 >= 0 and r + c_max + 4 <= 59. Of the valid values the one that minimises abs(2r + c_min + c_max + 3 - 59) is used, the lower delta winning a tie, which centres the finger set in the history. Finger i gets the tap u_i = r + c_i - 1, the template segment g_i[k] = g[c_i + k] for k = 0..3, and the initial amplitude

  A0_i = ((g_i[0]^2 + g_i[1]^2 + g_i[2]^2 + g_i[3]^2) << S) >> 8

The weight shift Sw is the smallest s in 0..15 for which every A0_i >> s is at most 255. An idle finger gets the tap of finger 0, a zero template and A0 = 0. When no finger is active, c_min = c_max = 0 in the rule for delta and every finger gets the tap r - 1.

From here on the chip index of the fingers' window is

  m_r(n) = (c31(n) + delta - q* - 2) mod 31

The records take effect at symbol n_t = n_s + 279, which is the start of the next code period but one, so that path selection has 31 cycles.

Rake fingers
------------

Every finger holds a record (tap u_i in 0..54, template g_i[0..3], weight w_i) and computes, from the history of symbol n, the prompt output

  P_i = sum over k of g_i[k] H(n)[u_i + 1 + k],  k = 0..3

which is 19 bits signed. It also passes its span, the six samples H(n)[u_i] to H(n)[u_i + 5], to the running template of its path (see Weight and tap updates). The early and late correlations of the earlier tracking rule are no longer formed.

Combiner and decision
---------------------

The combined output is z(n) = sum over i of w_i (P_i >>> 2), 30 bits signed. The decision bit is 1 when z < 0 and 0 otherwise, and d = +1 for bit 0 and -1 for bit 1. In the training state d is replaced by the known chip a(m_r(n)).

Weight and tap updates
----------------------

Each active finger keeps an amplitude Af_i with four fraction bits, 32 bits signed, initialised to A0_i << 4. Every symbol from n_t on updates it with

  Af_i = Af_i + ((((d P_i) << 4) - Af_i) >>> 5)

and the weight written to the records is w_i = clamp(Af_i >>> (5 + Sw), -512, 511), 10 bits signed. The shift is one larger than that of the initial weight, because from n_t the template is the running template requantised with S + 1 (see below), which halves P_i.

**Running template.** Every active finger keeps a running template R_i[k], k = 0..5, over its span, the six samples H(n)[u_i] to H(n)[u_i + 5] of its early, prompt and late windows. Each entry is 19 bits signed with 10 fraction bits. When the records take effect at n_t,

  R_i[k] = (h[c_i - 1 + k] * 1057) >>> 8

where h is the estimate of the path selection (index c_i - 1 + k in 0..19, else 0), which makes R the mean of the estimate per symbol, since 1057 / 256 is 1024 / 248 to within 3e-5. Idle fingers keep R at zero. Every symbol n from n_t on then updates each entry with the samples that the finger's records select at n:

  R_i[k] = R_i[k] + ((((d x_k) << 10) - R_i[k]) >>> 7),  x_k = H(n)[u_i(n) + k]

d is the known chip during TRAIN (n_t to n_t + 123) and the decision from n_t + 124 on, the start delimiter included. The receiver learns that the preamble has ended only at the delimiter's last symbol, and the pilot chip there would drive R toward the inverse of the path.

When the records of symbol n carry a tap one larger than those of symbol n - 1, R shifts down before the update of n (R_i[k] = R_i[k + 1] for k = 0..4 and R_i[5] = 0), and when the tap is one smaller it shifts up (R_i[k] = R_i[k - 1] for k = 5..1 and R_i[0] = 0). The new entry then takes the update of n like the others.

**Records.** Every symbol from n_t on writes, for every active finger, the tap, the weight and the template

  g_i[k] = clamp((R_i[k + 1 + a_i] + 2^(S + 2)) >>> (S + 3), -256, 255),  k = 0..3

where a_i is the live tap less the tap of the records in use at n (-1, 0 or +1, nonzero only between a move decision and its arrival in the records). This is the prompt part of R requantised with the template shift S + 1, rounded and saturated. R is a mean and can exceed the estimate's range by a few percent, and fractional drift can raise a sample by up to 1.4 times, so the shift is one larger than that of the estimate and the result is saturated. The template is therefore what the finger measured at its present position, whatever arrangement of A and B samples the bus has there.

**Reference at the end of training.** After the update of symbol n_t + 123 each active finger takes the span energies

  e[k] = (abs(R_i[k]) >>> 8)^2

(10 bits squared, at most 2^18). Sample k of a span at tap u belongs to ADC A when u + k is even and to ADC B when it is odd. For each ADC h, with E_h the sum of e[k] and M_h the sum of k e[k] over its three samples, the reference centroid in sixteenths of a sample is

  C_h = floor((32 M_h + E_h) / (2 E_h))

or 40 when E_h = 0. F0 = (e[1] + e[2] + e[3] + e[4] of finger 0) >>> 3 is the energy floor. C_A, C_B and F0 are held for the rest of the frame.

**Tap test.** Tracking runs in windows of 32 symbols from T = n_t + 124, and a window ends at every symbol with (n - T) mod 32 = 31. From the second window on, the test of a window is taken on R after the update of its symbol with (n - T) mod 32 = 7, 24 symbols before the window end. A finger whose live tap still differs from the tap of its records at that symbol, because the move of the previous window has not yet reached the records, is not tested in that window. For s = 0, +1 and -1, the moment of the span one sample on is

  T(s) = sum over k of (16 k - C_h(k)) e[k + s]

over the k in 0..5 with k + s in 0..5, where e is taken from R at the test symbol and h(k) is the ADC of sample u + s + k. T(s) is 28 bits signed. With E the sum of e[k] of the span as it is and V = max(E, F0), let T = T(0). When T > 4 V and abs(T(+1)) + 2 V < T, the tap moves one sample later (u_i + 1). When T < -4 V and abs(T(-1)) + 2 V < abs(T), it moves one sample earlier. T / V is the offset of the span's energy centroid from the reference in sixteenths of a sample, so a move needs a quarter of a sample of offset, and the span one sample on must lie nearer the reference by an eighth. The move is applied at the window end and reaches the records 12 symbols later. A move beyond 0 or 54 is dropped.

The test is taken 24 symbols ahead of the window end, and not in the first window, because one unit serves the eight fingers in turn. It takes one finger per cycle through the squares, moments and compares, so the move of the last finger is registered 17 cycles after the test symbol, and the reference centroids of the first window come out of the same unit. For the bit-exact comparison the per-symbol trace carries, at every window end, T(0) and V of every finger tested in that window, and zero on every other symbol and finger.

The carrier phase scales the A samples and the B samples of a path each as a whole, so it drops out of each centroid, and the test follows the path's position when the B delay is wrong. Correlations of the early and late windows with the running template carry no timing, because the template follows the signal, and the energy balance over the whole span follows the carrier when the B delay is wrong (Design review, R19 and R20). The second condition keeps a finger from moving where the span one sample on would lie no nearer the reference, which happens on the flanks of a path. The C_h need the only divisions of the rule, once per frame.

The loop is per finger: no finger sees another's taps or energies except the floor F0.

Taps are held during estimation and training. Idle fingers are never updated and keep w_i = 0.

When a frame ends at its last decision (see Receiver states), finger_energy_i = clamp(Af_i >>> 4, 0, 65535) and finger_offset_i = clamp(u_i - u_i(n_t), -128, 127), both taken after the update of the frame's last symbol. u_i is then the tap that the records use 12 symbols later. Idle fingers report 0 and 0. Because Af_i follows the template at S + 1, finger_energy_i is about half what the fixed template gave.

Update lag
----------

The finger records used for symbol n include every update from symbols up to n - 12 and none from later symbols, the running template and the weight included. Updates for symbols before n_t change nothing, and during training the taps are held, so only the template and the weight change. The lag of 12 symbols is within the 16 that the tracking loop allows, and it is fixed so that the model can follow the RTL exactly. The span of symbol n is delayed in the fingers until the decision of n is known, so R takes the update of n within the same 12 symbols.

The tap store holds one record register per finger. Every update writes the complete record of all eight fingers on a symbol boundary, so all fingers change together, and chan_est loads the same registers. The fingers read the records through no multiplexer. This gives the same records in every symbol as the two banks of the tap store protocol model (Protocol models, Tap store), whose select flips in the cycle of every write.

Receiver states
---------------

.. list-table::
   :header-rows: 1

   * - State
     - Symbols
     - Decision d used for updates
   * - ALIGN
     - from the start until the aligned flag rises (see Interleave alignment)
     - none
   * - SEARCH
     - from a frame end, or the rise of the aligned flag, until the detection is reported with bus symbol n_b + 8
     - none
   * - ESTIMATE
     - from n_b + 8 up to n_t - 1
     - none
   * - TRAIN
     - n_t to n_t + 123
     - known chip
   * - HEADER
     - n_t + 124 until the start delimiter and header have been received
     - decision
   * - PAYLOAD
     - payload and frame check
     - decision

The deframer searches for the start delimiter from the first HEADER symbol. The reserved header bits are covered by the CRC-8 and otherwise ignored. The test pattern that the deframer can check in the payload is defined with the frame counters in the interface description. The delimiter is found at symbol n_f when at least 28 of the 31 decisions of symbols n_f - 30 to n_f match the bits of -a(k), and all 31 belong to the HEADER state. The header occupies symbols n_f + 1 to n_f + 24, and the payload and frame check follow. The frame ends at its last frame check symbol, or at the last header symbol when the header is in error. When no delimiter has been found by symbol n_t + 124 + 1,239 (40 code periods), the frame ends there.

After a frame ends at symbol n_e, the next search block starts at symbol n_e + 77. The correlator sees zero in the 31 symbols before it, like a block's zero period, so that block starts with zero history. The 45 symbols from n_e + 32 leave time for the end of the frame to pass through the decision pipeline and rx_ctrl to the correlator input.

Module ports
------------

Every module has clk and an active-high rst, asserted asynchronously and released synchronously to clk. Ports carry no reset logic of their own. The ports below are fixed, and the core units are connected exactly as shown.

rx_front (core domain, contains sample_aligner, acq_correlator and interleave_align):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - a_rd, b_rd
     - out
     - 1
     - FIFO read enables
   * - a_word, b_word
     - in
     - 80
     - FIFO read data, valid in the cycle after the read
   * - a_level, b_level
     - in
     - 5
     - FIFO fill level seen by the reader, registered once more
   * - a_error, b_error
     - in
     - 1
     - sticky overflow or underflow of the FIFO
   * - cfg_acq_factor
     - in
     - 8
     - detection factor F
   * - search_start
     - in
     - 1
     - with bus symbol n, starts a search block at symbol n + 46
   * - sym
     - out
     - 160
     - symbol bus
   * - sym_valid
     - out
     - 1
     - a new symbol is on the bus
   * - sym_c31
     - out
     - 5
     - c31 of the symbol on the bus
   * - det_valid
     - out
     - 1
     - detection, coincident with bus symbol n_b + 8
   * - det_q, det_p
     - out
     - 5
     - q* and p*
   * - det_peak
     - out
     - 15
     - max(p*)
   * - aligned
     - out
     - 1
     - interleave alignment is done
   * - b_delay
     - out
     - 6
     - D_B in use
   * - path_error
     - out
     - 1
     - a FIFO flag was seen; the sample path must restart

rx_back (core domain, contains chan_est, tap_store, eight rake_finger, combiner and rx_ctrl) takes sym, sym_valid, sym_c31, det_valid, det_q, det_p, aligned and the configuration cfg_el_threshold (24 bits, no longer read), and gives search_start to rx_front. Toward the deframer it gives:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - dec_valid
     - out
     - 1
     - one decision per HEADER or PAYLOAD symbol
   * - dec_bit
     - out
     - 1
     - decision bit
   * - dec_start
     - out
     - 1
     - with the first HEADER decision of a frame
   * - dec_abort
     - out
     - 1
     - the start delimiter timed out; the deframer returns to idle
   * - df_sfd
     - in
     - 1
     - delimiter found, in the same cycle as the decision of symbol n_f
   * - df_end
     - in
     - 1
     - frame ended, in the same cycle as its last decision
   * - finger_energy
     - out
     - 8 x 16
     - per-finger energy for the application header, from the cycle after df_end until the next frame end
   * - finger_offset
     - out
     - 8 x 8
     - per-finger tap offset, u_i minus its initial value, held as finger_energy
   * - state
     - out
     - 3
     - receiver state, encoded as in the table above from 0
   * - trace_valid, trace_symbol, trace_z, trace_bit, trace_tap, trace_weight
     - out
     - 1, 32, 30, 1, 8 x 6, 8 x 10
     - per-symbol trace of the record and decision for the testbench
   * - trace_window, trace_sum, trace_limit
     - out
     - 1, 8 x 28, 8 x 30
     - window end, and T(0) and V of each finger tested in the window (zero otherwise), in the same cycle as the rest of the trace

The trace ports carry, for each symbol from n_t to the end of a frame, the symbol number counted from the start, z, the bit, and the taps and weights used. They are left unconnected in the device and removed by synthesis.

Frame ring and capture hand-off
-------------------------------

Good frames pass from core to eth through the frame ring and its descriptor FIFO, and the capture buffer hands a frozen capture to eth for readout. Resets of either domain alone are handled by a toggle handshake between the two sides that the frame ring model of the protocol models chapter checked. The rules listed there for the frame ring and the tap store bind the RTL. The outcomes seen at the ports are in the interface description.

A TRIGGER command can arrive in a core cycle without a valid symbol on the bus. The trigger symbol T is then the next valid symbol, so the capture ends with symbol T + P - 1 counted from that symbol, and with P = 0 it ends with the last valid symbol before the trigger. A detection always arrives with its symbol.

An eth reset while a capture is being completed, after its trigger and before it is frozen, discards the capture, because the core drops its capture state when it serves the eth handshake request. When the core sees that request before the last symbol is written, the capture stops at once, CAPTURE_DONE is not set and the capture number is not used. When the capture is frozen first, because eth is still in reset, CAPTURE_DONE is set and the number is counted, and the capture is discarded unread when the request is served. In both cases no datagram of the capture is sent, and the buffer is armed again once the handshake has ended.

Configuration bundles
---------------------

Registers reach each domain as one vector per domain, with the field offsets given in rtl/uwb_pkg.sv. A destination loads the whole vector in each of its first three cycles out of reset, because its own synchroniser is reset with it, and again on each update toggle. Writes to configuration registers are accepted while the destination is in reset and take effect when it leaves reset.

Register writes
---------------

reg_file decodes the address that spi_slave holds from the 24th SCK rising edge of a transfer into one registered select per writable register, and each held value loads when bus_write meets its own select. The write comes at the 56th rising edge, which is at least 32 SCK periods of 60 ns, or 96 reg cycles, after the address. A select is one reg cycle behind the address, so bus_write must never come in the cycle after bus_address changes. The simulation model of reg_file asserts this on every write. The selects have no reset, because a write needs 56 SCK edges after spi_slave leaves reset and the selects follow the address in every cycle.

Clocks, crossings and resets
----------------------------

The clock plan with its PLL settings, every clock crossing with its synchroniser and the bound on its routed delay, the reset sequence and what a reset of each domain alone does are given in the chapter Clocks and resets. The rules for the frame ring, the descriptor FIFO, the capture hand-off and the tap store that the protocol models fixed are given in the chapter Protocol models.

.. include:: budgets.inc
