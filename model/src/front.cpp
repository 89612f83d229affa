#include "uwb_model.hpp"

#include <algorithm>
#include <cstdlib>

namespace uwb {

template <class Math> static typename Math::Value magnitude(typename Math::Value v) { return v < 0 ? -v : v; }

template <class Math> void Correlator<Math>::start(int64_t first_symbol)
{
    n0_ = first_symbol;
    active_ = true;
}

template <class Math>
bool Correlator<Math>::push(int64_t n, const SymbolOf<Math> &symbol, int factor, AcqResult &result)
{
    const bool input = active_ && n >= n0_ && n - n0_ < kAcqInput;
    history_[n % kCodeLength] = input || !gated_ ? symbol : SymbolOf<Math>{};
    if (!active_ || n < n0_)
        return false;

    // release 1.1: blocks of four code periods, every symbol in the history
    const int block = gated_ ? kAcqBlock : kAcqInput;
    const int c = static_cast<int>(n % kCodeLength);
    const int period = static_cast<int>((n - n0_) / kCodeLength);
    const int last_period = block / kCodeLength - 1;
    for (int p = 0; p < kSamples; ++p) {
        Value y = 0;
        for (int k = 0; k < kCodeLength; ++k) {
            const auto &x = history_[(n - 30 + k + 31 * kCodeLength) % kCodeLength];
            y += pilot_chip(k) > 0 ? x[p] : -x[p];
        }
        Value &entry = table_[c][p];
        entry = period == 0 ? y : entry + y;

        if (period == last_period) {
            Value v = magnitude<Math>(entry);
            bool first = n == n0_ + last_period * kCodeLength;
            sum_[p] = first ? v : sum_[p] + v;
            if (first || v > max_[p]) {
                max_[p] = v;
                q_[p] = c;
            }
        }
    }
    if (n != n0_ + block - 1)
        return false;

    int best = 0;
    for (int p = 1; p < kSamples; ++p)
        if (max_[p] > max_[best])
            best = p;

    // an all-zero table is not a preamble
    result.detected = kAcqInput * max_[best] >= factor * sum_[best] && max_[best] > 0;
    result.q = q_[best];
    result.p = best;
    result.block_end = n;
    result.peak = static_cast<double>(max_[best]);
    result.sum = static_cast<double>(sum_[best]);

    if (result.detected)
        active_ = false;
    else
        n0_ = n + 1;
    return true;
}

constexpr int kProfile = 10 * kCodeLength;
using Profile = std::array<int64_t, kProfile>;

static void split_profiles(const Correlator<FixedMath>::Table &table, Profile &pa, Profile &pb)
{
    for (int q = 0; q < kCodeLength; ++q)
        for (int j = 0; j < 10; ++j) {
            pa[10 * q + j] = table[q][2 * j];
            pb[10 * q + j] = table[q][2 * j + 1];
        }
}

AlignScores alignment_scores(const Correlator<FixedMath>::Table &table)
{
    Profile pa{}, pb{};
    split_profiles(table, pa, pb);

    AlignScores s{};
    for (int lag = -32; lag <= 31; ++lag) {
        int64_t total = 0;
        for (int t = 0; t < kProfile; ++t)
            total += pa[t] * pb[(t + lag + kProfile) % kProfile];
        s[lag + 32] = total;
    }
    return s;
}

int alignment_lag(const AlignScores &s, bool narrow)
{
    const int first = narrow ? -31 : -32;
    int best = first;
    for (int lag = first + 1; lag <= 30; ++lag)
        if (s[lag + 32] + s[lag + 33] > s[best + 32] + s[best + 33])
            best = lag;
    return best + 1;
}

int alignment_lag(const Correlator<FixedMath>::Table &table, bool narrow)
{
    return alignment_lag(alignment_scores(table), narrow);
}

int alignment_edge(const Profile &profile)
{
    int peak = 0;
    int64_t floor = 0;
    for (int t = 0; t < kProfile; ++t) {
        floor += std::llabs(profile[t]);
        if (std::llabs(profile[t]) > std::llabs(profile[peak]))
            peak = t;
    }
    floor >>= kEdgeFloorShift;

    auto at = [&](int i) {
        return std::max<int64_t>(std::llabs(profile[(peak - kEdgeBefore + i + kProfile) % kProfile]) - floor, 0);
    };
    int64_t total = 0;
    for (int i = 0; i < kEdgeSpan; ++i)
        total += at(i);
    int64_t sum = 0;
    int i = 0;
    for (; i < kEdgeSpan - 1; ++i) {
        sum += at(i);
        if (kEdgeFraction * sum >= total)
            break;
    }
    return peak - kEdgeBefore + i;
}

int alignment_edge_distance(const Correlator<FixedMath>::Table &table)
{
    Profile pa{}, pb{};
    split_profiles(table, pa, pb);
    int distance = (alignment_edge(pb) - alignment_edge(pa) + 2 * kProfile) % kProfile;
    if (distance >= kProfile / 2)
        distance -= kProfile;
    return distance;
}

int alignment_lag_edge(const Correlator<FixedMath>::Table &table)
{
    const AlignScores s = alignment_scores(table);
    const int centre = std::min(std::max(alignment_edge_distance(table), -30), 29);
    int best = centre - 1;
    for (int d = centre; d <= centre + 2; ++d)
        if (s[d + 31] + s[d + 32] > s[best + 31] + s[best + 32])
            best = d;
    return best;
}

template <class Math> Front<Math>::Front(const FrontConfig &config) : config_(config)
{
    correlator_.set_gated(config_.gated_blocks);
    if (config_.aligned_start) {
        b_delay_ = config_.b_delay;
        aligned_ = true;
        alignment_done_ = true;
    }
}

template <class Math>
FrontOutput<Math> Front<Math>::step(const Value *a_word, const Value *b_word, bool search_start)
{
    FrontOutput<Math> out;
    const int64_t n = n_;
    out.n = n;

    for (int j = 0; j < 10; ++j) {
        a_line_[(10 * n + j) & 127] = a_word[j];
        b_line_[(10 * n + j) & 127] = b_word[j];
    }

    if (b_delay_from_ >= 0 && n >= b_delay_from_) {
        b_delay_ = next_b_delay_;
        b_delay_from_ = -1;
    }
    for (int j = 0; j < 10; ++j) {
        int64_t ia = 10 * n + j - 32;
        int64_t ib = 10 * n + j - b_delay_;
        out.sym[2 * j] = ia >= 0 ? a_line_[ia & 127] : Value(0);
        out.sym[2 * j + 1] = ib >= 0 ? b_line_[ib & 127] : Value(0);
    }
    out.c31 = static_cast<int>(n % kCodeLength);

    // block starts
    if (config_.aligned_start && n == 0)
        correlator_.start(0);
    if (!config_.aligned_start && n == kAlignFirst)
        correlator_.start(n);
    if (search_from_ >= 0 && n == search_from_) {
        search_from_ = -1;
        checking_ = true;
        correlator_.start(n);
    }
    if (aligned_from_ >= 0 && n == aligned_from_) {
        aligned_ = true;
        aligned_from_ = -1;
    }
    if (search_start && aligned_)
        correlator_.start(correlator_.gated() ? n + kSearchGate : n);

    AcqResult result;
    if (correlator_.push(n, out.sym, config_.factor, result)) {
        ++blocks_;
        last_ = result;
        if (result.detected && aligned_) {
            pending_ = result;
            det_at_ = n + kDetDelay;
        } else if (checking_ && result.detected) {
            correlator_.start(n + 1);
        } else if (checking_) {
            // quiet block, the correlator runs on into the first search block
            checking_ = false;
            aligned_from_ = n + kQuietDelay;
        } else if (result.detected && ++align_hits_ < config_.align_detection) {
            correlator_.start(n + 1);
        } else if (result.detected) {
            if constexpr (Math::kFixed) {
                lag_ = config_.align_rule == kAlignEdge
                           ? alignment_lag_edge(correlator_.table())
                           : alignment_lag(correlator_.table(), config_.narrow_alignment);
            } else {
                // the float receiver never aligns
                lag_ = 0;
            }
            next_b_delay_ = 32 - lag_;
            b_delay_from_ = n + kAlignApply;
            search_from_ = n + kAlignSearch;
            alignment_done_ = true;
        }
    }

    if (det_at_ == n) {
        out.det_valid = true;
        out.det_q = pending_.q;
        out.det_p = pending_.p;
        out.det_peak = pending_.peak;
        det_at_ = -1;
        ++detections_;
    }
    out.aligned = aligned_;
    out.b_delay = b_delay_;
    ++n_;
    return out;
}

template class Correlator<FixedMath>;
template class Correlator<FloatMath>;
template class Front<FixedMath>;
template class Front<FloatMath>;

}  // namespace uwb
