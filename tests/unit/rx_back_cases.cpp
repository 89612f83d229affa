#include "rx_back_cases.h"

#include "verilated.h"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <string>

namespace {

using Running = std::array<std::array<int64_t, 6>, uwb::kFingers>;

struct Options {
    std::string tracking;
    int b_error = 0;
    double start = -1;
    int gain_frame = -1;
    double gain_after = 1.0;
    bool drift = false;
    bool frames = false;
    bool delimiter = false;
    bool saturation = false;
    bool reversed_drift = false;
    bool extra_frame = false;
    bool inverted_delimiter = false;
    bool extra_saturation = false;
    bool pilot_until_delimiter = false;
};

Options options;
constexpr double kBand = 1.0;
uwb::Tracking tracking;
double ppm = 0;
int sent = 0;

bool plusarg(const char *name, std::string &value)
{
    std::string prefix = std::string(name) + "=";
    const char *match = Verilated::commandArgsPlusMatch(prefix.c_str());
    if (match == nullptr || match[0] == '\0')
        return false;
    value = match + 1 + prefix.size();
    return true;
}

bool flag(const char *name)
{
    const char *match = Verilated::commandArgsPlusMatch(name);
    return match != nullptr && std::string(match) == std::string("+") + name;
}

void read_options()
{
    std::string value;
    if (plusarg("tracking", value))
        options.tracking = value;
    if (plusarg("b_error", value))
        options.b_error = std::atoi(value.c_str());
    if (plusarg("start", value))
        options.start = std::atof(value.c_str());
    if (plusarg("gain_frame", value))
        options.gain_frame = std::atoi(value.c_str());
    if (plusarg("gain_after", value))
        options.gain_after = std::atof(value.c_str());
    options.drift = flag("need_drift");
    options.frames = flag("need_frames");
    options.delimiter = flag("need_delimiter");
    options.saturation = flag("need_saturation");
    options.reversed_drift = flag("expect_reversed_drift");
    options.extra_frame = flag("expect_extra_frame");
    options.inverted_delimiter = flag("expect_inverted_delimiter");
    options.extra_saturation = flag("expect_extra_saturation");
    options.pilot_until_delimiter = flag("pilot_until_delimiter");
}

// one frame of the model's timeline, from the records taking effect at n_t
struct FrameTimes {
    int64_t n_s = 0;
    int64_t n_t = 0;
    int active = 0;
    int shift = 0;
    bool floor_known = false;
    int64_t floor = 0;
    std::array<bool, uwb::kFingers> strong{};
};

std::map<int64_t, FrameTimes> frame_times;

FrameTimes *frame_at(int64_t n)
{
    auto next = frame_times.upper_bound(n);
    if (next == frame_times.begin())
        return nullptr;
    return &std::prev(next)->second;
}

// prompt energy of one finger, the sum over R[1..4] of |R| to two fraction bits, squared
int64_t prompt_energy(const std::array<int64_t, 6> &running)
{
    int64_t total = 0;
    for (int k = 1; k <= uwb::kSegment; k++) {
        int64_t magnitude = std::llabs(running[size_t(k)]) >> (tracking.running_fraction - 2);
        total += tracking.centroid_magnitude ? magnitude : magnitude * magnitude;
    }
    return total;
}

// samples per bus symbol by which a path moves, negative toward lower taps
double drift_rate() { return -uwb::kSamples * ppm * 1e-6 / (1.0 + ppm * 1e-6) * (options.reversed_drift ? -1.0 : 1.0); }

// errors by check, in the order the checks were declared or first failed
struct CheckResult {
    std::string name;
    long errors = 0;
    std::string first;
};
std::vector<CheckResult> checks;

CheckResult &check_named(const std::string &name)
{
    for (CheckResult &c : checks)
        if (c.name == name)
            return c;
    checks.push_back({name, 0, ""});
    return checks.back();
}

// problems found along the run, the first ten of them kept, and those of the final checks
std::vector<std::string> problems;
std::vector<std::string> final_problems;
long problem_count = 0;

void problem(const char *check, const std::string &text)
{
    tb::check_error(check, text);
    if (++problem_count <= 10)
        problems.push_back(text);
}

void final_problem(const char *check, const std::string &text)
{
    tb::check_error(check, text);
    problem_count++;
    final_problems.push_back(text);
}

// tap moves of the fingers above the energy floor, checked on the model's taps and on the RTL's
struct TapCheck {
    const char *who;
    int64_t last = -1;
    int64_t frame = -1;
    const FrameTimes *current = nullptr;
    std::array<int, uwb::kFingers> last_taps{};
    std::array<int, uwb::kFingers> start_taps{};
    std::array<bool, uwb::kFingers> reported{};
    std::array<int, uwb::kFingers> moves{};
    std::array<double, uwb::kFingers> farthest{};
    long checked = 0;
    long against = 0;
    long outside = 0;
    long unknown = 0;
    double widest = 0;

