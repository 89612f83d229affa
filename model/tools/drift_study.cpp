#include "uwb_model.hpp"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace uwb;

static std::vector<std::string> split(const std::string &text)
{
    std::vector<std::string> items;
    std::stringstream stream(text);
    for (std::string item; std::getline(stream, item, ',');)
        if (!item.empty())
            items.push_back(item);
    return items;
}

// tracking options common to both commands
static bool tracking_option(const std::string &arg, int &i, int argc, char **argv, Tracking &tracking)
{
    if (arg == "--dwell" && i + 1 < argc)
        tracking.dwell = std::atoi(argv[++i]);
    else if (arg == "--reverse" && i + 1 < argc)
        tracking.reverse_shift = std::atoi(argv[++i]);
    else if (arg == "--lead" && i + 1 < argc)
        tracking.lead = std::atoi(argv[++i]);
    else if (arg == "--genie")
        tracking.genie = true;
    else if (arg == "--one-way")
        tracking.one_way = true;
    else
        return false;
    return true;
}

static std::string rule_name(const Tracking &tracking)
{
    char text[96];
    if (tracking.genie)
        return "genie timing";
    std::snprintf(text, sizeof text, "windowed, reversal shift %d, dwell %d, lead %d%s", tracking.reverse_shift,
                  tracking.dwell, tracking.lead, tracking.one_way ? ", no move against the drift" : "");
    return text;
}

// drift in samples per symbol, negative for a fast transmitter
static double drift_rate(double ppm) { return -kSamples * ppm * 1e-6; }

// frames of the drift_floor and drift_steps model tests
struct SweepFrame {
    std::string channel;
    int run = 0;
    double ppm = 0.0;
    bool good = false;
    EstimateReport estimate;
    std::vector<int64_t> symbols;
    std::vector<std::array<int, kFingers>> taps;
    std::map<int64_t, std::array<double, kFingers>> sums, limits;
};

template <class Math> static void record(void *context, const FrontOutput<Math> &, const BackOutput<Math> &back)
{
    auto *frame = static_cast<SweepFrame *>(context);
    if (!back.trace_valid || back.state < kHeader)
        return;
    frame->symbols.push_back(back.n);
    frame->taps.push_back(back.taps);
    if (back.window_end) {
        std::array<double, kFingers> sums{}, limits{};
        for (int i = 0; i < kFingers; ++i) {
            sums[i] = static_cast<double>(back.sums[i]);
            limits[i] = back.limits[i];
        }
        frame->sums[back.n] = sums;
        frame->limits[back.n] = limits;
    }
}

struct FingerSummary {
    int moves = 0, earlier = 0, later = 0, reversals = 0, net = 0;
    int crossings = 0;
    double drift = 0.0, mean_error = 0.0, rms_error = 0.0;
    // sum over limit at the window that decided each move, split by kind
    std::vector<double> forward_ratio, reversal_ratio;
    std::string kind;
};

