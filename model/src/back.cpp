#include "uwb_model.hpp"

#include <algorithm>
#include <cmath>

namespace uwb {

static inline int64_t asr(int64_t value, int shift) { return value >> shift; }

static inline int64_t clamp(int64_t value, int64_t lo, int64_t hi) { return std::min(hi, std::max(lo, value)); }

static inline int modulo31(int64_t value) { return static_cast<int>(((value % kCodeLength) + kCodeLength) % kCodeLength); }

template <class Math> Back<Math>::Back() : Back(Tracking{}) {}

template <class Math> Back<Math>::Back(int64_t threshold) : Back(absolute_tracking(threshold)) {}

template <class Math> Back<Math>::Back(const Tracking &tracking) : tracking_(tracking) {}

template <class Math> BackOutput<Math> Back<Math>::step(const FrontOutput<Math> &front)
{
    BackOutput<Math> out;
    const int64_t n = front.n;
    n_ = n;
    out.n = n;

    history_[0] = history_[1];
    history_[1] = history_[2];
    history_[2] = front.sym;
    auto sample = [this](int j) { return history_[j / kSamples][j % kSamples]; };

    // state of this symbol
    if (!front.aligned) {
        state_ = kAlign;
    } else if (state_ == kAlign) {
        state_ = kSearch;
    } else if (end_pending_) {
        state_ = kSearch;
        end_pending_ = false;
    } else if (state_ == kEstimate && n == n_t_) {
        state_ = kTrain;
    } else if (state_ == kTrain && n == n_t_ + kTrainSymbols) {
        state_ = kHeader;
    } else if (state_ == kHeader && sfd_seen_ && n == n_f_ + kHeaderBits + 1) {
        state_ = kPayload;
    }
    out.state = state_;

    if (abort_pending_) {
        out.dec_abort = true;
        abort_pending_ = false;
    }
    if (state_ == kSearch && n_e_ >= 0 && n == n_e_ + kSearchRestart - 1)
        out.search_start = true;

    // detection
    if (state_ == kSearch && front.det_valid) {
        n_det_ = n;
        q_ = front.det_q;
        p_ = front.det_p;
        e_ = p_ + 16;
        n_s_ = n + modulo31(q_ + 2 - front.c31);
        n_t_ = n_s_ + kTrainOffset;
        n_f_ = -1;
        n_e_ = -1;
        sfd_seen_ = false;
        h_.fill(0);
        report_ = EstimateReport();
        report_.q = q_;
        report_.p = p_;
        report_.n_s = n_s_;
        report_.n_t = n_t_;
        state_ = kEstimate;
    }

    // channel estimate
    if (state_ == kEstimate && n >= n_s_ && n < n_s_ + kEstSymbols) {
        int chip = pilot_chip(modulo31(front.c31 - q_ - 2));
        const int before = tracking_.estimate_before;
        for (int k = 0; k < kSamples + before; ++k)
            h_[k] += chip > 0 ? sample(e_ - before + k) : -sample(e_ - before + k);
        if (n == n_s_ + kEstSymbols - 1)
            select_paths();
    }

    // tap store swap, one shadow write per symbol
    const int slot = static_cast<int>(n % kUpdateLag);
    if (pipeline_valid_[slot]) {
        bank_[1 - select_] = pipeline_[slot];
        select_ = 1 - select_;
        pipeline_valid_[slot] = false;
    }

    if (state_ < kTrain)
        return out;

    // fingers and combiner
    const FingerSet &record = bank_[select_];
    std::array<Value, kFingers> early{}, prompt{}, late{};
    Value z = 0;
    for (int i = 0; i < kFingers; ++i) {
        int u = record.tap[i];
        for (int k = 0; k < kSegment; ++k) {
            Value g = record.segment[i][k];
            early[i] += g * sample(u + k);
            prompt[i] += g * sample(u + 1 + k);
            late[i] += g * sample(u + 2 + k);
        }
        if constexpr (Math::kFixed)
            z += record.weight[i] * asr(prompt[i], 2);
        else
            z += record.weight[i] * prompt[i];
        out.taps[i] = u;
        out.weights[i] = record.weight[i];
    }
    out.z = z;
    out.bit = z < 0 ? 1 : 0;
    out.trace_valid = true;

    int d = out.bit ? -1 : 1;
    if (state_ == kTrain || (tracking_.pilot_until_delimiter && state_ == kHeader && !sfd_seen_))
        d = pilot_chip(modulo31(front.c31 + delta_ - q_ - 2));
    if (tracking_.train_check > 0 && state_ == kTrain) {
        train_misses_ = (n == n_t_ ? 0 : train_misses_) + ((out.bit ? -1 : 1) != d);
        if (n == n_t_ + kCodeLength - 1 && train_misses_ > tracking_.train_check) {
            end_pending_ = true;
            n_e_ = n;
            ++train_drops_;
        }
    }
    int64_t moves_before = tap_moves_;
    if (tracking_.mode == kTrackRunning)
        update_running(n, d, record, prompt);
    else
        update(n, d, early, prompt, late);
    out.centroid_test = centroid_test_;
    out.centroids = centroid_;
    out.tested = tested_;
    out.span_energy = tested_energy_;
    out.even_energy = tested_even_;
    out.energy_floor = energy_floor_;
    out.tap_moves = static_cast<int>(tap_moves_ - moves_before);
    out.window_end = window_end_;
    out.amplitudes = amplitude_;
    out.sums = tested_sum_;
    out.limits = tested_limit_;

    if (state_ >= kHeader) {
        out.dec_valid = true;
        out.dec_bit = out.bit;
        out.dec_start = n == n_t_ + kTrainSymbols;
    }
    for (int i = 0; i < active_; ++i) {
        min_tap_ = std::min(min_tap_, out.taps[i]);
        max_tap_ = std::max(max_tap_, out.taps[i]);
    }
    return out;
}

template <class Math> void Back<Math>::feedback(bool sfd, bool end)
{
    if (state_ != kHeader && state_ != kPayload)
        return;
    if (sfd && !sfd_seen_) {
        sfd_seen_ = true;
        n_f_ = n_;
    }

    bool timeout = !sfd_seen_ && n_ == n_t_ + kTrainSymbols + kSfdTimeout - 1;
    if (!end && !timeout)
        return;
    end_pending_ = true;
    abort_pending_ = timeout && !end;
    n_e_ = n_;

    for (int i = 0; i < kFingers; ++i) {
        double energy = 0.0;
        if constexpr (Math::kFixed)
            energy = static_cast<double>(asr(amplitude_[i], 4));
        else
            energy = amplitude_[i];
        finger_report_.energy[i] = static_cast<int>(std::min(65535.0, std::max(0.0, energy)));
        finger_report_.offset[i] = static_cast<int>(clamp(live_.tap[i] - initial_tap_[i], -128, 127));
    }
}

template <class Math> void Back<Math>::select_paths()
{
    // template shift
    const int before = tracking_.estimate_before;
    const int width = kSamples + before;
    const int windows = kWindows + before;
    int shift = 0;
    for (; shift < 7; ++shift) {
        bool fits = true;
        for (int k = 0; k < width; ++k) {
            double scaled;
            if constexpr (Math::kFixed)
                scaled = static_cast<double>(asr(h_[k], shift));
            else
                scaled = std::floor(h_[k] / std::ldexp(1.0, shift));
            fits = fits && scaled >= -256 && scaled <= 255;
        }
        if (fits)
            break;
    }
    shift_ = shift;

    std::array<Value, kSamples + kEstimateBeforeMax> g{};
    for (int k = 0; k < width; ++k) {
        if constexpr (Math::kFixed)
            g[k] = asr(h_[k], shift);
        else
            g[k] = h_[k] / kEstSymbols;
    }
    for (int k = 0; k < kSamples; ++k)
        report_.h[k] = static_cast<double>(h_[k + before]);

    // path selection
    std::array<Value, kWindows + kEstimateBeforeMax> energy{};
    for (int c = 0; c < windows; ++c)
        for (int k = 0; k < kSegment; ++k)
            energy[c] += g[c + k] * g[c + k];
    std::array<bool, kWindows + kEstimateBeforeMax> eligible;
    eligible.fill(true);
    std::array<int, kFingers> window{};
    active_ = 0;
    for (int round = 0; round < kFingers; ++round) {
        int best = -1;
        for (int c = 0; c < windows; ++c)
            if (eligible[c] && (best < 0 || energy[c] > energy[best]))
                best = c;
        if (best < 0 || energy[best] == 0)
            break;
        window[round] = best;
        for (int c = best - 1; c <= best + 1; ++c)
            if (c >= 0 && c < windows)
                eligible[c] = false;
        ++active_;
    }

    // reference offset
    int c_min = 0, c_max = 0;
    if (active_ > 0) {
        c_min = *std::min_element(window.begin(), window.begin() + active_) - before;
        c_max = *std::max_element(window.begin(), window.begin() + active_) - before;
    }
    int best_delta = 0;
    int best_cost = -1;
    for (int delta = -1; delta <= 1; ++delta) {
        int r = e_ + kSamples * delta;
        if (r + c_min - 1 < 0 || r + c_max + kSegment > kHistory - 1)
            continue;
        int cost = std::abs(2 * r + c_min + c_max + 3 - (kHistory - 1));
        if (best_cost < 0 || cost < best_cost) {
            best_cost = cost;
            best_delta = delta;
        }
    }
    delta_ = best_delta;
    const int r = e_ + kSamples * delta_;

    // records and initial amplitudes
    FingerSet set{};
    std::array<Value, kFingers> a0{};
    for (int i = 0; i < kFingers; ++i) {
        if (i >= active_) {
            set.tap[i] = r + window[0] - tracking_.estimate_before - 1;
            continue;
        }
        set.tap[i] = r + window[i] - tracking_.estimate_before - 1;
        Value norm = 0;
        for (int k = 0; k < kSegment; ++k) {
            set.segment[i][k] = g[window[i] + k];
            norm += g[window[i] + k] * g[window[i] + k];
        }
        if constexpr (Math::kFixed)
            a0[i] = (norm << shift) >> 8;
        else
            a0[i] = norm;
    }
    int weight_shift = 0;
    if constexpr (Math::kFixed) {
        for (; weight_shift < 15; ++weight_shift) {
            bool fits = true;
            for (int i = 0; i < kFingers; ++i)
                fits = fits && (a0[i] >> weight_shift) <= 255;
            if (fits)
                break;
        }
    }
    weight_shift_ = weight_shift;

    for (int i = 0; i < kFingers; ++i) {
        if constexpr (Math::kFixed) {
            amplitude_[i] = a0[i] * 16;
            set.weight[i] = clamp(asr(amplitude_[i], 4 + weight_shift), -512, 511);
        } else {
            amplitude_[i] = a0[i];
            set.weight[i] = a0[i];
        }
        accumulator_[i] = 0;
        window_limit_[i] = 0.0;
        bias_sum_[i] = 0;
        bias_[i] = 0;
        last_move_[i] = 0;
        windows_since_move_[i] = 0;
        initial_tap_[i] = set.tap[i];
        finger_moves_[i] = 0;
    }
    // a weak finger would step on noise, so no limit is taken below a fraction of the strongest path
    if constexpr (Math::kFixed)
        amplitude_floor_ = (a0[0] << 4) >> tracking_.floor_shift;
    else
        amplitude_floor_ = std::ldexp(a0[0], -tracking_.floor_shift);

    // the float receiver's E - L is 2^S / 248 times smaller
    float_threshold_ = static_cast<double>(tracking_.threshold) * std::ldexp(1.0, shift) / kEstSymbols;

    // running template from the estimate, zero outside it
    for (int i = 0; i < kFingers; ++i) {
        running_tap_[i] = set.tap[i];
        pending_move_[i] = 0;
        centroid_[i] = 0.0;
        centre_[i].fill(0);
        for (int k = 0; k < 6; ++k) {
            const int c = window[i] - 1 + k;
            Value value = 0;
            if (i < active_ && c >= 0 && c < kSamples + tracking_.estimate_before) {
                if constexpr (Math::kFixed)
                    value = asr(h_[c] * 1057, 18 - tracking_.running_fraction);
                else
                    value = h_[c] / kEstSymbols;
            }
            running_[i][k] = value;
        }
        wide_[i].fill(0);
        wide_centre_[i].fill(0);
        for (int j = 0; j < 6 + 2 * tracking_.test_margin; ++j) {
            const int c = window[i] - 1 - tracking_.test_margin + j;
            if (i < active_ && c >= 0 && c < kSamples + tracking_.estimate_before) {
                if constexpr (Math::kFixed)
                    wide_[i][j] = asr(h_[c] * 1057, 18 - tracking_.running_fraction);
                else
                    wide_[i][j] = h_[c] / kEstSymbols;
            }
        }
    }

    bank_[0] = set;
    bank_[1] = set;
    live_ = set;
    pipeline_valid_.fill(false);
    reset_tap_range();

    report_.delta = delta_;
    report_.shift = shift_;
    report_.weight_shift = weight_shift_;
    for (int i = 0; i < kFingers; ++i)
        report_.a0[i] = static_cast<double>(a0[i]);
    report_.active = active_;
    report_.window = window;
}

template <class Math>
void Back<Math>::update(int64_t n, int d, const std::array<Value, kFingers> &early,
                        const std::array<Value, kFingers> &prompt, const std::array<Value, kFingers> &late)
{
    const int64_t bias_first = n_t_ + kTrainSymbols - kBiasSymbols;
    const int64_t tracking_first = n_t_ + kTrainSymbols;
    const int64_t since = n - tracking_first;
    const int window = tracking_.window;
    window_end_ = tracking_.mode == kTrackWindow && since >= 0 && since % window == window - 1;
    tested_sum_.fill(0);
    tested_limit_.fill(0.0);

    for (int i = 0; i < active_; ++i) {
        Value error = d * (early[i] - late[i]);
        if constexpr (Math::kFixed) {
            amplitude_[i] += asr(d * prompt[i] * 16 - amplitude_[i], 5);
            live_.weight[i] = clamp(asr(amplitude_[i], 4 + weight_shift_), -512, 511);
        } else {
            amplitude_[i] += (d * prompt[i] - amplitude_[i]) / 32.0;
            live_.weight[i] = amplitude_[i];
        }

        if (n >= bias_first && n < tracking_first) {
            bias_sum_[i] += error;
            if (n == tracking_first - 1) {
                if constexpr (Math::kFixed)
                    bias_[i] = asr(bias_sum_[i], 6);
                else
                    bias_[i] = bias_sum_[i] / kBiasSymbols;
            }
        }

        // the windowed rule takes its limit from Af of the symbol lead symbols before the window end
        const int64_t to_sample = since - (window - 1 - tracking_.lead);
        const bool sample = tracking_.mode == kTrackWindow && to_sample >= 0 && to_sample % window == 0;
        double limit_now = 0.0;
        if (sample) {
            Value magnitude = std::max(amplitude_[i] < 0 ? -amplitude_[i] : amplitude_[i], amplitude_floor_);
            if constexpr (Math::kFixed)
                limit_now = static_cast<double>((tracking_.threshold * magnitude) >> 16);
            else
                limit_now = static_cast<double>(tracking_.threshold) * magnitude / 4096.0;
        }
        if (since < 0) {
            if (sample)
                window_limit_[i] = limit_now;
            continue;
        }

        if (tracking_.genie) {
            follow_drift(n, i);
            continue;
        }

        accumulator_[i] += error - bias_[i];

        double limit;
        if (tracking_.mode == kTrackWindow) {
            // a lead of a whole window samples at the previous window's end, after its comparison
            if (sample && tracking_.lead < window)
                window_limit_[i] = limit_now;
            limit = window_limit_[i];
            if (sample && tracking_.lead == window)
                window_limit_[i] = limit_now;
            if (!window_end_)
                continue;
            tested_sum_[i] = accumulator_[i];
            tested_limit_[i] = limit;
        } else {
            limit = Math::kFixed ? static_cast<double>(tracking_.threshold) : float_threshold_;
        }

        // stepping back needs a larger sum, so a finger does not toggle between two taps
        double back_limit = limit;
        if (tracking_.mode == kTrackWindow)
            back_limit = std::ldexp(limit, tracking_.reverse_shift);
        int move = 0;
        if (accumulator_[i] > (last_move_[i] > 0 ? back_limit : limit))
            move = -1;
        else if (accumulator_[i] < -(last_move_[i] < 0 ? back_limit : limit))
            move = 1;
        if (move != 0 && move == -last_move_[i] && windows_since_move_[i] < tracking_.dwell)
            move = 0;
        if (tracking_.one_way && move * tracking_.genie_drift < 0.0)
            move = 0;
        ++windows_since_move_[i];
        if (move != 0) {
            last_move_[i] = move;
            windows_since_move_[i] = 0;
        }
        if (move != 0 || tracking_.mode == kTrackWindow)
            accumulator_[i] = 0;
        if (move != 0) {
            int tap = live_.tap[i] + move;
            if (tap >= 0 && tap <= kTapMax) {
                live_.tap[i] = tap;
                ++tap_moves_;
                ++finger_moves_[i];
            }
        }
    }

    const int slot = static_cast<int>(n % kUpdateLag);
    pipeline_[slot] = live_;
    pipeline_valid_[slot] = true;
}

template <class Math> typename Math::Value Back<Math>::span_energy(Value running) const
{
    if constexpr (Math::kFixed) {
        Value magnitude = (running < 0 ? -running : running) >> (tracking_.running_fraction - 2);
        return tracking_.centroid_magnitude ? magnitude : magnitude * magnitude;
    } else {
        return tracking_.centroid_magnitude ? std::fabs(running) : running * running;
    }
}

// centroid of the A samples and of the B samples of the span, in sixteenths of a sample (float: samples)
template <class Math> void Back<Math>::centroid_reference(int i)
{
    for (int k = 0; k < 6; ++k)
        reference_profile_[i][k] = span_energy(running_[i][k]);
    centroid_centres(i);
}

template <class Math> void Back<Math>::centroid_centres(int i)
{
    for (int half = 0; half < 2; ++half) {
        Value energy = 0, moment = 0;
        for (int k = 0; k < 6; ++k) {
            if (((running_tap_[i] + k) & 1) != half)
                continue;
            Value e = reference_profile_[i][k];
            energy += e;
            moment += k * e;
        }
        if constexpr (Math::kFixed)
            centre_[i][half] = energy > 0 ? (32 * moment + energy) / (2 * energy) : 40;
        else
            centre_[i][half] = energy > 0 ? moment / energy : 2.5;
    }
    std::array<Value, 2> half_energy{};
    for (int k = 0; k < 6; ++k)
        half_energy[(running_tap_[i] + k) & 1] += reference_profile_[i][k];
    const Value span = half_energy[0] + half_energy[1];
    std::array<bool, 2> whole{};
    for (int half = 0; half < 2; ++half) {
        whole[half] = tracking_.tap_test == kTapSingle || tracking_.tap_test == kTapFollow;
        if (tracking_.weak_half < 0)
            continue;
        if constexpr (Math::kFixed)
            whole[half] = whole[half] || half_energy[half] < (span >> tracking_.weak_half);
        else
            whole[half] = whole[half] || half_energy[half] < std::ldexp(span, -tracking_.weak_half);
    }
    if (whole[0] || whole[1]) {
        Value energy = 0, moment = 0;
        for (int k = 0; k < 6; ++k) {
            energy += reference_profile_[i][k];
            moment += k * reference_profile_[i][k];
        }
        for (int half = 0; half < 2; ++half) {
            if (!whole[half])
                continue;
            if constexpr (Math::kFixed)
                centre_[i][half] = energy > 0 ? (32 * moment + energy) / (2 * energy) : 40;
            else
                centre_[i][half] = energy > 0 ? moment / energy : 2.5;
        }
    }
}

// span centroid against the references, weighted by the energy of each half, in samples
template <class Math> double Back<Math>::centroid_offset(int i) const
{
    Value total = 0, moment = 0;
    for (int k = 0; k < 6; ++k) {
        const int half = (running_tap_[i] + k) & 1;
        Value e = span_energy(running_[i][k]);
        total += e;
        if constexpr (Math::kFixed)
            moment += (16 * k - centre_[i][half]) * e;
        else
            moment += (k - centre_[i][half]) * e;
    }
    if (total == 0)
        return 0.0;
    double offset = static_cast<double>(moment) / static_cast<double>(total);
    return Math::kFixed ? offset / 16.0 : offset;
}

// span centroid against the references in sixteenths of a sample, over max(span energy, floor), for the span as
// it is or one sample on with a zero entry; the fixed receiver rounds the quotient toward zero
template <class Math> typename Math::Value Back<Math>::centroid_measure(int i, int shift) const
{
    Value total = 0, moment = 0;
    for (int k = 0; k < 6; ++k) {
        const int from = k + shift;
        if (from < 0 || from > 5)
            continue;
        const int half = (running_tap_[i] + shift + k) & 1;
        Value e = span_energy(running_[i][from]);
        total += e;
        if constexpr (Math::kFixed)
            moment += (16 * k - centre_[i][half]) * e;
        else
            moment += 16 * (k - centre_[i][half]) * e;
    }
    const Value divisor = std::max(total, energy_floor_);
    if (divisor == 0)
        return 0;
    return moment / divisor;
}

// the moment of centroid_measure and the energy of the span it covers
template <class Math> typename Math::Value Back<Math>::centroid_moment(int i, int shift, Value &total) const
{
    Value moment = 0;
    total = 0;
    for (int k = 0; k < 6; ++k) {
        const int from = k + shift;
        if (from < 0 || from > 5)
            continue;
        const int half = (running_tap_[i] + shift + k) & 1;
        Value e = span_energy(running_[i][from]);
        total += e;
        if constexpr (Math::kFixed)
            moment += (16 * k - centre_[i][half]) * e;
        else
            moment += 16 * (k - centre_[i][half]) * e;
    }
    return moment;
}

// a finger whose prompt energy has fallen below a fraction of its energy at the reference holds its tap
template <class Math> bool Back<Math>::faded(int i) const
{
    if (tracking_.fade_shift < 0)
        return false;
    Value total = 0;
    for (int k = 1; k <= kSegment; ++k)
        total += span_energy(running_[i][k]);
    if constexpr (Math::kFixed)
        return total < (reference_energy_[i] >> tracking_.fade_shift);
    else
        return total < std::ldexp(reference_energy_[i], -tracking_.fade_shift);
}

template <class Math> typename Math::Value Back<Math>::template_entry(Value running)
{
    if constexpr (Math::kFixed) {
        const int shift = tracking_.running_fraction + shift_ - 7;
        const Value entry = (running + (Value(1) << (shift - 1))) >> shift;
        template_saturations_ += entry < -256 || entry > 255;
        return clamp(entry, -256, 255);
    } else {
        return running;
    }
}

template <class Math>
void Back<Math>::update_running(int64_t n, int d, const FingerSet &record, const std::array<Value, kFingers> &prompt)
{
    const int64_t tracking_first = n_t_ + kTrainSymbols;
    const int64_t since = n - tracking_first;
    const int window = tracking_.centroid_window;
    const bool snapshot = since >= window * tracking_.centroid_first_window &&
                          since % window == window - 1 - tracking_.centroid_lead;
    window_end_ = since >= 0 && since % window == window - 1;
    if (snapshot) {
        test_moment_.fill(0);
        test_divisor_.fill(0);
    }
    tested_.fill(false);
    centroid_test_ = snapshot;
    const int fraction = tracking_.running_fraction;

    for (int i = 0; i < active_; ++i) {
        // amplitude and weight, the weight shift one larger from n_t
        if constexpr (Math::kFixed) {
            amplitude_[i] += asr(d * prompt[i] * 16 - amplitude_[i], 5);
            const Value weight = asr(amplitude_[i], 5 + weight_shift_);
            weight_saturations_ += weight < -512 || weight > 511;
            live_.weight[i] = clamp(weight, -512, 511);
        } else {
            amplitude_[i] += (d * prompt[i] - amplitude_[i]) / 32.0;
            live_.weight[i] = amplitude_[i];
        }

        // R follows a tap move in the cycle the move reaches the records
        const int moved = record.tap[i] - running_tap_[i];
        int edge = -1;
        if (moved == 1) {
            for (int k = 0; k < 5; ++k) {
                running_[i][k] = running_[i][k + 1];
                reference_profile_[i][k] = reference_profile_[i][k + 1];
            }
            edge = 5;
        } else if (moved == -1) {
            for (int k = 5; k > 0; --k) {
                running_[i][k] = running_[i][k - 1];
                reference_profile_[i][k] = reference_profile_[i][k - 1];
            }
            edge = 0;
        }
        if (edge >= 0)
            reference_profile_[i][edge] = 0;
        if (edge >= 0 && tracking_.shift_reference)
            centroid_centres(i);
        if (tracking_.test_margin > 0)
            update_wide(i, moved, record.tap[i], d);
        running_tap_[i] = record.tap[i];

        for (int k = 0; k < 6; ++k) {
            Value x = history_[(record.tap[i] + k) / kSamples][(record.tap[i] + k) % kSamples];
            x = d > 0 ? x : -x;
            Value &r = running_[i][k];
            if (k == edge && tracking_.edge_sample) {
                if constexpr (Math::kFixed)
                    r = x * (Value(1) << fraction);
                else
                    r = x;
                continue;
            }
            if (k == edge)
                r = 0;
            if constexpr (Math::kFixed)
                r += asr(x * (Value(1) << fraction) - r, tracking_.running_shift);
            else
                r += std::ldexp(x - r, -tracking_.running_shift);
        }

        if (n == tracking_first - 1 && tracking_.test_margin > 0)
            wide_reference(i);
        if (n == tracking_first - 1 && tracking_.tap_test == kTapImage) {
            image_[i] = ImageFit();
            Value total = 0, odd = 0;
            image_moment(i, 0, total, odd);
            image_[i].energy = static_cast<double>(total);
            image_[i].odd = static_cast<double>(odd);
            parity_hold_[i] = 0;
        }
        if (n == tracking_first - 1 && tracking_.tap_test == kTapParity) {
            parity_valid_[i] = {};
            parity_hold_[i] = 0;
            parity_capture_[i] = false;
            parity_offset_[i] = 0;
            Value energy[2] = {0, 0}, moment[2] = {0, 0};
            const int width = 6 + 2 * tracking_.test_margin;
            for (int j = 0; j < width; ++j) {
                const int half = (running_tap_[i] - tracking_.test_margin + j) & 1;
                const Value e = span_energy(wide_[i][j]);
                energy[half] += e;
                moment[half] += 16 * j * e;
            }
            for (int half = 0; half < 2; ++half)
                if (energy[half] > 0 && std::ldexp(static_cast<double>(energy[half]), tracking_.share_shift) >=
                                             static_cast<double>(energy[0] + energy[1])) {
                    parity_centre_[i][half][0] = divide(moment[half], energy[half]);
                    parity_valid_[i][half][0] = true;
                }
        }
        if (n == tracking_first - 1) {
            centroid_reference(i);
            reference_energy_[i] = 0;
            for (int k = 1; k <= kSegment; ++k)
                reference_energy_[i] += span_energy(running_[i][k]);
            if (i == 0) {
                if constexpr (Math::kFixed)
                    energy_floor_ = reference_energy_[0] >> tracking_.centroid_floor_shift;
                else
                    energy_floor_ = std::ldexp(reference_energy_[0], -tracking_.centroid_floor_shift);
            }
        }
        if (n == tracking_first - 1 && i == active_ - 1)
            for (int j = 0; j < active_; ++j)
                armed_[j] = !tracking_.freeze_weak || reference_energy_[j] >= energy_floor_;

        // test on the snapshot, move at the window end
        if (snapshot) {
            centroid_[i] = centroid_offset(i);
            if (tracking_.test_margin > 0) {
                Value total = 0;
                const Value moment = wide_moment(i, 0, total);
                centroid_[i] = total > 0 ? static_cast<double>(moment) / static_cast<double>(total) / 16.0 : 0.0;
            }
            pending_move_[i] = 0;
            // a finger below the floor at the end of TRAIN takes its reference once its span reaches the floor
            if (!armed_[i] && live_.tap[i] == running_tap_[i]) {
                Value total = 0;
                for (int k = 1; k <= kSegment; ++k)
                    total += span_energy(running_[i][k]);
                if (total >= energy_floor_) {
                    centroid_reference(i);
                    reference_energy_[i] = total;
                    armed_[i] = true;
                }
            } else if (live_.tap[i] == running_tap_[i] && !faded(i)) {
                tested_[i] = true;
                // the span that the test weighs against the floor
                tested_energy_[i] = 0;
                tested_even_[i] = 0;
                const int margin = tracking_.test_margin;
                for (int k = 0; k < 6 + 2 * margin; ++k) {
                    const Value e = span_energy(margin > 0 ? wide_[i][k] : running_[i][k]);
                    tested_energy_[i] += e;
                    if (((running_tap_[i] - margin + k) & 1) == 0)
                        tested_even_[i] += e;
                }
                if constexpr (Math::kFixed) {
                    Value total = 0, moment = 0;
                    for (int k = 0; k < 6; ++k) {
                        const int half = (running_tap_[i] + k) & 1;
                        const Value e = span_energy(running_[i][k]);
                        total += e;
                        moment += (16 * k - centre_[i][half]) * e;
                    }
                    test_moment_[i] = moment;
                    test_divisor_[i] = std::max(total, energy_floor_);
                }
                const Value offset = centroid_measure(i, 0);
                const Value limit = tracking_.centroid_threshold;
                const int direction = offset > limit ? 1 : offset < -limit ? -1 : 0;
                if (tracking_.tap_test == kTapImage) {
                    pending_move_[i] = image_test(i);
                } else if (tracking_.tap_test == kTapParity) {
                    pending_move_[i] = parity_test(i);
                } else if (tracking_.tap_test == kTapFollow) {
                    pending_move_[i] = follow_test(i);
                } else if (tracking_.test_margin > 0) {
                    pending_move_[i] = wide_test(i);
                } else if (tracking_.centroid_common) {
                    // both moments over the energy of the span as it is, so the test needs no division
                    Value total = 0;
                    const Value moment = centroid_moment(i, 0, total);
                    Value moved_total = 0;
                    const Value divisor = std::max(total, energy_floor_);
                    const Value now = moment < 0 ? -moment : moment;
                    const int sign = moment > 0 ? 1 : -1;
                    if (now > tracking_.centroid_threshold * divisor) {
                        const Value moved = centroid_moment(i, sign, moved_total);
                        const Value after = moved < 0 ? -moved : moved;
                        if (after + tracking_.centroid_hysteresis * divisor < now)
                            pending_move_[i] = sign;
                    }
                } else if (!tracking_.centroid_compare) {
                    pending_move_[i] = direction;
                } else if (direction != 0) {
                    // move only where the span one sample on, with a zero entry, lies nearer the reference
                    const Value moved_offset = centroid_measure(i, direction);
                    const Value now = offset < 0 ? -offset : offset;
                    const Value after = moved_offset < 0 ? -moved_offset : moved_offset;
                    if (after + tracking_.centroid_hysteresis < now)
                        pending_move_[i] = direction;
                }
            }
        }
        if (window_end_ && tracking_.genie && since >= 0) {
            pending_move_[i] = 0;
            follow_drift(n, i);
        }
        if (window_end_ && pending_move_[i] != 0) {
            const int tap = live_.tap[i] + pending_move_[i];
            last_move_[i] = pending_move_[i];
            pending_move_[i] = 0;
            bool crowded = false;
            for (int j = 0; j < active_ && tracking_.spacing; ++j)
                crowded = crowded || (j != i && std::abs(live_.tap[j] - tap) < 2);
            if (tap >= 0 && tap <= kTapMax && !crowded) {
                live_.tap[i] = tap;
                ++tap_moves_;
                ++finger_moves_[i];
            }
        }

        // prompt part of R as the template, taken at the tap that the record carries
        const int ahead = live_.tap[i] - running_tap_[i];
        for (int k = 0; k < kSegment; ++k)
            live_.segment[i][k] = template_entry(running_[i][k + 1 + ahead]);
    }

    if (window_end_ && since >= window * tracking_.centroid_first_window)
        for (int i = 0; i < kFingers; ++i) {
            tested_sum_[i] = test_moment_[i];
            tested_limit_[i] = static_cast<double>(test_divisor_[i]);
        }
    else {
        tested_sum_.fill(0);
        tested_limit_.fill(0.0);
    }

    const int slot = static_cast<int>(n % kUpdateLag);
    pipeline_[slot] = live_;
    pipeline_valid_[slot] = true;
}

// running template of the widened test span, shifted with the tap like R, zero outside the history
template <class Math> void Back<Math>::update_wide(int i, int moved, int tap, int d)
{
    const int width = 6 + 2 * tracking_.test_margin;
    auto &wide = wide_[i];
    if (moved == 1) {
        for (int j = 0; j + 1 < width; ++j)
            wide[j] = wide[j + 1];
        wide[width - 1] = 0;
    } else if (moved == -1) {
        for (int j = width - 1; j > 0; --j)
            wide[j] = wide[j - 1];
        wide[0] = 0;
    }
    for (int j = 0; j < width; ++j) {
        const int position = tap - tracking_.test_margin + j;
        Value x = 0;
        if (position >= 0 && position < kHistory)
            x = history_[position / kSamples][position % kSamples];
        x = d > 0 ? x : -x;
        if constexpr (Math::kFixed)
            wide[j] += asr(x * (Value(1) << tracking_.running_fraction) - wide[j], tracking_.running_shift);
        else
            wide[j] += std::ldexp(x - wide[j], -tracking_.running_shift);
    }
}

template <class Math> void Back<Math>::wide_reference(int i)
{
    const int width = 6 + 2 * tracking_.test_margin;
    for (int half = 0; half < 2; ++half) {
        Value energy = 0, moment = 0;
        for (int j = 0; j < width; ++j) {
            if (((running_tap_[i] - tracking_.test_margin + j) & 1) != half)
                continue;
            const Value e = span_energy(wide_[i][j]);
            energy += e;
            moment += j * e;
        }
        if constexpr (Math::kFixed)
            wide_centre_[i][half] = energy > 0 ? (32 * moment + energy) / (2 * energy) : 8 * (width - 1);
        else
            wide_centre_[i][half] = energy > 0 ? moment / energy : 0.5 * (width - 1);
    }
    if (tracking_.tap_test == kTapFollow || tracking_.tap_test == kTapImage) {
        Value energy = 0, moment = 0;
        for (int j = 0; j < width; ++j) {
            const Value e = span_energy(wide_[i][j]);
            energy += e;
            moment += j * e;
        }
        for (int half = 0; half < 2; ++half) {
            if constexpr (Math::kFixed)
                wide_centre_[i][half] = energy > 0 ? (32 * moment + energy) / (2 * energy) : 8 * (width - 1);
            else
                wide_centre_[i][half] = energy > 0 ? moment / energy : 0.5 * (width - 1);
        }
    }
}

template <class Math> typename Math::Value Back<Math>::wide_moment(int i, int shift, Value &total) const
{
    const int width = 6 + 2 * tracking_.test_margin;
    Value moment = 0;
    total = 0;
    for (int j = 0; j < width; ++j) {
        const int from = j + shift;
        if (from < 0 || from >= width)
            continue;
        const int half = (running_tap_[i] - tracking_.test_margin + shift + j) & 1;
        const Value e = span_energy(wide_[i][from]);
        total += e;
        if constexpr (Math::kFixed)
            moment += (16 * j - wide_centre_[i][half]) * e;
        else
            moment += (16 * j - 16 * wide_centre_[i][half]) * e;
    }
    return moment;
}

template <class Math> int Back<Math>::wide_test(int i)
{
    Value total = 0, moved_total = 0;
    const Value moment = wide_moment(i, 0, total);
    const Value divisor = std::max(total, energy_floor_);
    const Value now = moment < 0 ? -moment : moment;
    const int sign = moment > 0 ? 1 : -1;
    if (now <= tracking_.centroid_threshold * divisor)
        return 0;
    if (!tracking_.centroid_compare)
        return sign;
    const Value moved = wide_moment(i, sign, moved_total);
    const Value after = moved < 0 ? -moved : moved;
    return after + tracking_.centroid_hysteresis * divisor < now ? sign : 0;
}

// one reference centroid, the span held below the floor, and a move against the last move needs a whole sample
template <class Math> int Back<Math>::follow_test(int i)
{
    const bool wide = tracking_.test_margin > 0;
    Value total = 0, moved_total = 0;
    const Value moment = wide ? wide_moment(i, 0, total) : centroid_moment(i, 0, total);
    if constexpr (Math::kFixed) {
        test_moment_[i] = moment;
        test_divisor_[i] = std::max(total, energy_floor_);
    }
    if (total < energy_floor_ || (tracking_.floor_hold && reference_energy_[i] < energy_floor_))
        return 0;
    const Value now = moment < 0 ? -moment : moment;
    const int sign = moment > 0 ? 1 : -1;
    int threshold = sign == -last_move_[i] ? tracking_.reverse_threshold : tracking_.centroid_threshold;
    if (last_move_[i] == 0 && tracking_.first_threshold > 0)
        threshold = tracking_.first_threshold;
    if (now <= threshold * total)
        return 0;
    const Value moved = wide ? wide_moment(i, sign, moved_total) : centroid_moment(i, sign, moved_total);
    const Value after = moved < 0 ? -moved : moved;
    return after + tracking_.centroid_hysteresis * total < now ? sign : 0;
}

template <class Math> typename Math::Value Back<Math>::divide(Value numerator, Value denominator)
{
    if constexpr (Math::kFixed) {
        // rounded to the nearest, halves away from zero
        const Value twice = 2 * numerator + (numerator < 0 ? -denominator : denominator);
        return twice / (2 * denominator);
    } else {
        return numerator / denominator;
    }
}

// centroids per half and tap parity on the widened span; a half takes its centroid at a parity once it holds a
// share of the span energy, from the offset the other half measures at that moment or, first after a move, from
// the offset that decided the move less the sample moved
template <class Math> int Back<Math>::parity_test(int i)
{
    if (parity_hold_[i] > 0) {
        --parity_hold_[i];
        return 0;
    }
    const int width = 6 + 2 * tracking_.test_margin;
    const int grid = (running_tap_[i] - initial_tap_[i]) & 1;
    Value energy[2] = {0, 0}, moment[2] = {0, 0};
    for (int j = 0; j < width; ++j) {
        const int half = (running_tap_[i] - tracking_.test_margin + j) & 1;
        const Value e = span_energy(wide_[i][j]);
        energy[half] += e;
        moment[half] += 16 * j * e;
    }
    const Value total = energy[0] + energy[1];
    if (total < energy_floor_ || reference_energy_[i] < energy_floor_)
        return 0;
    bool active[2];
    for (int half = 0; half < 2; ++half)
        active[half] = energy[half] > 0 && std::ldexp(static_cast<double>(energy[half]), tracking_.share_shift) >=
                                                 static_cast<double>(total);
    auto &centre = parity_centre_[i];
    auto &valid = parity_valid_[i];

    // first test after a move: the halves with energy take their centroid at the new parity
    if (parity_capture_[i]) {
        for (int half = 0; half < 2; ++half)
            if (active[half] && !valid[half][grid]) {
                centre[half][grid] = divide(moment[half] - parity_offset_[i] * energy[half], energy[half]);
                valid[half][grid] = true;
            }
        parity_capture_[i] = false;
    }

    // offset from the halves that have a centroid at this parity
    Value offset_moment = 0, offset_energy = 0;
    for (int half = 0; half < 2; ++half)
        if (active[half] && valid[half][grid]) {
            offset_moment += moment[half] - centre[half][grid] * energy[half];
            offset_energy += energy[half];
        }
    if (offset_energy == 0)
        return 0;
    centroid_[i] = static_cast<double>(offset_moment) / static_cast<double>(offset_energy) / 16.0;
    for (int half = 0; half < 2; ++half)
        if (active[half] && !valid[half][grid]) {
            centre[half][grid] = divide(moment[half] * offset_energy - offset_moment * energy[half],
                                        energy[half] * offset_energy);
            valid[half][grid] = true;
        }

    const Value divisor = std::max(offset_energy, energy_floor_);
    const Value now = offset_moment < 0 ? -offset_moment : offset_moment;
    const int sign = offset_moment > 0 ? 1 : -1;
    const int threshold = sign == -last_move_[i] ? tracking_.reverse_threshold : tracking_.centroid_threshold;
    if (now <= threshold * divisor)
        return 0;

    // the same halves one sample on, against their centroids at the other parity where taken
    Value moved = 0;
    for (int j = 0; j < width; ++j) {
        const int from = j + sign;
        if (from < 0 || from >= width)
            continue;
        const int half = (running_tap_[i] + sign - tracking_.test_margin + j) & 1;
        if (!active[half] || !valid[half][grid])
            continue;
        const Value reference = valid[half][1 - grid] ? centre[half][1 - grid] : centre[half][grid];
        moved += (16 * j - reference) * span_energy(wide_[i][from]);
    }
    const Value after = moved < 0 ? -moved : moved;
    if (after + tracking_.centroid_hysteresis * divisor >= now)
        return 0;
    parity_offset_[i] = divide(offset_moment, offset_energy) - 16 * sign;
    parity_capture_[i] = true;
    parity_hold_[i] = tracking_.hold_windows;
    return sign;
}

// moment of the widened span against its one reference centroid, its energy and the energy on odd bus positions
template <class Math>
typename Math::Value Back<Math>::image_moment(int i, int shift, Value &total, Value &odd) const
{
    const int width = 6 + 2 * tracking_.test_margin;
    Value moment = 0;
    total = 0;
    odd = 0;
    for (int j = 0; j < width; ++j) {
        const int from = j + shift;
        if (from < 0 || from >= width)
            continue;
        const Value e = span_energy(wide_[i][from]);
        total += e;
        if ((running_tap_[i] + shift - tracking_.test_margin + j) & 1)
            odd += e;
        if constexpr (Math::kFixed)
            moment += (16 * j - wide_centre_[i][0]) * e;
        else
            moment += 16 * (j - wide_centre_[i][0]) * e;
    }
    return moment;
}

// with the B delay e samples off, the B image of a path lies 2e samples from its A image, so the centroid of the
// span moves by 2e times the change of the B share as the carrier turns; e is fitted from the test-to-test changes
// of the moment against those of the B share, and the corrected moment decides the move
template <class Math> int Back<Math>::image_test(int i)
{
    ImageFit &fit = image_[i];
    Value total = 0, odd = 0;
    const Value moment = image_moment(i, 0, total, odd);
    if (parity_hold_[i] > 0) {
        --parity_hold_[i];
        fit.last_valid = false;
        return 0;
    }
    const double m = static_cast<double>(moment), t = static_cast<double>(total), o = static_cast<double>(odd);
    if (fit.last_valid && fit.energy > 0) {
        const double change = m - fit.last_moment;
        const double share = fit.energy * (o - fit.last_odd) - fit.odd * (t - fit.last_energy);
        fit.count += 1;
        fit.sum_moment += change;
        fit.sum_share += share;
        fit.sum_product += change * share;
        fit.sum_square += share * share;
        fit.sum_moment_square += change * change;
    }
    fit.last_valid = true;
    fit.last_moment = m;
    fit.last_energy = t;
    fit.last_odd = o;
    const double numerator = fit.count * fit.sum_product - fit.sum_moment * fit.sum_share;
    const double denominator = fit.count * fit.sum_square - fit.sum_share * fit.sum_share;
    fit.error = 0;
    if (denominator > 0) {
        const double estimate = numerator / denominator * fit.energy / 32.0;
        const int error = static_cast<int>(std::lround(std::max(-1.0 * tracking_.image_reach,
                                                                std::min(1.0 * tracking_.image_reach, estimate))));
        // residual of the moment changes about their mean for a slope of 32 e / energy, times count
        const double spread = fit.count * fit.sum_moment_square - fit.sum_moment * fit.sum_moment;
        const double slope = 32.0 * error / fit.energy;
        const double residual = spread - 2.0 * slope * numerator + slope * slope * denominator;
        if (residual * (1 + tracking_.image_gain) <= spread)
            fit.error = error;
    }

    if (total < energy_floor_ || reference_energy_[i] < energy_floor_ || fit.energy <= 0)
        return 0;
    auto corrected = [&](double moment_value, double energy_value, double odd_value) {
        return moment_value - 32.0 * fit.error * (fit.energy * odd_value - fit.odd * energy_value) / fit.energy;
    };
    const double now_signed = corrected(m, t, o);
    centroid_[i] = t > 0 ? now_signed / t / 16.0 : 0.0;
    const double now = std::fabs(now_signed);
    const int sign = now_signed > 0 ? 1 : -1;
    int threshold = sign == -last_move_[i] ? tracking_.reverse_threshold : tracking_.centroid_threshold;
    if (last_move_[i] == 0 && tracking_.first_threshold > 0)
        threshold = tracking_.first_threshold;
    if (now <= threshold * t)
        return 0;
    Value moved_total = 0, moved_odd = 0;
    const Value moved = image_moment(i, sign, moved_total, moved_odd);
    const double after = std::fabs(corrected(static_cast<double>(moved), static_cast<double>(moved_total),
                                             static_cast<double>(moved_odd)));
    if (after + tracking_.centroid_hysteresis * t >= now)
        return 0;
    parity_hold_[i] = tracking_.hold_windows;
    fit.last_valid = false;
    return sign;
}

// initial tap plus the drift since the estimate centre, rounded, for the symbol whose records this update reaches
template <class Math> void Back<Math>::follow_drift(int64_t n, int i)
{
    const double centre = static_cast<double>(n_s_) + (kEstSymbols - 1) / 2.0;
    const double drift = tracking_.genie_drift * (static_cast<double>(n + kUpdateLag) - centre);
    const int tap = static_cast<int>(clamp(initial_tap_[i] + std::lround(drift), 0, kTapMax));
    tap_moves_ += std::abs(tap - live_.tap[i]);
    finger_moves_[i] += std::abs(tap - live_.tap[i]);
    live_.tap[i] = tap;
}

template class Back<FixedMath>;
template class Back<FloatMath>;

const char *frame_status_name(int status)
{
    static const char *names[] = {"good", "header_error", "crc_error", "no_delimiter"};
    return status >= 0 && status < 4 ? names[status] : "?";
}

DeframerEvent Deframer::push(int64_t n, bool dec_valid, int bit, bool start, bool abort)
{
    DeframerEvent event;
    if (abort && phase_ == kHunt) {
        event.frame_valid = true;
        event.frame.status = kFrameNoDelimiter;
        event.frame.end_symbol = n - 1;
        phase_ = kIdle;
    }
    if (!dec_valid)
        return event;
    if (start) {
        phase_ = kHunt;
        window_ = 0;
        seen_ = 0;
    }

    switch (phase_) {
    case kIdle:
        break;
    case kHunt: {
        window_ = (window_ >> 1) | (static_cast<uint32_t>(bit & 1) << 30);
        ++seen_;
        uint32_t expected = ~kPilotCode & 0x7FFFFFFFu;
        int matches = kCodeLength - __builtin_popcount(window_ ^ expected);
        if (seen_ >= kCodeLength && matches >= kSfdMatchMin) {
            event.sfd = true;
            sfd_symbol_ = n;
            bits_.clear();
            phase_ = kFields;
        }
        break;
    }
    case kFields:
        bits_.push_back(bit & 1);
        if (bits_.size() == static_cast<size_t>(kHeaderBits)) {
            std::vector<int> header(bits_.begin(), bits_.end());
            length_ = 0;
            for (int i = 0; i < 11; ++i)
                length_ |= header[i] << i;
            if (crc8_bits(header) != 0 || length_ == 0 || length_ > kMaxPayload) {
                event.end = true;
                event.frame_valid = true;
                event.frame.status = kFrameHeaderError;
                event.frame.length = length_;
                event.frame.sfd_symbol = sfd_symbol_;
                event.frame.end_symbol = n;
                phase_ = kIdle;
            }
        } else if (bits_.size() == static_cast<size_t>(kHeaderBits + 8 * length_ + kFcsBits)) {
            std::vector<int> covered(bits_.begin(), bits_.end() - kFcsBits);
            uint32_t check = ~crc32_bits(covered);
            uint32_t received = 0;
            for (int i = 0; i < kFcsBits; ++i)
                received |= static_cast<uint32_t>(bits_[covered.size() + i]) << i;
            event.end = true;
            event.frame_valid = true;
            event.frame.status = check == received ? kFrameGood : kFrameCrcError;
            event.frame.length = length_;
            event.frame.payload.assign(length_, 0);
            for (int i = 0; i < 8 * length_; ++i)
                event.frame.payload[i / 8] |= static_cast<uint8_t>(bits_[kHeaderBits + i] << (i % 8));
            event.frame.sfd_symbol = sfd_symbol_;
            event.frame.end_symbol = n;
            phase_ = kIdle;
        }
        break;
    }
    return event;
}

template <class Math>
Receiver<Math>::Receiver(const FrontConfig &front_config, int64_t threshold)
    : front(front_config), back(threshold)
{
}

template <class Math>
Receiver<Math>::Receiver(const FrontConfig &front_config, const Tracking &tracking)
    : front(front_config), back(tracking)
{
}

template <class Math>
bool Receiver<Math>::step(const typename Math::Value *a_word, const typename Math::Value *b_word, Frame &frame)
{
    last_front = front.step(a_word, b_word, search_start_);
    last_back = back.step(last_front);
    DeframerEvent event =
        deframer.push(last_front.n, last_back.dec_valid, last_back.dec_bit, last_back.dec_start, last_back.dec_abort);
    back.feedback(event.sfd, event.end);
    search_start_ = last_back.search_start;
    if (event.frame_valid)
        frame = event.frame;
    return event.frame_valid;
}

template class Receiver<FixedMath>;
template class Receiver<FloatMath>;

}  // namespace uwb
