#include "trace.h"

#include <cstdio>

namespace tb {

// width of an entry of R on the trace, the RTL's RUNNING_BITS
constexpr int kRunningBits = 19;

static int field(const svBitVecVal *vector, int lsb, int width, bool is_signed)
{
    uint64_t bits = 0;
    for (int i = 0; i < width; i++) {
        int at = lsb + i;
        bits |= uint64_t((vector[at / 32] >> (at % 32)) & 1) << i;
    }
    if (is_signed && (bits >> (width - 1)) & 1)
        return int(int64_t(bits) - (int64_t(1) << width));
    return int(bits);
}

TraceChecker::TraceChecker() { restart(); }

// takes effect at the next core reset, as the core loads its configuration then
void TraceChecker::configure(int factor, int64_t threshold)
{
    factor_ = factor;
    threshold_ = threshold;
    if (!started)
        restart();
}

void TraceChecker::fail(const std::string &text)
{
    if (++mismatches_ <= 8)
        failures.push_back(text);
    else if (mismatches_ == 9)
        failures.push_back("further mismatches not listed");
}

void TraceChecker::restart()
{
    delete front_;
    delete back_;
    delete deframer_;
    uwb::FrontConfig config;
    config.factor = factor_;
    front_ = new uwb::FixedFront(config);
    uwb::Tracking tracking = uwb::running_tracking();
    back_ = new uwb::FixedBack(tracking);
    deframer_ = new uwb::Deframer();
    search_start_ = false;
    n_ = 0;
    words_.clear();
    model_.clear();
    model_moves_.clear();
    rtl_last_ = -1;
    rtl_have_taps_ = false;
    model_good = 0;
    model_header_errors = 0;
    model_crc_errors = 0;
}

void TraceChecker::core_reset(bool asserted)
{
    if (!asserted && in_reset_)
        restart();
    in_reset_ = asserted;
}

void TraceChecker::fifo_words(const svBitVecVal *a_word, const svBitVecVal *b_word)
{
    std::array<int64_t, 20> samples;
    for (int j = 0; j < 10; j++) {
        samples[size_t(j)] = field(a_word, 8 * j, 8, true);
        samples[size_t(10 + j)] = field(b_word, 8 * j, 8, true);
    }
    words_.push_back(samples);
}

void TraceChecker::symbol(const svBitVecVal *symbol, int c31, int det_valid, int det_q, int det_p, int det_peak,
                          int aligned, int b_delay, double time_ps)
{
    started = true;
    symbols++;
    last_b_delay = b_delay;
    char text[200];
    if (words_.empty()) {
        snprintf(text, sizeof text, "symbol %lld on the bus before its FIFO words were read", (long long)n_);
        fail(text);
        n_++;
        return;
    }
    std::array<int64_t, 20> words = words_.front();
    words_.pop_front();

    // model front on the same fifo words
    uwb::FrontOutput<uwb::FixedMath> model = front_->step(&words[0], &words[10], search_start_);
    uwb::FrontOutput<uwb::FixedMath> rtl = model;
    for (int s = 0; s < uwb::kSamples; s++)
        rtl.sym[size_t(s)] = field(symbol, 8 * s, 8, true);
    rtl.c31 = c31;
    rtl.det_valid = det_valid != 0;
    rtl.det_q = det_q;
    rtl.det_p = det_p;
    rtl.det_peak = det_peak;
    rtl.aligned = aligned != 0;
    rtl.b_delay = b_delay;
    if (rtl.sym != model.sym || rtl.c31 != model.c31 || rtl.aligned != model.aligned || rtl.b_delay != model.b_delay) {
        snprintf(text, sizeof text, "symbol %lld: bus c31 %d aligned %d b_delay %d, model c31 %d aligned %d b_delay %d%s",
                 (long long)n_, c31, aligned, b_delay, model.c31, model.aligned, model.b_delay,
                 rtl.sym != model.sym ? ", samples differ" : "");
        fail(text);
    }
    if (rtl.det_valid != model.det_valid ||
        (model.det_valid && (rtl.det_q != model.det_q || rtl.det_p != model.det_p || rtl.det_peak != model.det_peak))) {
        snprintf(text, sizeof text, "symbol %lld: detection %d q %d p %d peak %d, model %d q %d p %d peak %.0f",
                 (long long)n_, det_valid, det_q, det_p, det_peak, model.det_valid, model.det_q, model.det_p,
                 model.det_peak);
        fail(text);
    }
    if (model.aligned)
        expected_b_delay = model.b_delay;

    // model back and deframer on the bus as the rtl produced it
    uwb::BackOutput<uwb::FixedMath> out = back_->step(rtl);
    uwb::DeframerEvent event = deframer_->push(rtl.n, out.dec_valid, out.dec_bit, out.dec_start, out.dec_abort);
    back_->feedback(event.sfd, event.end);
    search_start_ = out.search_start;
    if (event.frame_valid && event.frame.status == uwb::kFrameGood) {
        ModelFrame frame{event.frame.payload, time_ps, int(model_good & 0xFFFF), back_->fingers().energy,
                         back_->fingers().offset};
        model_frames.push_back(frame);
        model_good++;
    }
    if (event.frame_valid && event.frame.status == uwb::kFrameHeaderError)
        model_header_errors++;
    if (event.frame_valid && event.frame.status == uwb::kFrameCrcError)
        model_crc_errors++;

    if (out.trace_valid) {
        Entry entry;
        entry.n = out.n;
        entry.z = int(out.z);
        entry.bit = out.bit;
        entry.window = out.window_end;
        for (int i = 0; i < uwb::kFingers; i++) {
            entry.taps[size_t(i)] = out.taps[size_t(i)];
            entry.weights[size_t(i)] = int(out.weights[size_t(i)]);
            entry.sums[size_t(i)] = int(out.sums[size_t(i)]);
            entry.limits[size_t(i)] = int(out.limits[size_t(i)]);
        }
        entry.running = back_->running_template();
        if (!model_.empty() && model_.back().n == entry.n - 1)
            for (int i = 0; i < uwb::kFingers; i++)
                if (model_.back().taps[size_t(i)] != entry.taps[size_t(i)])
                    model_moves_.push_back({entry.n, i, model_.back().taps[size_t(i)], entry.taps[size_t(i)]});
        model_.push_back(entry);
    }
    n_++;
}

void TraceChecker::rtl_trace(int symbol_number, int z, int bit, const svBitVecVal *taps, const svBitVecVal *weights,
                             int window, const svBitVecVal *sums, const svBitVecVal *limits,
                             const svBitVecVal *running)
{
    char text[240];
    while (!model_.empty() && model_.front().n < symbol_number) {
        snprintf(text, sizeof text, "model traced symbol %lld, the RTL did not", (long long)model_.front().n);
        fail(text);
        model_.pop_front();
    }
    Entry rtl;
    rtl.n = symbol_number;
    rtl.z = z;
    rtl.bit = bit;
    rtl.window = window != 0;
    for (int i = 0; i < uwb::kFingers; i++) {
        rtl.taps[size_t(i)] = field(taps, 6 * i, 6, false);
        rtl.weights[size_t(i)] = field(weights, 10 * i, 10, true);
        rtl.sums[size_t(i)] = field(sums, 28 * i, 28, true);
        rtl.limits[size_t(i)] = field(limits, 30 * i, 30, false);
        for (int k = 0; k < 6; k++)
            rtl.running[size_t(i)][size_t(k)] = field(running, kRunningBits * (6 * i + k), kRunningBits, true);
    }

    if (model_.empty() || model_.front().n != symbol_number) {
        snprintf(text, sizeof text, "RTL traced symbol %d, the model did not", symbol_number);
        fail(text);
    } else {
        const Entry &want = model_.front();
        compared++;
        if (want.z != rtl.z || want.bit != rtl.bit || want.taps != rtl.taps || want.weights != rtl.weights) {
            int finger = 0;
            while (finger < uwb::kFingers - 1 && want.taps[size_t(finger)] == rtl.taps[size_t(finger)] &&
                   want.weights[size_t(finger)] == rtl.weights[size_t(finger)])
                finger++;
            snprintf(text, sizeof text,
                     "symbol %d: z %d bit %d, model z %d bit %d; finger %d tap %d weight %d, model tap %d weight %d",
                     symbol_number, rtl.z, rtl.bit, want.z, want.bit, finger, rtl.taps[size_t(finger)],
                     rtl.weights[size_t(finger)], want.taps[size_t(finger)], want.weights[size_t(finger)]);
            fail(text);
        }

        // window sums and limits, zero away from a window end and on idle fingers
        if (want.window)
            windows++;
        if (want.window != rtl.window || want.sums != rtl.sums || want.limits != rtl.limits) {
            int finger = 0;
            while (finger < uwb::kFingers - 1 && want.sums[size_t(finger)] == rtl.sums[size_t(finger)] &&
                   want.limits[size_t(finger)] == rtl.limits[size_t(finger)])
                finger++;
            snprintf(text, sizeof text,
                     "symbol %d: window end %d, model %d; finger %d sum %d limit %d, model sum %d limit %d",
                     symbol_number, int(rtl.window), int(want.window), finger, rtl.sums[size_t(finger)],
                     rtl.limits[size_t(finger)], want.sums[size_t(finger)], want.limits[size_t(finger)]);
            fail(text);
        }

        // running templates after the update of the symbol
        if (want.running != rtl.running) {
            int finger = 0, k = 0;
            while (want.running[size_t(finger)] == rtl.running[size_t(finger)])
                finger++;
            while (want.running[size_t(finger)][size_t(k)] == rtl.running[size_t(finger)][size_t(k)])
                k++;
            snprintf(text, sizeof text, "symbol %d: finger %d R[%d] %lld, model %lld", symbol_number, finger, k,
                     (long long)rtl.running[size_t(finger)][size_t(k)],
                     (long long)want.running[size_t(finger)][size_t(k)]);
            fail(text);
        }
        model_.pop_front();
    }

    // tap moves: persistence over the next swaps and lag against the model's move
    if (rtl_have_taps_ && symbol_number == rtl_last_ + 1) {
        for (int i = 0; i < uwb::kFingers; i++) {
            int now = rtl.taps[size_t(i)];
            if (now == rtl_taps_[size_t(i)])
                continue;
            tap_moves++;
            if (now == rtl_tap_before_[size_t(i)] && symbol_number - rtl_tap_since_[size_t(i)] <= 3) {
                snprintf(text, sizeof text, "finger %d tap went back to %d %lld symbols after moving away", i, now,
                         (long long)(symbol_number - rtl_tap_since_[size_t(i)]));
                fail(text);
            }
            int lag = -1;
            for (const Move &m : model_moves_)
                if (m.finger == i && m.from == rtl_taps_[size_t(i)] && m.to == now && m.n <= symbol_number)
                    lag = int(symbol_number - (m.n - uwb::kUpdateLag));
            if (lag < 0) {
                snprintf(text, sizeof text, "finger %d tap move %d to %d at symbol %d has no model move", i,
                         rtl_taps_[size_t(i)], now, symbol_number);
                fail(text);
            } else if (lag > 16) {
                snprintf(text, sizeof text, "finger %d tap move at symbol %d lags its decision by %d symbols", i,
                         symbol_number, lag);
                fail(text);
            }
            if (lag > worst_lag)
                worst_lag = lag;
            rtl_tap_before_[size_t(i)] = rtl_taps_[size_t(i)];
            rtl_tap_since_[size_t(i)] = symbol_number;
        }
    } else if (!rtl_have_taps_ || symbol_number != rtl_last_ + 1) {
        for (int i = 0; i < uwb::kFingers; i++) {
            rtl_tap_before_[size_t(i)] = -1;
            rtl_tap_since_[size_t(i)] = symbol_number;
        }
    }
    rtl_taps_ = rtl.taps;
    rtl_have_taps_ = true;
    rtl_last_ = symbol_number;
}

void TraceChecker::finish()
{
    // a model entry older than the last rtl one was skipped by the rtl
    while (!model_.empty() && model_.front().n <= rtl_last_) {
        fail("model traced symbol " + std::to_string(model_.front().n) + ", the RTL did not");
        model_.pop_front();
    }
}

} // namespace tb