static FingerSummary summarise(const SweepFrame &frame, int finger)
{
    FingerSummary s;
    if (frame.symbols.empty())
        return s;
    const double rate = drift_rate(frame.ppm);
    const double centre = static_cast<double>(frame.estimate.n_s) + (kEstSymbols - 1) / 2.0;
    const int u0 = frame.taps.front()[finger];
    const double first = rate * (static_cast<double>(frame.symbols.front()) - centre);
    const double last = rate * (static_cast<double>(frame.symbols.back()) - centre);
    s.drift = last - first;
    s.crossings = std::abs(static_cast<int>(std::lround(last) - std::lround(first)));

    // timing error against the drift line through the first tap
    double sum = 0.0, square = 0.0;
    int previous_move = 0;
    for (size_t k = 0; k < frame.symbols.size(); ++k) {
        const int u = frame.taps[k][finger];
        const double line = u0 + rate * (static_cast<double>(frame.symbols[k]) - static_cast<double>(frame.symbols.front()));
        sum += u - line;
        square += (u - line) * (u - line);
        if (k == 0 || u == frame.taps[k - 1][finger])
            continue;
        const int move = u - frame.taps[k - 1][finger];
        s.moves += std::abs(move);
        (move < 0 ? s.earlier : s.later) += std::abs(move);
        const bool reversal = previous_move != 0 && (move > 0) != (previous_move > 0);
        s.reversals += reversal;
        previous_move = move;

        // the decision was taken at the window end whose update reached these records
        auto at = frame.sums.find(frame.symbols[k] - kUpdateLag);
        if (at != frame.sums.end()) {
            const double limit = frame.limits.at(at->first)[finger];
            if (limit > 0.0)
                (reversal ? s.reversal_ratio : s.forward_ratio).push_back(std::fabs(at->second[finger]) / limit);
        }
    }
    const double count = static_cast<double>(frame.symbols.size());
    s.mean_error = sum / count;
    s.rms_error = std::sqrt(square / count);
    s.net = frame.taps.back()[finger] - u0;

    // track against the whole-sample crossings of the drift line
    const int direction = rate < 0 ? -1 : 1;
    const int wrong_way = direction < 0 ? s.later : s.earlier;
    const int miss = s.net - direction * s.crossings;
    if (s.moves == 0)
        s.kind = "still";
    else if (std::abs(miss) <= 1 && s.crossings == 0)
        s.kind = "dither";
    else if (std::abs(miss) <= 1)
        s.kind = wrong_way ? "follows+dither" : "follows";
    else if (s.net * direction > 0 && std::abs(s.net) < s.crossings)
        s.kind = "lags";
    else
        s.kind = "walks off";
    return s;
}

static double median(std::vector<double> values)
{
    if (values.empty())
        return NAN;
    std::sort(values.begin(), values.end());
    return values[values.size() / 2];
}

template <class Math>
static std::vector<FrameInfo> run_receiver(const AdcStreams &streams, const RunOptions &options, SweepFrame &frame)
{
    RunHooks<Math> hooks;
    hooks.observer = record<Math>;
    hooks.context = &frame;
    if constexpr (Math::kFixed)
        return run_fixed(streams, options, hooks);
    else
        return run_float(streams, options, hooks);
}

