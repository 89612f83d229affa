#include "uwb_model.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <sstream>
#include <string>
#include <vector>

using namespace uwb;

using Table = Correlator<FixedMath>::Table;

constexpr int kProfile = 10 * kCodeLength;
constexpr int kNone = 99;

struct Profiles {
    std::array<int64_t, kProfile> a{}, b{};
};

static Profiles profiles(const Table &table)
{
    Profiles p;
    for (int q = 0; q < kCodeLength; ++q)
        for (int j = 0; j < 10; ++j) {
            p.a[10 * q + j] = table[q][2 * j];
            p.b[10 * q + j] = table[q][2 * j + 1];
        }
    return p;
}

static std::array<double, 64> scores(const std::array<double, kProfile> &a, const std::array<double, kProfile> &b)
{
    std::array<double, 64> s{};
    for (int lag = -32; lag <= 31; ++lag) {
        double total = 0;
        for (int t = 0; t < kProfile; ++t)
            total += a[t] * b[(t + lag + kProfile) % kProfile];
        s[lag + 32] = total;
    }
    return s;
}

// the d in first..last with the largest sum of kernel[k] S(d - size / 2 + k), lowest d on a tie, so a
// kernel of 1 1 is the pair rule
template <class Scores> static int kernel_pick(const Scores &s, const std::vector<int> &kernel, int first, int last)
{
    first = std::max(first, -31);
    last = std::min(last, 31);
    const int half = static_cast<int>(kernel.size()) / 2;
    auto at = [&](int lag) { return lag >= -32 && lag <= 31 ? static_cast<double>(s[lag + 32]) : 0.0; };
    int best = first;
    double best_score = 0;
    for (int d = first; d <= last; ++d) {
        double score = 0;
        for (size_t k = 0; k < kernel.size(); ++k)
            score += kernel[k] * at(d - half + static_cast<int>(k));
        if (d == first || score > best_score) {
            best_score = score;
            best = d;
        }
    }
    return best;
}

// study rules: envelope scores over |PA| |PB| or PA^2 PB^2 smoothed over lags, alone or as the window
// of the pair rule
struct StudyRule {
    std::string name;
    int model_rule = -1;
    bool square = false;
    std::vector<int> kernel;
    int window = -1;
};

static std::vector<StudyRule> study_rules()
{
    const std::vector<int> pair = {1, 1}, four = {1, 3, 3, 1}, eight = {1, 2, 3, 4, 4, 3, 2, 1};
    return {{"pair (release)", kAlignPair, false, {}, -1},
            {"edge window", kAlignEdge, false, {}, -1},
            {"magnitude, kernel 2", -1, false, pair, -1},
            {"magnitude, kernel 4", -1, false, four, -1},
            {"magnitude, kernel 8", -1, false, eight, -1},
            {"magnitude 8, pair within 1", -1, false, eight, 1},
            {"magnitude 8, pair within 2", -1, false, eight, 2},
            {"magnitude 8, pair within 3", -1, false, eight, 3},
            {"square, kernel 8", -1, true, eight, -1},
            {"square 8, pair within 2", -1, true, eight, 2}};
}
static const std::vector<StudyRule> kStudyRules = study_rules();
static const int kRules = static_cast<int>(kStudyRules.size());

static std::vector<int> apply_rules(const Table &table)
{
    const Profiles p = profiles(table);
    std::array<double, kProfile> ma, mb, qa, qb;
    for (int t = 0; t < kProfile; ++t) {
        ma[t] = std::fabs(static_cast<double>(p.a[t]));
        mb[t] = std::fabs(static_cast<double>(p.b[t]));
        qa[t] = ma[t] * ma[t];
        qb[t] = mb[t] * mb[t];
    }
    const auto signed_scores = alignment_scores(table);
    const auto magnitude = scores(ma, mb);
    const auto square = scores(qa, qb);

    std::vector<int> found;
    for (const auto &rule : kStudyRules) {
        if (rule.model_rule == kAlignPair) {
            found.push_back(alignment_lag(signed_scores));
            continue;
        }
        if (rule.model_rule == kAlignEdge) {
            found.push_back(alignment_lag_edge(table));
            continue;
        }
        const int d = kernel_pick(rule.square ? square : magnitude, rule.kernel, -31, 31);
        found.push_back(rule.window < 0 ? d : kernel_pick(signed_scores, {1, 1}, d - rule.window, d + rule.window));
    }
    return found;
}

