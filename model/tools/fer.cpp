#include "uwb_model.hpp"
#include "tracking_options.hpp"

#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

using namespace uwb;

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

struct Curve {
    std::vector<int> errors;
    double at = NAN, lo = NAN, hi = NAN;
};

static void locate(Curve &curve, const std::vector<double> &ebn0, int frames, double target)
{
    std::vector<double> mid, upper, lower;
    for (int e : curve.errors) {
        Interval i = wilson(e, frames);
        mid.push_back(static_cast<double>(e) / frames);
        upper.push_back(i.hi);
        lower.push_back(i.lo);
    }
    curve.at = crossing(ebn0, mid, target);
    curve.lo = crossing(ebn0, lower, target);
    curve.hi = crossing(ebn0, upper, target);
}

static void usage()
{
    std::fprintf(stderr,
                 "usage: fer [--channels DIR] [--ebn0 FIRST:LAST:STEP|A,B,...] [--frames N] [--bytes L]\n"
                 "           [--ppm X] [--ppm-mode fixed|alternate|uniform] [--theta T] [--factor F]\n"
                 "           [--tracking window|absolute|running|follow] [--window N] [--lead K] [--floor S] [--reverse S]\n"
                 "           [--receivers fixed,float] [--start aligned|self] [--align-block first|second]\n"
                 "           [--align-rule pair|edge]\n"
                 "           [--threads N] [--seed S] [--misses]\n%s",
                 kRunningUsage);
}

// per channel, pre-aligned against aligned on an earlier preamble, on the same frames
struct ChannelCount {
    int frames = 0;
    int fixed_pre = 0, fixed_self = 0, float_pre = 0, float_self = 0;
    int found = 0, late = 0, early = 0, other = 0, none = 0;
};