    void summary()
    {
        printf("%s taps of the frame from symbol %lld to %lld, drift %.2f samples; start, last, moves, farthest from "
               "the line of each finger (w below the floor):",
               who, (long long)frame, (long long)last,
               drift_rate() * (double(last) - double(current->n_s) - (uwb::kEstSymbols - 1) / 2.0));
        for (int i = 0; i < current->active; i++)
            printf(" %d %d %d %.2f%s%s", start_taps[size_t(i)], last_taps[size_t(i)], moves[size_t(i)],
                   farthest[size_t(i)], current->strong[size_t(i)] ? "" : " w", i + 1 < current->active ? "," : "");
        printf("\n");
        moves.fill(0);
        farthest.fill(0);
    }

    void push(int64_t n, const std::array<int, uwb::kFingers> &taps, const std::array<int64_t, uwb::kFingers> *energy)
    {
        char text[240];
        const FrameTimes *times = frame_at(n);
        if (times == nullptr || !times->floor_known || n < times->n_t + uwb::kTrainSymbols)
            return;
        if (energy == nullptr) {
            if (unknown++ == 0) {
                snprintf(text, sizeof text, "no model R for symbol %lld, which the %s traced", (long long)n, who);
                problem("drift", text);
            }
            return;
        }
        if (times->n_t != frame) {
            if (frame >= 0)
                summary();
            frame = times->n_t;
            current = times;
            start_taps = taps;
            reported.fill(false);
            last = -1;
        }

        // a move by a finger above the floor, at the move or when tracking began, goes with the drift
        const double centre = double(times->n_s) + (uwb::kEstSymbols - 1) / 2.0;
        const double drift = drift_rate() * (double(n) - centre);
        for (int i = 0; i < times->active; i++) {
            const bool strong = times->strong[size_t(i)];
            const int step = taps[size_t(i)] - last_taps[size_t(i)];
            if (last == n - 1 && step != 0) {
                moves[size_t(i)]++;
                if (strong || (*energy)[size_t(i)] >= times->floor) {
                    checked++;
                    if (step * drift_rate() <= 0) {
                        against++;
                        snprintf(text, sizeof text,
                                 "%s finger %d moved %d to %d at symbol %lld against the drift of %.2f samples", who, i,
                                 last_taps[size_t(i)], taps[size_t(i)], (long long)n, drift);
                        problem("drift", text);
                    }
                }
            }

            // a finger above the floor when tracking began stays near the drift line
            if (!strong)
                continue;
            const double off = double(taps[size_t(i)]) - (double(start_taps[size_t(i)]) + drift);
            widest = std::max(widest, std::fabs(off));
            farthest[size_t(i)] = std::max(farthest[size_t(i)], std::fabs(off));
            if (std::fabs(off) > kBand) {
                outside++;
                if (!reported[size_t(i)]) {
                    reported[size_t(i)] = true;
                    snprintf(text, sizeof text,
                             "%s finger %d at tap %d at symbol %lld, %.2f samples from its start tap %d plus the drift",
                             who, i, taps[size_t(i)], (long long)n, off, start_taps[size_t(i)]);
                    problem("drift", text);
                }
            }
        }
        last_taps = taps;
        last = n;
    }
};

TapCheck model_taps{"model"};
TapCheck rtl_taps{"RTL"};

// model values by symbol, kept until the RTL has traced that symbol
struct Traced {
    int64_t n;
    int z;
    std::array<int, uwb::kFingers> taps;
    std::array<int, uwb::kFingers> weights;
    std::array<int64_t, uwb::kFingers> energy;
};
std::deque<Traced> recent;
std::deque<std::pair<int64_t, Running>> recent_running;

// the model's R across a delimiter, and its trace fields at the last symbol
struct Delimiter {
    int64_t n_f;
    Running running;
    Traced want;
    bool compared = false;
};
std::vector<Delimiter> delimiters;
double lowest_ratio = 10.0;
long delimiter_fingers = 0;

// template entries of R beyond -256..255 and weights at -512 or 511
long model_saturated = 0;
long rtl_saturated = 0;
long model_clamped = 0;
long rtl_clamped = 0;
int largest_template = 0;

int model_good = 0;

int requantised(int64_t running, int shift)
{
    int total = tracking.running_fraction + shift - 7;
    return int((running + (int64_t(1) << (total - 1))) >> total);
}

} // namespace