// The alignment start of one trial of fer --start self, drawn from the same seeds as that tool, so the
// tables are those of the frame error campaign.
struct Start {
    Table table{};
    int true_offset = 0;
    std::vector<int> found;
};

static Start align_start(const Response &response, double ebn0, double ppm, uint64_t seed)
{
    Random random(seed);
    random_payload(random, 1500);
    random.below(kAcqBlock);
    random.uniform();
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.ppm = ppm;
    settings.gain_a = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
    settings.gain_b = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
    settings.offset_a = 3.0 * (2.0 * random.uniform() - 1.0);
    settings.offset_b = 3.0 * (2.0 * random.uniform() - 1.0);

    Random align(seed ^ 0xB0FF5E7A11C0DE5Bull);
    Start start;
    start.true_offset = align.below(63) - 31;
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(align, 8);
    frames[0].gap_chips = 0;
    const int lead = align.below(kAlignFirst + kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * align.uniform(), lead);
    settings.b_offset = start.true_offset;
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    AdcStreams streams;
    synthesize(response, {burst}, 10 * symbols, settings, align, streams, false);

    FixedFront front(FrontConfig{});
    OffsetTrim trim_a, trim_b;
    int64_t a[10], b[10];
    for (long w = 0; w < symbols && !front.alignment_done(); ++w) {
        int8_t sa[10], sb[10];
        trim_a.apply_word(&streams.code_a[10 * w], sa);
        trim_b.apply_word(&streams.code_b[10 * w], sb);
        for (int j = 0; j < 10; ++j) {
            a[j] = sa[j];
            b[j] = sb[j];
        }
        front.step(a, b, false);
    }
    if (!front.alignment_done())
        start.found.assign(kRules, kNone);
    else {
        start.table = front.correlator().table();
        start.found = apply_rules(start.table);
    }
    return start;
}

// columns: -5 .. +5, below -5, above +5, no alignment
constexpr int kColumns = 14;

static int column(int error)
{
    if (error == kNone)
        return 13;
    if (error < -5)
        return 11;
    if (error > 5)
        return 12;
    return error + 5;
}

using Histogram = std::array<int, kColumns>;

static void print_header(const char *first)
{
    std::printf("%-16s", first);
    for (int e = -5; e <= 5; ++e)
        std::printf(" %5d", e);
    std::printf(" %5s %5s %5s %7s\n", "<-5", ">5", "none", "|e|>1");
}

static void print_row(const std::string &name, const Histogram &h)
{
    std::printf("%-16s", name.c_str());
    int far = h[11] + h[12] + h[13];
    for (int c = 0; c < 11; ++c) {
        std::printf(" %5d", h[c]);
        if (c < 4 || c > 6)
            far += h[c];
    }
    std::printf(" %5d %5d %5d %7d\n", h[11], h[12], h[13], far);
}

static std::vector<double> parse_list(const std::string &text)
{
    std::vector<double> values;
    std::stringstream stream(text);
    std::string item;
    while (std::getline(stream, item, ','))
        values.push_back(std::atof(item.c_str()));
    return values;
}

// frames of fer --start self with the fixed-point receiver, aligned by the edge window rule
static void run_frames(const std::vector<Channel> &channels, const std::vector<Response> &responses, size_t point,
                       double ebn0, double ppm, int frames, uint64_t seed, int threads)
{
    std::vector<TrialResult> results(frames);
    parallel_for(frames, threads, [&](int job) {
        TrialSpec spec;
        spec.response = &responses[job % responses.size()];
        spec.ebn0_db = ebn0;
        spec.ppm = ppm;
        spec.floating = false;
        spec.self_align = true;
        spec.front.align_rule = kAlignEdge;
        spec.seed = seed * 0x9E3779B97F4A7C15ull + point * 0x100000000ull + static_cast<uint64_t>(job);
        results[job] = run_trial(spec);
    });

    std::printf("\npoint %.2f dB, %+.1f ppm, 1500-byte frames, fixed-point receiver, edge window rule\n", ebn0, ppm);
    std::printf("%-8s %7s %9s %10s %6s %6s %6s\n", "channel", "frames", "fixed pre", "fixed self", "true", "+-1",
                "other");
    std::vector<std::array<int, 6>> count(channels.size() + 1, std::array<int, 6>{});
    for (int job = 0; job < frames; ++job) {
        const TrialResult &r = results[job];
        const int error = std::abs(r.found_offset - r.true_offset);
        for (auto *c : {&count[job % channels.size()], &count.back()}) {
            ++(*c)[0];
            (*c)[1] += !r.fixed_good;
            (*c)[2] += !r.fixed_self_good;
            ++(*c)[error == 0 ? 3 : error == 1 ? 4 : 5];
        }
    }
    for (size_t c = 0; c <= channels.size(); ++c) {
        const auto &n = count[c];
        std::printf("%-8s %7d %9d %10d %6d %6d %6d\n", c < channels.size() ? channels[c].name.c_str() : "all", n[0],
                    n[1], n[2], n[3], n[4], n[5]);
    }
    std::fflush(stdout);
}