template <class MakeSpec>
static int run_self_aligned(const std::vector<double> &points, int frames, int threads,
                            const std::vector<Channel> &channels, MakeSpec make_spec, bool misses, bool fixed_on,
                            bool float_on)
{
    const auto begin = std::chrono::steady_clock::now();
    for (size_t point = 0; point < points.size(); ++point) {
        std::vector<TrialResult> results(frames);
        std::vector<double> ppm(frames);
        parallel_for(frames, threads, [&](int job) {
            TrialSpec spec = make_spec(point, job);
            spec.self_align = true;
            ppm[job] = spec.ppm;
            results[job] = run_trial(spec);
        });

        std::vector<ChannelCount> count(channels.size());
        ChannelCount total;
        int resynthesized = 0;
        std::map<int, std::array<int, 2>> by_error;
        for (int job = 0; job < frames; ++job) {
            const TrialResult &r = results[job];
            const int error = r.found_offset - r.true_offset;
            for (ChannelCount *c : {&count[job % channels.size()], &total}) {
                ++c->frames;
                c->fixed_pre += fixed_on && !r.fixed_good;
                c->fixed_self += fixed_on && !r.fixed_self_good;
                c->float_pre += float_on && !r.float_good;
                c->float_self += float_on && !r.float_self_good;
                if (r.found_offset == TrialResult::kNoAlignment)
                    ++c->none;
                else if (error == 0)
                    ++c->found;
                else if (error == 1)
                    ++c->late;
                else if (error == -1)
                    ++c->early;
                else
                    ++c->other;
            }
            resynthesized += r.resynthesized;
            if (r.found_offset != TrialResult::kNoAlignment && error != 0) {
                ++by_error[error][0];
                by_error[error][1] += fixed_on && !r.fixed_self_good;
            }
            if (!misses)
                continue;
            const char *name = channels[job % channels.size()].name.c_str();
            auto list = [&](const char *receiver, const char *start, int frames_out, const FrameInfo &info) {
                std::fprintf(stderr, "miss %s %s %.2f dB %s ppm %.1f %s, offset %d found %d, job %d\n", receiver,
                             start, points[point], name, ppm[job],
                             frames_out ? frame_status_name(info.frame.status) : "no frame", r.true_offset,
                             r.found_offset, job);
            };
            if (fixed_on && !r.fixed_good)
                list("fixed", "pre-aligned", r.fixed_frames, r.fixed_info);
            if (fixed_on && !r.fixed_self_good)
                list("fixed", "self-aligned", r.fixed_self_frames, r.fixed_self_info);
            if (float_on && !r.float_good)
                list("float", "pre-aligned", r.float_frames, r.float_info);
            if (float_on && !r.float_self_good)
                list("float", "self-aligned", r.float_self_frames, r.float_self_info);
        }

        std::printf("point %.2f dB, %d frames, missed frames pre-aligned and self-aligned\n", points[point], frames);
        std::printf("%-8s %7s %9s %9s %9s %9s %6s %6s %6s %6s %6s\n", "channel", "frames", "fixed pre", "fixed self",
                    "float pre", "float self", "true", "+1", "-1", "other", "none");
        auto row = [&](const char *name, const ChannelCount &c) {
            std::printf("%-8s %7d %9d %9d %9d %9d %6d %6d %6d %6d %6d\n", name, c.frames, c.fixed_pre, c.fixed_self,
                        c.float_pre, c.float_self, c.found, c.late, c.early, c.other, c.none);
        };
        for (size_t i = 0; i < channels.size(); ++i)
            row(channels[i].name.c_str(), count[i]);
        row("all", total);
        std::printf("FER %.2f dB: fixed %.5f pre-aligned, %.5f self-aligned; float %.5f pre-aligned, %.5f "
                    "self-aligned; %d alignments off the true offset, %d frames synthesised again\n",
                    points[point], static_cast<double>(total.fixed_pre) / frames,
                    static_cast<double>(total.fixed_self) / frames, static_cast<double>(total.float_pre) / frames,
                    static_cast<double>(total.float_self) / frames, frames - total.found, resynthesized);
        std::printf("alignment error (found - true): trials, fixed self-aligned misses:");
        for (const auto &entry : by_error)
            std::printf(" %+d: %d, %d;", entry.first, entry.second[0], entry.second[1]);
        std::printf("\n");
        std::fflush(stdout);
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::printf("elapsed %.0f s on %d threads\n", seconds, threads);
    return 0;
}

int main(int argc, char **argv)
{
    std::string directory = "../tests/cases/channels";
    double first = 8.0, last = 20.0, step = 1.0;
    int frames = 1000, length = kMaxPayload, threads = default_threads(), factor = kAcqFactorReset;
    double ppm = 20.0;
    std::string ppm_mode = "alternate";
    std::vector<double> listed;
    Tracking tracking = windowed_tracking();
    bool theta_given = false;
    Tracking running = running_tracking();
    bool run_fixed_rx = true, run_float_rx = true, misses = false, self_align = false;
    int align_detection = FrontConfig{}.align_detection;
    int align_rule = FrontConfig{}.align_rule;
    uint64_t seed = 1;

    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        bool more = i + 1 < argc;
        if (arg == "--channels" && more)
            directory = argv[++i];
        else if (arg == "--ebn0" && more && std::string(argv[i + 1]).find(':') == std::string::npos) {
            std::string list = argv[++i];
            for (size_t at = 0; at <= list.size();) {
                size_t end = list.find(',', at);
                if (end == std::string::npos)
                    end = list.size();
                char *stop = nullptr;
                std::string item = list.substr(at, end - at);
                double value = std::strtod(item.c_str(), &stop);
                if (item.empty() || *stop) {
                    std::fprintf(stderr, "fer: bad --ebn0 %s\n", list.c_str());
                    return 2;
                }
                listed.push_back(value);
                at = end + 1;
            }
        } else if (arg == "--ebn0" && more) {
            if (std::sscanf(argv[++i], "%lf:%lf:%lf", &first, &last, &step) != 3 || step <= 0 || last < first) {
                std::fprintf(stderr, "fer: bad --ebn0 %s\n", argv[i]);
                return 2;
            }
        } else if (arg == "--frames" && more)
            frames = std::atoi(argv[++i]);
        else if (arg == "--bytes" && more)
            length = std::atoi(argv[++i]);
        else if (arg == "--ppm" && more)
            ppm = std::atof(argv[++i]);
        else if (arg == "--ppm-mode" && more)
            ppm_mode = argv[++i];
        else if (arg == "--theta" && more) {
            tracking.threshold = std::strtoll(argv[++i], nullptr, 0);
            theta_given = true;
        } else if (arg == "--tracking" && more) {
            std::string mode = argv[++i];
            if (mode == "absolute")
                tracking.mode = kTrackAbsolute;
            else if (mode == "window")
                tracking.mode = kTrackWindow;
            else if (mode == "running")
                tracking.mode = kTrackRunning;
            else if (mode == "follow") {
                tracking.mode = kTrackRunning;
                follow_options(running);
            } else {
                usage();
                return 2;
            }
        } else if (arg == "--window" && more)
            tracking.window = std::atoi(argv[++i]);
        else if (arg == "--lead" && more)
            tracking.lead = std::atoi(argv[++i]);
        else if (arg == "--reverse" && more)
            tracking.reverse_shift = std::atoi(argv[++i]);
        else if (arg == "--floor" && more)
            tracking.floor_shift = std::atoi(argv[++i]);

        else if (arg == "--factor" && more)
            factor = std::atoi(argv[++i]);
        else if (arg == "--threads" && more)
            threads = std::atoi(argv[++i]);
        else if (arg == "--seed" && more)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--start" && more) {
            std::string mode = argv[++i];
            if (mode == "self")
                self_align = true;
            else if (mode != "aligned") {
                usage();
                return 2;
            }
        } else if (arg == "--align-rule" && more) {
            std::string rule = argv[++i];
            if (rule != "pair" && rule != "edge") {
                usage();
                return 2;
            }
            align_rule = rule == "edge" ? kAlignEdge : kAlignPair;
        } else if (arg == "--align-block" && more) {
            std::string block = argv[++i];
            if (block != "first" && block != "second") {
                usage();
                return 2;
            }
            align_detection = block == "first" ? 1 : 2;
        } else if (arg == "--misses")
            misses = true;
        else if (arg == "--receivers" && more) {
            std::string list = argv[++i];
            run_fixed_rx = list.find("fixed") != std::string::npos;
            run_float_rx = list.find("float") != std::string::npos;
        } else if (!running_option(arg, i, argc, argv, running)) {
            usage();
            return 2;
        }
    }
    if (frames < 1 || length < 1 || length > kMaxPayload || threads < 1 || tracking.window < 1 ||
        tracking.lead < 0 || tracking.lead > tracking.window || !running_options_valid(running) ||
        (ppm_mode != "fixed" && ppm_mode != "alternate" && ppm_mode != "uniform") ||
        (!run_fixed_rx && !run_float_rx)) {
        usage();
        return 2;
    }

    if (tracking.mode == kTrackRunning)
        tracking = running;
    if (!theta_given)
        tracking.threshold = tracking.mode == kTrackWindow ? kElWindowThresholdReset : kElThresholdReset;

    std::string problem;
    auto channels = load_channel_set(directory, problem);
    if (channels.empty()) {
        std::fprintf(stderr, "fer: %s\n", problem.c_str());
        return 1;
    }
    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    std::vector<double> points = listed;
    if (points.empty())
        for (double x = first; x <= last + 1e-9; x += step)
            points.push_back(x);

    std::printf("fer: %zu channels, %d bytes, ppm %.1f (%s), %d frames per point, tracking %s, theta 0x%06llx, "
                "F %d, seed %llu\n",
                channels.size(), length, ppm, ppm_mode.c_str(), frames,
                tracking.mode == kTrackWindow ? "window" : tracking.mode == kTrackRunning ? "running" : "absolute",
                static_cast<unsigned long long>(tracking.threshold), factor, static_cast<unsigned long long>(seed));
    if (tracking.mode == kTrackWindow)
        std::printf("window %d, lead %d, floor shift %d, reversal shift %d\n", tracking.window, tracking.lead,
                    tracking.floor_shift, tracking.reverse_shift);
    if (tracking.mode == kTrackRunning)
        std::printf("running shift %d, fraction %d, centroid window %d, lead %d, threshold %d/16, floor shift %d, energy %s, "
                    "new entry %s, estimate from %d samples earlier\n",
                    tracking.running_shift, tracking.running_fraction, tracking.centroid_window, tracking.centroid_lead,
                    tracking.centroid_threshold, tracking.centroid_floor_shift, tracking.centroid_magnitude ? "|R|" : "R^2",
                    tracking.edge_sample ? "sample" : "zero", tracking.estimate_before);
    if (tracking.mode == kTrackRunning && tracking.tap_test != kTapHalves)
        std::printf("tap test %d, test span margin %d, floor hold %d, reversal %d/16\n", tracking.tap_test,
                    tracking.test_margin, tracking.floor_hold ? 1 : 0, tracking.reverse_threshold);
    auto make_spec = [&](size_t point, int job) {
        TrialSpec spec;
        spec.response = &responses[job % responses.size()];
        spec.ebn0_db = points[point];
        spec.length = length;
        spec.tracking = tracking;
        spec.factor = factor;
        spec.fixed = run_fixed_rx;
        spec.floating = run_float_rx;
        spec.front.align_detection = align_detection;
        spec.front.align_rule = align_rule;
        spec.seed = seed * 0x9E3779B97F4A7C15ull + point * 0x100000000ull + static_cast<uint64_t>(job);
        Random sign(spec.seed ^ 0x5A5A5A5Aull);
        if (ppm_mode == "fixed")
            spec.ppm = ppm;
        else if (ppm_mode == "alternate")
            spec.ppm = job % 2 ? -ppm : ppm;
        else
            spec.ppm = ppm * (2.0 * sign.uniform() - 1.0);
        return spec;
    };

    if (self_align) {
        std::printf("self-aligned start, alignment on the %s detection, %s rule\n", align_detection == 1 ? "first" : "second",
                    align_rule == kAlignEdge ? "edge window" : "pair");
        return run_self_aligned(points, frames, threads, channels, make_spec, misses, run_fixed_rx, run_float_rx);
    }

    std::printf("%8s %8s %10s %10s %10s %10s\n", "Eb/N0", "frames", "fixed err", "fixed FER", "float err", "float FER");
    std::fflush(stdout);

    Curve fixed_curve, float_curve;
    auto begin = std::chrono::steady_clock::now();
    for (size_t point = 0; point < points.size(); ++point) {
        std::atomic<int> fixed_errors{0}, float_errors{0};
        parallel_for(frames, threads, [&](int job) {
            TrialSpec spec = make_spec(point, job);
            TrialResult result = run_trial(spec);
            if (run_fixed_rx && !result.fixed_good)
                ++fixed_errors;
            if (run_float_rx && !result.float_good)
                ++float_errors;
            if (misses && run_fixed_rx && !result.fixed_good)
                std::fprintf(stderr, "miss fixed %.1f dB %s ppm %.1f %s, job %d\n", points[point],
                             channels[job % channels.size()].name.c_str(), spec.ppm,
                             result.fixed_frames ? frame_status_name(result.fixed_info.frame.status) : "no frame", job);
            if (misses && run_float_rx && !result.float_good)
                std::fprintf(stderr, "miss float %.1f dB %s ppm %.1f %s, job %d\n", points[point],
                             channels[job % channels.size()].name.c_str(), spec.ppm,
                             result.float_frames ? frame_status_name(result.float_info.frame.status) : "no frame", job);
        });
        fixed_curve.errors.push_back(fixed_errors);
        float_curve.errors.push_back(float_errors);
        auto show = [&](bool on, int errors, char *text) {
            if (on)
                std::snprintf(text, 32, "%10d %10.5f", errors, static_cast<double>(errors) / frames);
            else
                std::snprintf(text, 32, "%10s %10s", "-", "-");
        };
        char fixed_text[32], float_text[32];
        show(run_fixed_rx, fixed_errors, fixed_text);
        show(run_float_rx, float_errors, float_text);
        std::printf("%8.2f %8d %s %s\n", points[point], frames, fixed_text, float_text);
        std::fflush(stdout);
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    const double target = 0.01;
    std::printf("1%% FER crossing, log FER interpolated in dB, bounds from 95%% Wilson intervals\n");
    auto report = [&](const char *name, Curve &curve) {
        locate(curve, points, frames, target);
        if (std::isnan(curve.at))
            std::printf("%8s: no crossing in the range\n", name);
        else
            std::printf("%8s: %.2f dB (%.2f to %.2f dB)\n", name, curve.at, curve.lo, curve.hi);
    };
    if (run_fixed_rx)
        report("fixed", fixed_curve);
    if (run_float_rx)
        report("float", float_curve);
    int status = 0;
    if (run_fixed_rx && run_float_rx) {
        if (std::isnan(fixed_curve.at) || std::isnan(float_curve.at)) {
            std::printf("    loss: not determined\n");
            status = 1;
        } else {
            std::printf("    loss: %.2f dB (%.2f to %.2f dB)\n", fixed_curve.at - float_curve.at,
                        fixed_curve.lo - float_curve.hi, fixed_curve.hi - float_curve.lo);
        }
    } else if ((run_fixed_rx && std::isnan(fixed_curve.at)) || (run_float_rx && std::isnan(float_curve.at))) {
        status = 1;
    }
    std::printf("elapsed %.0f s on %d threads\n", seconds, threads);
    return status;
}