// the frames of drift_steps (26 dB, +-20 ppm alternate, 40 starts per channel), finger by finger
static int trace(const std::vector<Channel> &channels, int argc, char **argv)
{
    double ebn0 = 26.0, ppm = 20.0;
    int per_channel = 40, threads = default_threads(), detail_moves = 8;
    bool floating = false;
    std::vector<std::string> names = {"ch17", "ch33", "ch36", "ch41"};
    std::string windows_of;
    Tracking tracking = windowed_tracking();
    for (int i = 0; i < argc; ++i) {
        std::string arg = argv[i];
        if (tracking_option(arg, i, argc, argv, tracking))
            continue;
        if (arg == "--ebn0" && i + 1 < argc)
            ebn0 = std::atof(argv[++i]);
        else if (arg == "--ppm" && i + 1 < argc)
            ppm = std::atof(argv[++i]);
        else if (arg == "--frames" && i + 1 < argc)
            per_channel = std::atoi(argv[++i]);
        else if (arg == "--only" && i + 1 < argc)
            names = split(argv[++i]);
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else if (arg == "--receiver" && i + 1 < argc)
            floating = std::string(argv[++i]) == "float";
        else if (arg == "--detail" && i + 1 < argc)
            detail_moves = std::atoi(argv[++i]);
        else if (arg == "--windows" && i + 1 < argc)
            windows_of = argv[++i];
        else {
            std::fprintf(stderr, "trace: unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    std::vector<int> indices;
    for (const auto &name : names) {
        auto at = std::find_if(channels.begin(), channels.end(), [&](const Channel &c) { return c.name == name; });
        if (at == channels.end()) {
            std::fprintf(stderr, "trace: channel %s missing\n", name.c_str());
            return 1;
        }
        indices.push_back(static_cast<int>(at - channels.begin()));
    }
    std::vector<Response> responses;
    for (int index : indices)
        responses.emplace_back(channels[index]);

    // the seeds, starts and lead of drift_runs in model_test
    const int jobs = static_cast<int>(names.size()) * per_channel;
    std::vector<SweepFrame> frames(jobs);
    parallel_for(jobs, threads, [&](int job) {
        SweepFrame &frame = frames[job];
        frame.channel = names[job / per_channel];
        frame.run = job % per_channel;
        frame.ppm = job % 2 ? -ppm : ppm;

        Random random(1500 + job);
        std::vector<StreamFrame> sent(1);
        sent[0].payload = random_payload(random, kMaxPayload);
        Burst burst = stream_burst(sent, 0.31 + 0.47 * (job % per_channel), 150);
        AdcSettings settings;
        settings.ebn0_db = ebn0;
        settings.ppm = frame.ppm;
        Random noise(1600 + job);
        AdcStreams streams;
        synthesize(responses[job / per_channel], {burst}, 10 * (static_cast<long>(burst.chips.size()) + 2 * kAcqBlock),
                   settings, noise, streams, floating);

        RunOptions options;
        options.front.aligned_start = true;
        options.tracking = tracking;
        options.tracking.genie_drift = drift_rate(frame.ppm);
        auto got = floating ? run_receiver<FloatMath>(streams, options, frame)
                            : run_receiver<FixedMath>(streams, options, frame);
        if (got.size() == 1) {
            frame.good = got[0].frame.status == kFrameGood && got[0].frame.payload == sent[0].payload;
            frame.estimate = got[0].estimate;
        }
    });

    std::printf("trace: %s receiver, %s, %.1f dB, +-%.1f ppm alternate, %d frames per channel\n",
                floating ? "float" : "fixed", rule_name(tracking).c_str(), ebn0, ppm, per_channel);
    std::printf("finger-frames with more than %d moves, strongest finger first:\n", detail_moves - 1);
    std::printf("%6s %4s %6s %3s %6s %6s %6s %6s %5s %6s %6s %6s %6s %7s %7s  %s\n", "chan", "run", "ppm", "fgr",
                "A0 dB", "moves", "revers", "net", "cross", "drift", "mean", "rms", "tap0", "fwd s/l", "rev s/l", "kind");

    struct Totals {
        int frames = 0, good = 0, over = 0, fingers = 0, moves = 0, net = 0, crossings = 0, reversals = 0;
        int over_fingers = 0, over_moves = 0, over_reversals = 0;
        std::map<std::string, int> kinds;
        std::map<std::string, std::vector<double>> strength;
        std::vector<double> forward, reversal;
        double rms = 0.0;
    };
    std::map<std::pair<std::string, int>, Totals> totals;
    std::vector<std::pair<std::string, int>> order;
    for (const auto &frame : frames) {
        auto key = std::make_pair(frame.channel, frame.ppm > 0 ? 1 : frame.ppm < 0 ? -1 : 0);
        if (!totals.count(key))
            order.push_back(key);
        Totals &t = totals[key];
        ++t.frames;
        t.good += frame.good;
        int most = 0;
        for (int i = 0; i < frame.estimate.active; ++i) {
            FingerSummary s = summarise(frame, i);
            most = std::max(most, s.moves);
            ++t.fingers;
            t.moves += s.moves;
            t.net += std::abs(s.net);
            t.crossings += s.crossings;
            t.reversals += s.reversals;
            t.rms += s.rms_error;
            ++t.kinds[s.kind];
            t.strength[s.kind].push_back(10.0 * std::log10(frame.estimate.a0[i] / frame.estimate.a0[0]));
            t.forward.insert(t.forward.end(), s.forward_ratio.begin(), s.forward_ratio.end());
            t.reversal.insert(t.reversal.end(), s.reversal_ratio.begin(), s.reversal_ratio.end());
            if (s.moves < detail_moves)
                continue;
            ++t.over_fingers;
            t.over_moves += s.moves;
            t.over_reversals += s.reversals;
            std::printf("%6s %4d %+6.1f %3d %6.1f %6d %6d %+6d %5d %+6.2f %+6.2f %6.2f %6d %7.2f %7.2f  %s\n",
                        frame.channel.c_str(), frame.run, frame.ppm, i,
                        10.0 * std::log10(frame.estimate.a0[i] / frame.estimate.a0[0]), s.moves, s.reversals,
                        s.net, s.crossings, s.drift, s.mean_error, s.rms_error, frame.taps.empty() ? -1 : frame.taps.front()[i],
                        median(s.forward_ratio), median(s.reversal_ratio), s.kind.c_str());
        }
        t.over += most >= detail_moves;
    }

    std::printf("\nper channel and sign of the offset, over active fingers:\n");
    std::printf("%6s %5s %6s %5s %6s %7s %6s %6s %6s %6s %7s %8s %8s  %s\n", "chan", "ppm", "frames", "good", "over",
                "fingers", "moves", "|net|", "cross", "revers", "rms", "fwd s/l", "rev s/l", "kinds");
    for (const auto &key : order) {
        const Totals &t = totals[key];
        std::string kinds;
        for (const auto &kind : t.kinds)
            kinds += kind.first + " " + std::to_string(kind.second) + ", ";
        if (!kinds.empty())
            kinds.resize(kinds.size() - 2);
        std::printf("%6s %+5d %6d %5d %6d %7d %6d %6d %6d %6d %7.2f %8.2f %8.2f  %s\n", key.first.c_str(),
                    key.second * static_cast<int>(std::lround(ppm)), t.frames, t.good, t.over, t.fingers, t.moves,
                    t.net, t.crossings, t.reversals, t.fingers ? t.rms / t.fingers : 0.0, median(t.forward),
                    median(t.reversal), kinds.c_str());
        std::printf("%6s %5s moves above %d on %d finger-frames: %d moves, %d reversals\n", "", "", detail_moves - 1,
                    t.over_fingers, t.over_moves, t.over_reversals);
        std::string ranges;
        for (auto &kind : t.strength) {
            auto range = std::minmax_element(kind.second.begin(), kind.second.end());
            char text[64];
            std::snprintf(text, sizeof text, "%s %.1f to %.1f dB (median %.1f), ", kind.first.c_str(), *range.first,
                          *range.second, median(kind.second));
            ranges += text;
        }
        if (!ranges.empty())
            ranges.resize(ranges.size() - 2);
        std::printf("%6s %5s A0 against finger 0: %s\n", "", "", ranges.c_str());
    }

    // window by window for one finger of one frame, NAME:RUN:FINGER
    if (!windows_of.empty()) {
        char name[16];
        int run = 0, finger = 0;
        if (std::sscanf(windows_of.c_str(), "%15[^:]:%d:%d", name, &run, &finger) != 3) {
            std::fprintf(stderr, "trace: bad --windows %s\n", windows_of.c_str());
            return 2;
        }
        for (const auto &frame : frames) {
            if (frame.channel != name || frame.run != run)
                continue;
            std::printf("\nwindows of %s run %d finger %d (%+.1f ppm): symbol, sum, limit, sum over limit, tap 12 "
                        "symbols later, drift line\n",
                        name, run, finger, frame.ppm);
            const double rate = drift_rate(frame.ppm);
            for (const auto &window : frame.sums) {
                auto at = std::lower_bound(frame.symbols.begin(), frame.symbols.end(), window.first + kUpdateLag);
                int tap = at == frame.symbols.end() ? -1 : frame.taps[at - frame.symbols.begin()][finger];
                double limit = frame.limits.at(window.first)[finger];
                std::printf("%8lld %12.0f %10.0f %+7.2f %4d %7.2f\n", static_cast<long long>(window.first),
                            window.second[finger], limit, limit > 0 ? window.second[finger] / limit : 0.0, tap,
                            frame.taps.front()[finger] +
                                rate * static_cast<double>(window.first + kUpdateLag - frame.symbols.front()));
            }
        }
    }
    int good = 0;
    for (const auto &frame : frames)
        good += frame.good;
    return good == jobs ? 0 : 1;
}

struct Interval {
    double lo, hi;
};

// Wilson score interval, 95 %
static Interval wilson(int errors, int frames)
{
    const double z = 1.959964;
    double n = frames, p = static_cast<double>(errors) / frames;
    double centre = (p + z * z / (2 * n)) / (1 + z * z / n);
    double half = z * std::sqrt(p * (1 - p) / n + z * z / (4 * n * n)) / (1 + z * z / n);
    return {std::max(0.0, centre - half), std::min(1.0, centre + half)};
}

// first fall through the target, interpolated in log FER against dB, or NAN
static double crossing(const std::vector<double> &ebn0, const std::vector<double> &fer, double target)
{
    const double floor = 1e-6;
    for (size_t i = 0; i + 1 < fer.size(); ++i) {
        double a = std::max(fer[i], floor), b = std::max(fer[i + 1], floor);
        if (a >= target && b < target) {
            double t = (std::log10(a) - std::log10(target)) / (std::log10(a) - std::log10(b));
            return ebn0[i] + t * (ebn0[i + 1] - ebn0[i]);
        }
    }
    return NAN;
}

// two-sided exact sign test of the frames that only one rule lost
static double sign_test(int first_only, int second_only)
{
    const int n = first_only + second_only;
    if (n == 0)
        return 1.0;
    const int k = std::min(first_only, second_only);
    double tail = 0.0;
    for (int j = 0; j <= k; ++j)
        tail += std::exp(std::lgamma(n + 1.0) - std::lgamma(j + 1.0) - std::lgamma(n - j + 1.0) - n * std::log(2.0));
    return std::min(1.0, 2.0 * tail);
}

// the trials of the fer tool, each run with the rule of the specification and with the variant
static int paired_fer(const std::vector<Channel> &all, int argc, char **argv)
{
    double first = 13.0, last = 16.0, step = 0.5, ppm = 20.0;
    int frames = 1000, threads = default_threads();
    std::string ppm_mode = "alternate";
    std::vector<std::string> names;
    bool floating = false;
    uint64_t seed = 1;
    Tracking variant = windowed_tracking();
    for (int i = 0; i < argc; ++i) {
        std::string arg = argv[i];
        if (tracking_option(arg, i, argc, argv, variant))
            continue;
        if (arg == "--ebn0" && i + 1 < argc) {
            if (std::sscanf(argv[++i], "%lf:%lf:%lf", &first, &last, &step) != 3 || step <= 0 || last < first) {
                std::fprintf(stderr, "fer: bad --ebn0 %s\n", argv[i]);
                return 2;
            }
        } else if (arg == "--frames" && i + 1 < argc)
            frames = std::atoi(argv[++i]);
        else if (arg == "--ppm" && i + 1 < argc)
            ppm = std::atof(argv[++i]);
        else if (arg == "--ppm-mode" && i + 1 < argc)
            ppm_mode = argv[++i];
        else if (arg == "--only" && i + 1 < argc)
            names = split(argv[++i]);
        else if (arg == "--receiver" && i + 1 < argc)
            floating = std::string(argv[++i]) == "float";
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else {
            std::fprintf(stderr, "fer: unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (frames < 1 || threads < 1 || (ppm_mode != "fixed" && ppm_mode != "alternate")) {
        std::fprintf(stderr, "fer: bad options\n");
        return 2;
    }

    // channels in the order of the set, as the fer tool takes them from a folder that holds only these
    std::vector<Channel> channels;
    for (const auto &channel : all)
        if (names.empty() || std::find(names.begin(), names.end(), channel.name) != names.end())
            channels.push_back(channel);
    if (channels.empty() || (!names.empty() && channels.size() != names.size())) {
        std::fprintf(stderr, "fer: channel list does not match the set\n");
        return 1;
    }
    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);
    std::vector<double> points;
    for (double x = first; x <= last + 1e-9; x += step)
        points.push_back(x);

    std::string list;
    for (const auto &channel : channels)
        list += (list.empty() ? "" : ",") + channel.name;
    std::printf("paired fer: %s receiver, %zu channels (%s), ppm %.1f (%s), %d frames per point, seed %llu\n",
                floating ? "float" : "fixed", channels.size(), list.c_str(), ppm, ppm_mode.c_str(), frames,
                static_cast<unsigned long long>(seed));
    std::printf("rule: %s\nvariant: %s\n", rule_name(windowed_tracking()).c_str(), rule_name(variant).c_str());
    std::printf("%7s %7s %7s %8s %7s %8s %6s %6s %8s %9s %9s %9s %9s\n", "Eb/N0", "frames", "errors", "FER",
                "variant", "FER", "rule", "var", "sign p", "moves", "var moves", "over 7", "var over");
    std::fflush(stdout);

    std::vector<int> rule_errors, variant_errors;
    auto begin = std::chrono::steady_clock::now();
    for (size_t point = 0; point < points.size(); ++point) {
        std::atomic<int> rule_lost{0}, variant_lost{0}, rule_only{0}, variant_only{0};
        std::atomic<long> rule_moves{0}, variant_moves{0};
        std::atomic<int> rule_over{0}, variant_over{0};
        parallel_for(frames, threads, [&](int job) {
            TrialSpec spec;
            spec.response = &responses[job % responses.size()];
            spec.ebn0_db = points[point];
            spec.fixed = !floating;
            spec.floating = floating;
            spec.seed = seed * 0x9E3779B97F4A7C15ull + point * 0x100000000ull + static_cast<uint64_t>(job);
            spec.ppm = ppm_mode == "fixed" ? ppm : (job % 2 ? -ppm : ppm);

            spec.tracking = windowed_tracking();
            TrialResult rule = run_trial(spec);
            spec.tracking = variant;
            spec.tracking.genie_drift = drift_rate(spec.ppm);
            TrialResult other = run_trial(spec);

            const bool rule_good = floating ? rule.float_good : rule.fixed_good;
            const bool other_good = floating ? other.float_good : other.fixed_good;
            const FrameInfo &rule_info = floating ? rule.float_info : rule.fixed_info;
            const FrameInfo &other_info = floating ? other.float_info : other.fixed_info;
            rule_lost += !rule_good;
            variant_lost += !other_good;
            rule_only += !rule_good && other_good;
            variant_only += rule_good && !other_good;
            int most = *std::max_element(rule_info.finger_moves.begin(), rule_info.finger_moves.end());
            int other_most = *std::max_element(other_info.finger_moves.begin(), other_info.finger_moves.end());
            rule_moves += rule_info.tap_moves;
            variant_moves += other_info.tap_moves;
            rule_over += most > 7;
            variant_over += other_most > 7;
        });
        rule_errors.push_back(rule_lost);
        variant_errors.push_back(variant_lost);
        std::printf("%7.2f %7d %7d %8.5f %7d %8.5f %6d %6d %8.3f %9.2f %9.2f %9d %9d\n", points[point], frames,
                    rule_lost.load(), static_cast<double>(rule_lost) / frames, variant_lost.load(),
                    static_cast<double>(variant_lost) / frames, rule_only.load(), variant_only.load(),
                    sign_test(rule_only, variant_only), static_cast<double>(rule_moves) / frames,
                    static_cast<double>(variant_moves) / frames, rule_over.load(), variant_over.load());
        std::fflush(stdout);
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    std::printf("1%% FER crossing, log FER interpolated in dB, bounds from 95%% Wilson intervals\n");
    double at[2] = {NAN, NAN};
    for (int which = 0; which < 2; ++which) {
        const auto &errors = which ? variant_errors : rule_errors;
        std::vector<double> mid, upper, lower;
        for (int e : errors) {
            Interval i = wilson(e, frames);
            mid.push_back(static_cast<double>(e) / frames);
            upper.push_back(i.hi);
            lower.push_back(i.lo);
        }
        at[which] = crossing(points, mid, 0.01);
        double lo = crossing(points, lower, 0.01), hi = crossing(points, upper, 0.01);
        if (std::isnan(at[which]))
            std::printf("%8s: no crossing in the range\n", which ? "variant" : "rule");
        else
            std::printf("%8s: %.2f dB (%.2f to %.2f dB)\n", which ? "variant" : "rule", at[which], lo, hi);
    }
    int status = 0;
    if (std::isnan(at[0]) || std::isnan(at[1])) {
        std::printf("    gain: not determined\n");
        status = 1;
    } else {
        std::printf("    gain: %.2f dB\n", at[0] - at[1]);
    }
    std::printf("elapsed %.0f s on %d threads\n", seconds, threads);
    return status;
}

int main(int argc, char **argv)
{
    if (argc < 3) {
        std::fprintf(stderr, "usage: drift_study CHANNEL_DIRECTORY trace|fer [options]\n");
        return 2;
    }
    std::string problem;
    auto channels = load_channel_set(argv[1], problem);
    if (channels.empty()) {
        std::fprintf(stderr, "drift_study: %s\n", problem.c_str());
        return 1;
    }
    std::string command = argv[2];
    if (command == "trace")
        return trace(channels, argc - 3, argv + 3);
    if (command == "fer")
        return paired_fer(channels, argc - 3, argv + 3);
    std::fprintf(stderr, "drift_study: unknown command %s\n", command.c_str());
    return 2;
}