// the edge window rule written again from its definition, to check the model against
static int reference_edge_lag(const Table &table)
{
    std::vector<int64_t> a(kProfile), b(kProfile);
    for (int t = 0; t < kProfile; ++t) {
        a[t] = table[t / 10][2 * (t % 10)];
        b[t] = table[t / 10][2 * (t % 10) + 1];
    }
    auto edge = [](const std::vector<int64_t> &profile) {
        std::vector<int64_t> m(kProfile);
        int64_t sum = 0;
        for (int t = 0; t < kProfile; ++t)
            sum += std::llabs(profile[t]);
        for (int t = 0; t < kProfile; ++t)
            m[t] = std::max<int64_t>(std::llabs(profile[t]) - sum / 256, 0);
        const int peak = static_cast<int>(std::max_element(m.begin(), m.end()) - m.begin());
        std::vector<int64_t> running(30);
        int64_t total = 0;
        for (int i = 0; i < 30; ++i) {
            total += m[((peak - 10 + i) % kProfile + kProfile) % kProfile];
            running[i] = total;
        }
        int i = 0;
        while (i < 29 && 5 * running[i] < total)
            ++i;
        return peak - 10 + i;
    };
    int distance = edge(b) - edge(a);
    while (distance >= kProfile / 2)
        distance -= kProfile;
    while (distance < -kProfile / 2)
        distance += kProfile;
    distance = std::min(std::max(distance, -30), 29);

    auto score = [&](int lag) {
        int64_t total = 0;
        for (int t = 0; t < kProfile; ++t)
            total += a[t] * b[((t + lag) % kProfile + kProfile) % kProfile];
        return total;
    };
    int best = distance - 1;
    int64_t best_pair = score(best - 1) + score(best);
    for (int d = distance; d <= distance + 2; ++d) {
        const int64_t pair = score(d - 1) + score(d);
        if (pair > best_pair) {
            best_pair = pair;
            best = d;
        }
    }
    return best;
}

static Table table_of(const std::array<int64_t, kProfile> &a, const std::array<int64_t, kProfile> &b)
{
    Table table{};
    for (int t = 0; t < kProfile; ++t) {
        table[t / 10][2 * (t % 10)] = a[t];
        table[t / 10][2 * (t % 10) + 1] = b[t];
    }
    return table;
}

static std::array<int64_t, kProfile> pulse(int at, std::array<int64_t, 4> values, int64_t pedestal = 0)
{
    std::array<int64_t, kProfile> profile;
    profile.fill(pedestal);
    for (int k = 0; k < 4; ++k)
        profile[(at + k) % kProfile] += values[k];
    return profile;
}