namespace tb {

void check_declare(const std::string &check) { check_named(check); }

void check_error(const std::string &check, const std::string &text)
{
    CheckResult &c = check_named(check);
    if (c.errors++ == 0)
        c.first = text;
}

void cases_stimulus(CoreCase &stimulus)
{
    read_options();
    for (const char *check : {"trace", "frames", "states"})
        check_declare(check);
    if (options.drift)
        check_declare("drift");
    if (options.delimiter)
        check_declare("delimiter");
    if (options.saturation)
        check_declare("saturation");
    stimulus.start_at = options.start;
    stimulus.gain_frame = options.gain_frame;
    stimulus.gain_after = options.gain_after;
    ppm = stimulus.ppm;
    sent = int(stimulus.frames.size());
    for (const uwb::StreamFrame &frame : stimulus.frames)
        if (frame.faults.header_crc)
            sent--;
}

void cases_receiver(uwb::FrontConfig &config, uwb::Tracking &receiver)
{
    config.b_delay += options.b_error;

    // genie taps follow the drift line by construction, which calibrates the tap checks
    int64_t threshold = receiver.threshold;
    if (options.tracking == "running") {
        if (receiver.mode != uwb::kTrackRunning)
            receiver = uwb::running_tracking();
    } else if (options.tracking == "windowed" || options.tracking == "genie")
        receiver = uwb::windowed_tracking();
    else if (!options.tracking.empty() && options.tracking != "default")
        problem("setup", "no tracking rule named " + options.tracking);
    receiver.threshold = threshold;
    receiver.pilot_until_delimiter = options.pilot_until_delimiter;
    if (options.tracking == "genie") {
        receiver.genie = true;
        receiver.genie_drift = -uwb::kSamples * ppm * 1e-6 / (1.0 + ppm * 1e-6);
    }
    tracking = receiver;
}

void cases_model(const uwb::BackOutput<uwb::FixedMath> &out, const uwb::FixedBack &back, const uwb::DeframerEvent &event)
{
    char text[240];
    const int64_t n = out.n;
    if (event.frame_valid && event.frame.status == uwb::kFrameGood)
        model_good++;
    if (!out.trace_valid)
        return;

    const uwb::EstimateReport &estimate = back.estimate();
    if (n == estimate.n_t) {
        FrameTimes times;
        times.n_s = estimate.n_s;
        times.n_t = estimate.n_t;
        times.active = estimate.active;
        times.shift = estimate.shift;
        frame_times[n] = times;
    }
    FrameTimes *times = frame_at(n);
    if (times == nullptr)
        return;

    const Running &running = back.running_template();
    Traced entry{n, int(out.z), out.taps, {}, {}};
    for (int i = 0; i < uwb::kFingers; i++) {
        entry.weights[size_t(i)] = int(out.weights[size_t(i)]);
        entry.energy[size_t(i)] = prompt_energy(running[size_t(i)]);
    }

    // floor from finger 0 at the end of TRAIN
    if (n == times->n_t + uwb::kTrainSymbols - 1) {
        times->floor = entry.energy[0] >> tracking.centroid_floor_shift;
        for (int i = 0; i < times->active; i++)
            times->strong[size_t(i)] = entry.energy[size_t(i)] >= times->floor;
        times->floor_known = true;
    }

    if (options.drift)
        model_taps.push(n, out.taps, &entry.energy);

    for (int i = 0; i < times->active; i++) {
        if (out.weights[size_t(i)] == 511 || out.weights[size_t(i)] == -512)
            model_clamped++;
        for (int k = 1; k <= uwb::kSegment; k++) {
            int value = requantised(running[size_t(i)][size_t(k)], times->shift);
            largest_template = std::max(largest_template, std::abs(value));
            if (value > 255 || value < -256)
                model_saturated++;
        }
    }

    // R across the delimiter, aligned by the taps at both ends
    if (event.sfd && options.delimiter) {
        Delimiter delimiter{n, running, entry, false};
        if (options.inverted_delimiter) {
            delimiter.want.weights[0] ^= 1;
            delimiter.running[0][1] ^= 1;
        }
        const Traced *before = nullptr;
        for (const Traced &t : recent)
            if (t.n == n - uwb::kCodeLength)
                before = &t;
        const Running *earlier = nullptr;
        for (const auto &[symbol, values] : recent_running)
            if (symbol == n - uwb::kCodeLength)
                earlier = &values;
        if (before == nullptr || earlier == nullptr) {
            snprintf(text, sizeof text, "delimiter ending at symbol %lld: no model R from its first symbol", (long long)n);
            problem("delimiter", text);
        } else {
            for (int i = 0; i < times->active; i++) {
                if (!times->strong[size_t(i)])
                    continue;
                int shift = out.taps[size_t(i)] - before->taps[size_t(i)];
                double cross = 0, norm = 0;
                for (int k = 0; k < 6; k++) {
                    int j = k + shift;
                    if (j < 0 || j > 5)
                        continue;
                    double old = double((*earlier)[size_t(i)][size_t(j)]);
                    if (options.inverted_delimiter)
                        old = -old;
                    cross += double(running[size_t(i)][size_t(k)]) * old;
                    norm += old * old;
                }
                double ratio = norm > 0 ? cross / norm : 0.0;
                lowest_ratio = std::min(lowest_ratio, ratio);
                delimiter_fingers++;
                if (ratio < 0.8) {
                    snprintf(text, sizeof text,
                             "finger %d R at the delimiter's last symbol %lld is %.2f of its value at the delimiter's start",
                             i, (long long)n, ratio);
                    problem("delimiter", text);
                }
            }
        }
        delimiters.push_back(delimiter);
    }

    recent.push_back(entry);
    while (recent.size() > 256)
        recent.pop_front();
    recent_running.emplace_back(n, running);
    while (recent_running.size() > 40)
        recent_running.pop_front();
}

void cases_trace(int symbol, int z, const std::array<int, uwb::kFingers> &taps,
                 const std::array<int, uwb::kFingers> &weights, const Running &running)
{
    char text[240];
    const Traced *model = nullptr;
    for (const Traced &t : recent)
        if (t.n == symbol)
            model = &t;
    if (options.drift)
        rtl_taps.push(symbol, taps, model != nullptr ? &model->energy : nullptr);

    const FrameTimes *times = frame_at(symbol);
    if (times != nullptr)
        for (int i = 0; i < times->active; i++) {
            if (weights[size_t(i)] == 511 || weights[size_t(i)] == -512)
                rtl_clamped++;
            for (int k = 1; k <= uwb::kSegment; k++) {
                int value = requantised(running[size_t(i)][size_t(k)], times->shift);
                if (value > 255 || value < -256)
                    rtl_saturated++;
            }
        }

    for (Delimiter &d : delimiters) {
        if (d.n_f != symbol)
            continue;
        d.compared = true;
        if (z != d.want.z || taps != d.want.taps || weights != d.want.weights) {
            int i = 0;
            while (i < uwb::kFingers - 1 && taps[size_t(i)] == d.want.taps[size_t(i)] &&
                   weights[size_t(i)] == d.want.weights[size_t(i)])
                i++;
            snprintf(text, sizeof text,
                     "delimiter's last symbol %d: z %d, finger %d tap %d weight %d, model %d %d %d", symbol, z, i,
                     taps[size_t(i)], weights[size_t(i)], d.want.z, d.want.taps[size_t(i)], d.want.weights[size_t(i)]);
            problem("trace", text);
        }
        for (int i = 0; i < uwb::kFingers; i++)
            for (int k = 0; k < 6; k++)
                if (running[size_t(i)][size_t(k)] != d.running[size_t(i)][size_t(k)]) {
                    snprintf(text, sizeof text, "delimiter's last symbol %d: finger %d R[%d] %lld, model %lld", symbol,
                             i, k, (long long)running[size_t(i)][size_t(k)],
                             (long long)d.running[size_t(i)][size_t(k)]);
                    problem("trace", text);
                    i = uwb::kFingers;
                    break;
                }
    }
}

} // namespace tb