// hand-made profiles, then the channel set at 14.55 and 30 dB without clock offset
static int run_checks(const std::vector<Channel> &channels, const std::vector<Response> &responses, int threads)
{
    std::vector<std::string> failed;
    int run = 0;
    auto check = [&](bool ok, const char *name, const std::string &detail) {
        ++run;
        std::printf("%s %s: %s\n", ok ? "PASS" : "FAIL", name, detail.c_str());
        if (!ok)
            failed.push_back(name);
    };

    struct Case {
        const char *what;
        int found, low, high;
    };
    const std::array<int64_t, 4> shape = {10, 40, 80, 40};
    const std::vector<Case> cases = {
        {"pulse at 100", alignment_edge(pulse(100, shape)), 101, 101},
        {"pulse at 2, window wraps", alignment_edge(pulse(2, shape)), 3, 3},
        {"alternating signs", alignment_edge(pulse(100, {-10, 40, -80, 40})), 101, 101},
        {"pedestal of 20 under the floor", alignment_edge(pulse(100, shape, 20)), 101, 101},
        {"B 5 after A", alignment_edge_distance(table_of(pulse(100, shape), pulse(105, shape))), 5, 5},
        {"B 12 after A across the wrap", alignment_edge_distance(table_of(pulse(300, shape), pulse(2, shape))), 12, 12},
        {"B 40 after A, lag", alignment_lag_edge(table_of(pulse(100, shape), pulse(140, shape))), 28, 31}};
    std::string detail;
    bool ok = true;
    for (const auto &c : cases) {
        char text[96];
        if (c.low == c.high)
            std::snprintf(text, sizeof text, "%s%s %d (%d)", detail.empty() ? "" : ", ", c.what, c.found, c.low);
        else
            std::snprintf(text, sizeof text, "%s%s %d (%d to %d)", detail.empty() ? "" : ", ", c.what, c.found, c.low,
                          c.high);
        detail += text;
        ok = ok && c.found >= c.low && c.found <= c.high;
    }
    check(ok, "edge_unit", detail);

    const std::vector<double> points = {14.55, 30};
    std::vector<Start> starts;
    for (size_t point = 0; point < points.size(); ++point) {
        std::vector<Start> some(8000);
        parallel_for(8000, threads, [&](int job) {
            const uint64_t trial = 0x9E3779B97F4A7C15ull + point * 0x100000000ull + static_cast<uint64_t>(job);
            some[job] = align_start(responses[job % responses.size()], points[point], 0.0, trial);
        });
        starts.insert(starts.end(), some.begin(), some.end());
    }
    int differ = 0, beyond_three = 0, beyond_one = 0, lost = 0, aligned = 0;
    std::map<std::string, int> one_sample;
    for (size_t job = 0; job < starts.size(); ++job) {
        const Start &s = starts[job];
        if (s.found[1] == kNone)
            continue;
        ++aligned;
        differ += reference_edge_lag(s.table) != s.found[1];
        const int error = std::abs(s.found[1] - s.true_offset);
        beyond_three += error > 3;
        beyond_one += error > 1;
        if (error > 1)
            ++one_sample[channels[job % channels.size()].name];
        lost += s.found[0] == s.true_offset && s.found[1] != s.true_offset;
    }
    char text[160];
    std::snprintf(text, sizeof text, "%d of %d alignments differ from the rule written again", differ, aligned);
    check(aligned == 16000 && differ == 0, "edge_reference", text);
    std::snprintf(text, sizeof text, "%d of %d alignments more than 3 samples off", beyond_three, aligned);
    check(aligned == 16000 && beyond_three == 0, "edge_bound", text);
    std::snprintf(text, sizeof text, "%d of %d alignments found by the release rule and missed", lost, aligned);
    check(aligned == 16000 && lost == 0, "edge_not_worse", text);
    std::string channels_off;
    for (const auto &entry : one_sample)
        channels_off += " " + entry.first + " " + std::to_string(entry.second);
    std::snprintf(text, sizeof text, "%d of %d alignments more than 1 sample off,", beyond_one, aligned);
    check(aligned == 16000 && beyond_one == 0, "edge_one_sample", text + channels_off);

    std::printf("align checks: %d run, %zu failed", run, failed.size());
    for (const auto &name : failed)
        std::printf(" %s", name.c_str());
    std::printf("\n");
    return failed.empty() ? 0 : 1;
}

int main(int argc, char **argv)
{
    std::string directory = "../tests/cases/channels";
    std::vector<double> points = {14.55, 30};
    double ppm = 0;
    int frames = 8000;
    uint64_t seed = 1;
    int threads = default_threads();
    bool per_channel = false;
    bool frame_run = false;
    bool self_check = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        const bool more = i + 1 < argc;
        if (arg == "--channels" && more)
            directory = argv[++i];
        else if (arg == "--ebn0" && more)
            points = parse_list(argv[++i]);
        else if (arg == "--ppm" && more)
            ppm = std::atof(argv[++i]);
        else if (arg == "--frames" && more)
            frames = std::atoi(argv[++i]);
        else if (arg == "--seed" && more)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--threads" && more)
            threads = std::atoi(argv[++i]);
        else if (arg == "--channel-list")
            per_channel = true;
        else if (arg == "--frames-run")
            frame_run = true;
        else if (arg == "--check")
            self_check = true;
        else {
            std::fprintf(stderr, "usage: align_errors [--channels DIR] [--ebn0 A,B,...] [--ppm X] [--frames N] "
                                 "[--seed S] [--threads N] [--channel-list] [--frames-run] [--check]\n");
            return 2;
        }
    }

    std::string problem;
    auto channels = load_channel_set(directory, problem);
    if (channels.empty()) {
        std::fprintf(stderr, "align_errors: %s\n", problem.c_str());
        return 1;
    }
    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    if (self_check)
        return run_checks(channels, responses, threads);

    const auto begin = std::chrono::steady_clock::now();
    if (frame_run) {
        for (size_t point = 0; point < points.size(); ++point)
            run_frames(channels, responses, point, points[point], ppm, frames, seed, threads);
        const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
        std::printf("elapsed %.0f s on %d threads\n", seconds, threads);
        return 0;
    }
    std::printf("align_errors: %zu channels, %d starts per point, ppm %.1f, seed %llu, trials of fer --start self\n",
                channels.size(), frames, ppm, static_cast<unsigned long long>(seed));
    for (size_t point = 0; point < points.size(); ++point) {
        std::vector<Start> starts(frames);
        parallel_for(frames, threads, [&](int job) {
            const uint64_t trial = seed * 0x9E3779B97F4A7C15ull + point * 0x100000000ull + static_cast<uint64_t>(job);
            starts[job] = align_start(responses[job % responses.size()], points[point], ppm, trial);
        });

        for (int rule = 0; rule < kRules; ++rule) {
            std::vector<Histogram> by_channel(channels.size(), Histogram{});
            Histogram total{};
            for (int job = 0; job < frames; ++job) {
                const Start &s = starts[job];
                const int error = s.found[rule] == kNone ? kNone : s.found[rule] - s.true_offset;
                ++by_channel[job % channels.size()][column(error)];
                ++total[column(error)];
            }
            std::printf("\npoint %.2f dB, %+.1f ppm, rule %s, error found - true in B samples\n", points[point], ppm,
                        kStudyRules[rule].name.c_str());
            print_header("channel");
            if (per_channel)
                for (size_t c = 0; c < channels.size(); ++c)
                    print_row(channels[c].name, by_channel[c]);
            print_row("all", total);
        }

        // against the release rule, start by start
        std::printf("\npoint %.2f dB, %+.1f ppm, against the release rule\n", points[point], ppm);
        std::printf("%-32s %7s %7s %7s %7s %7s\n", "rule", "wrong", "|e|>1", "|e|>3", "lost", "gained");
        for (int rule = 0; rule < kRules; ++rule) {
            int wrong = 0, far = 0, outside = 0, lost = 0, gained = 0;
            for (const Start &s : starts) {
                const bool release_right = s.found[0] == s.true_offset;
                const bool right = s.found[rule] == s.true_offset;
                const int error = std::abs(s.found[rule] - s.true_offset);
                wrong += !right;
                far += error > 1;
                outside += error > 3;
                lost += release_right && !right;
                gained += !release_right && right;
            }
            std::printf("%-32s %7d %7d %7d %7d %7d\n", kStudyRules[rule].name.c_str(), wrong, far, outside, lost,
                        gained);
        }
        for (int rule = 1; rule < kRules; ++rule) {
            if (kStudyRules[rule].model_rule < 0)
                continue;
            std::vector<int> lost(channels.size(), 0);
            for (int job = 0; job < frames; ++job) {
                const Start &s = starts[job];
                lost[job % channels.size()] += s.found[0] == s.true_offset && s.found[rule] != s.true_offset;
            }
            std::printf("%s, starts lost against the release rule:", kStudyRules[rule].name.c_str());
            for (size_t c = 0; c < channels.size(); ++c)
                if (lost[c])
                    std::printf(" %s %d", channels[c].name.c_str(), lost[c]);
            std::printf("\n");
        }
        std::fflush(stdout);
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();
    std::printf("elapsed %.0f s on %d threads\n", seconds, threads);
    return 0;
}