extern "C" int tb_cases_finish(int rtl_good, int rtl_header_errors)
{
    char text[240];
    if (options.drift) {
        for (TapCheck *check : {&model_taps, &rtl_taps}) {
            if (check->frame >= 0)
                check->summary();
            printf("%s taps: %ld moves of fingers above the floor, %ld against the drift, widest %.2f samples from the "
                   "drift line\n",
                   check->who, check->checked, check->against, check->widest);
            if (check->checked == 0) {
                snprintf(text, sizeof text, "no %s tap move of a finger above the energy floor", check->who);
                final_problem("drift", text);
            }
            if (check->against > 0 || check->outside > 0 || check->unknown > 0) {
                snprintf(text, sizeof text,
                         "%s: %ld of %ld moves against the drift, %ld finger symbols outside %.2f samples of the drift "
                         "line",
                         check->who, check->against, check->checked, check->outside, kBand);
                final_problem("drift", text);
            }
        }
    }

    if (options.frames) {
        int expected = sent + (options.extra_frame ? 1 : 0);
        printf("good frames: model %d, RTL %d, %d sent\n", model_good, rtl_good, sent);
        if (model_good != expected || rtl_good != expected || rtl_header_errors != 0) {
            snprintf(text, sizeof text, "%d good frames from the model and %d from the RTL (%d header errors) of %d sent",
                     model_good, rtl_good, rtl_header_errors, expected);
            final_problem("frames", text);
        }
    }

    if (options.delimiter) {
        printf("delimiters: %zu, lowest ratio of R at the last symbol to R at the first %.2f over %ld fingers\n",
               delimiters.size(), lowest_ratio, delimiter_fingers);
        if (delimiters.empty())
            final_problem("delimiter", "no start delimiter found by the model");
        for (const Delimiter &d : delimiters)
            if (!d.compared) {
                snprintf(text, sizeof text, "the RTL did not trace the delimiter's last symbol %lld", (long long)d.n_f);
                final_problem("trace", text);
            }
    }

    if (options.saturation) {
        long expected_saturated = model_saturated + (options.extra_saturation ? 1 : 0);
        long expected_clamped = model_clamped + (options.extra_saturation ? 1 : 0);
        printf("saturation: template entries of R beyond -256..255 model %ld, RTL %ld (largest %d), finger symbols "
               "with the weight at -512 or 511 model %ld, RTL %ld\n",
               model_saturated, rtl_saturated, largest_template, model_clamped, rtl_clamped);
        if (model_saturated == 0) {
            snprintf(text, sizeof text, "no template entry of R beyond -256..255 (largest %d)", largest_template);
            final_problem("saturation", text);
        }
        if (model_clamped == 0)
            final_problem("saturation", "no weight of the model at -512 or 511");
        if (rtl_clamped != expected_clamped) {
            snprintf(text, sizeof text, "%ld finger symbols with the weight at -512 or 511 in the RTL, %ld in the model",
                     rtl_clamped, expected_clamped);
            final_problem("trace", text);
        }
        if (rtl_saturated != expected_saturated) {
            snprintf(text, sizeof text, "%ld template entries of the RTL's R beyond -256..255, %ld of the model's",
                     rtl_saturated, expected_saturated);
            final_problem("trace", text);
        }
    }

    for (const std::string &p : problems)
        printf("error: %s\n", p.c_str());
    for (const std::string &p : final_problems)
        printf("error: %s\n", p.c_str());
    return int(problem_count);
}

extern "C" const char *tb_cases_problem()
{
    if (!problems.empty())
        return problems[0].c_str();
    return final_problems.empty() ? "" : final_problems[0].c_str();
}

// one verdict line per check, returning the number of checks that failed
extern "C" int tb_checks_report(const char *name)
{
    int failed = 0;
    for (const CheckResult &c : checks) {
        if (c.errors == 0) {
            printf("PASS %s/%s\n", name, c.name.c_str());
            continue;
        }
        failed++;
        printf("FAIL %s/%s: %ld errors, first: %s\n", name, c.name.c_str(), c.errors, c.first.c_str());
    }
    fflush(stdout);
    return failed;
}

extern "C" void tb_check_declare(const char *check) { tb::check_declare(check); }
extern "C" void tb_check_error(const char *check, const char *text) { tb::check_error(check, text); }
