#include "uwb_model.hpp"
#include "tracking_options.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

using namespace uwb;

namespace {

constexpr int kTrainGap = 200;
constexpr int kSlotChips = 13079 + kTrainGap;

enum Order { kByDistance, kByPair, kNeighboursFirst };

enum RuleKind { kRuleTrue, kRuleNone, kRuleCheck, kRuleDrift, kRuleBoth, kRuleJoint };

struct Rule {
    RuleKind kind = kRuleNone;
    // a step after this many bad verdicts among the last window frames that gave one; both steps on every
    // collapse and counts frame check failures
    int bad = 1;
    int window = 1;
    int order = kByDistance;
    // next candidate by the lowest count of bad minus good verdicts, in place of the next in the list
    bool balance = false;
    std::string name;
};

struct Settings {
    int frames = 40;
    int starts = 4;
    double ebn0 = 22.0;
    double ppm = 20.0;
    uint64_t seed = 1;
    // drift verdict only when the frame ends at least this many symbols after the first move of finger 0
    int after = 2048;
    // collapse when the peak after the move is below ratio / 16 of the peak before it
    int ratio = 12;
    // joint rule: a failed frame also counts when its peak after the move is below this / 16
    int fail_ratio = 14;
    // candidates lie within this distance of the first choice
    int reach = 5;
    int force_error = 99;
    bool log = false;
    // start and train frame whose symbols are printed, and every how many symbols R of every finger
    int trace_start = -1;
    int trace_frame = -1;
    int trace_every = 0;
    Tracking tracking;
};

struct Alignment {
    int true_offset = 0;
    int found = TrialResult::kNoAlignment;
    AlignScores scores{};
};

Alignment align(const Response &response, const AdcSettings &data, uint64_t seed)
{
    Random random(seed ^ 0xB0FF5E7A11C0DE5Bull);
    Alignment result;
    result.true_offset = random.below(63) - 31;
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, 8);
    frames[0].gap_chips = 0;
    const int lead = random.below(kAlignFirst + kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * random.uniform(), lead);

    AdcSettings settings = data;
    settings.b_offset = result.true_offset;
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    AdcStreams streams;
    synthesize(response, {burst}, 10 * symbols, settings, random, streams, false);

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
    if (front.alignment_done()) {
        result.found = front.alignment_lag_found();
        result.scores = alignment_scores(front.correlator().table());
    }
    return result;
}

// first choice, then d = found -1, +1, -2, +2, ... or the same d in falling pair score S(d - 1) + S(d), or
// found -1 and +1 and then the rest in pair score
std::vector<int> candidates(const Alignment &alignment, int reach, int order)
{
    std::vector<int> near;
    for (int k = 1; k <= reach; ++k)
        for (int d : {alignment.found - k, alignment.found + k})
            if (d >= -31 && d <= 31)
                near.push_back(d);
    if (order != kByDistance) {
        auto pair = [&](int d) { return alignment.scores[d + 31] + alignment.scores[d + 32]; };
        const auto first = near.begin() + (order == kNeighboursFirst ? std::min<size_t>(2, near.size()) : 0);
        std::stable_sort(first, near.end(), [&](int x, int y) { return pair(x) > pair(y); });
    }
    near.insert(near.begin(), alignment.found);
    return near;
}

struct Train {
    AdcStreams streams;
    std::vector<std::vector<uint8_t>> payloads;
    int lead = 0;
    int trim_a = 0, trim_b = 0;
};

Train make_train(const Response &response, AdcSettings &settings, const Settings &options, Random &random)
{
    Train train;
    std::vector<StreamFrame> frames(options.frames);
    for (auto &frame : frames) {
        frame.payload = random_payload(random, kMaxPayload);
        frame.gap_chips = kTrainGap;
        train.payloads.push_back(frame.payload);
    }
    train.lead = random.below(kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * random.uniform(), train.lead);
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    synthesize(response, {burst}, 10 * symbols, settings, random, train.streams, false);
    train.trim_a = static_cast<int>(std::floor(settings.offset_a + 0.5));
    train.trim_b = static_cast<int>(std::floor(settings.offset_b + 0.5));
    return train;
}

// the peak of the summed finger amplitudes before the first tap move of finger 0 and after it
struct FrameWatch {
    int64_t n_t = -1;
    int first_tap = 0;
    int64_t move_at = -1;
    int64_t before = 0, after = 0;
    int previous_state = kAlign;

    void observe(const BackOutput<FixedMath> &out)
    {
        if (out.state == kTrain && previous_state != kTrain) {
            n_t = out.n;
            first_tap = out.taps[0];
            move_at = -1;
            before = after = 0;
        }
        previous_state = out.state;
        if (n_t < 0 || out.state < kTrain)
            return;
        if (move_at < 0 && out.taps[0] != first_tap)
            move_at = out.n;
        int64_t total = 0;
        for (int i = 0; i < kFingers; ++i)
            total += out.amplitudes[i];
        int64_t &peak = move_at < 0 ? before : after;
        peak = std::max(peak, total);
    }
};

struct RuleResult {
    std::vector<int> lost;
    std::vector<int> delays;
    int final_error = 0;
    // first train frame that starts after the last step
    int settled_frame = 0;
    std::string trace;
};

struct StartResult {
    int channel = 0;
    Alignment alignment;
    std::vector<RuleResult> rules;
    std::string log;
};

// symbols of one train frame from its detection to its end, with the sent chip of each decision
struct FrameTrace {
    int64_t first = 0, last = 0;
    std::vector<int> chips;
    std::string text;
    int64_t n_t = -1;
    std::vector<std::string> rows;
    std::vector<int64_t> row_symbol;
    std::vector<int> row_bit;
    std::vector<std::array<int64_t, kSamples>> bus;

    template <class Values> static void append(std::string &line, const char *label, const Values &values, int count)
    {
        line += label;
        for (int i = 0; i < count; ++i)
            line += " " + std::to_string(static_cast<long long>(values[i]));
    }

    void observe(const FixedReceiver &receiver, int fraction, int every)
    {
        const BackOutput<FixedMath> &out = receiver.last_back;
        const FrontOutput<FixedMath> &front = receiver.last_front;
        if (out.n < first - 300 || out.n > last)
            return;
        bus.push_back(front.sym);
        if (out.n < first)
            return;
        char line[200];
        if (front.det_valid && out.state >= kSearch) {
            const auto &last = receiver.front.last_block();
            std::snprintf(line, sizeof line, "%lld detection q %d p %d peak %.0f sum %.0f block end %lld state %s\n",
                          static_cast<long long>(out.n), front.det_q, front.det_p, front.det_peak, last.sum,
                          static_cast<long long>(last.block_end), state_name(out.state));
            text += line;
            std::string column;
            for (int q = 0; q < kCodeLength; ++q)
                column.push_back(' '), column += std::to_string(
                    static_cast<long long>(receiver.front.correlator().table()[q][front.det_p]));
            text += "table at p" + column + "\n";
            // the correlation of each code period of the block at q*, p*, and the bus at p* over the block
            const int64_t end = last.block_end;
            const int64_t base = out.n - static_cast<int64_t>(bus.size()) + 1;
            std::string periods = "periods";
            for (int period = 0; period < 4; ++period) {
                int64_t m = end - kAcqBlock + 1 + 31 * period;
                while (m % kCodeLength != front.det_q)
                    ++m;
                int64_t y = 0;
                for (int k = 0; k < kCodeLength; ++k)
                    y += pilot_chip(k) * bus[m - 30 + k - base][front.det_p];
                periods += " " + std::to_string(static_cast<long long>(y));
            }
            text += periods + "\nbus at p";
            for (int64_t m = end - kAcqBlock - 30; m <= end; ++m)
                text += " " + std::to_string(static_cast<long long>(bus[m - base][front.det_p]));
            text += "\n";
        }
        if (!out.trace_valid)
            return;
        const auto &back = receiver.back;
        if (back.estimate().n_t != n_t) {
            attempt();
            n_t = back.estimate().n_t;
            const EstimateReport &e = back.estimate();
            std::snprintf(line, sizeof line, "estimate n_s %lld n_t %lld q %d p %d delta %d S %d Sw %d active %d\n",
                          static_cast<long long>(e.n_s), static_cast<long long>(e.n_t), e.q, e.p, e.delta, e.shift,
                          e.weight_shift, e.active);
            text += line;
            std::string row;
            append(row, "h", e.h, kSamples);
            append(row, "\nwindow", e.window, e.active);
            append(row, "\na0", e.a0, e.active);
            text += row + "\n";
        }
        std::string row;
        std::snprintf(line, sizeof line, "%lld %s z %lld bit %d", static_cast<long long>(out.n), state_name(out.state),
                      static_cast<long long>(out.z), out.bit);
        row += line;
        append(row, " taps", out.taps, kFingers);
        append(row, " w", out.weights, kFingers);
        append(row, " af", out.amplitudes, kFingers);
        if (out.centroid_test) {
            append(row, " tested", out.tested, kFingers);
            append(row, " energy", out.span_energy, kFingers);
            append(row, " even", out.even_energy, kFingers);
            row += " floor " + std::to_string(static_cast<long long>(out.energy_floor));
            row += " offsets";
            for (int i = 0; i < kFingers; ++i) {
                std::snprintf(line, sizeof line, " %+.2f", out.centroids[i]);
                row += line;
            }
        }
        if (every > 0 && out.n % every == 0)
            for (int i = 0; i < kFingers; ++i) {
                row += " R" + std::to_string(i);
                for (int k = 0; k < 6; ++k) {
                    std::snprintf(line, sizeof line, " %.1f",
                                  std::ldexp(static_cast<double>(back.running_template()[i][k]), -fraction));
                    row += line;
                }
            }
        rows.push_back(row);
        row_symbol.push_back(out.n);
        row_bit.push_back(out.bit);
    }

    // the rows of one estimate, each with the sent chip, from the chip offset at which the decisions agree or
    // disagree most
    void attempt()
    {
        if (rows.empty())
            return;
        int best = -1, best_offset = 0, best_match = 0;
        const int64_t base = row_symbol.front();
        for (int offset = -1500; offset <= 1500; ++offset) {
            int match = 0, count = 0;
            for (size_t r = 0; r < rows.size(); ++r) {
                const int64_t k = row_symbol[r] - base + offset;
                if (k >= 0 && k < static_cast<int64_t>(chips.size())) {
                    match += (chips[k] < 0) == (row_bit[r] == 1);
                    ++count;
                }
            }
            if (count >= static_cast<int>(rows.size()) / 2 && std::abs(2 * match - count) > best) {
                best = std::abs(2 * match - count);
                best_offset = offset;
                best_match = match;
            }
        }
        char line[160];
        std::snprintf(line, sizeof line, "chip of symbol %lld: %d, %d of %zu decisions match\n",
                      static_cast<long long>(base), best_offset, best_match, rows.size());
        text += line;
        for (size_t r = 0; r < rows.size(); ++r) {
            const int64_t k = row_symbol[r] - base + best_offset;
            const int chip = k >= 0 && k < static_cast<int64_t>(chips.size()) ? chips[k] : 0;
            const bool wrong = chip != 0 && (chip < 0) != (row_bit[r] == 1);
            text += rows[r] + " chip " + std::to_string(k) + (wrong ? " error" : "") + "\n";
        }
        rows.clear();
        row_symbol.clear();
        row_bit.clear();
    }

    void finish() { attempt(); }
};

RuleResult run_rule(const Train &train, const Alignment &alignment, const Rule &rule, const Settings &options,
                    std::string *log, bool traced)
{
    // the true offset as the only candidate gives the losses of a pre-aligned receiver on the same train
    Alignment reference = alignment;
    if (rule.kind == kRuleTrue)
        reference.found = alignment.true_offset;
    const std::vector<int> list = candidates(reference, rule.kind == kRuleTrue ? 0 : options.reach, rule.order);
    RuleResult result;
    size_t index = 0;
    int error = list[0] - alignment.true_offset;
    int64_t changed_at = -1;
    std::vector<int> verdicts;
    std::vector<int> balance(list.size(), 0);

    RunOptions run;
    run.front.aligned_start = true;
    run.front.b_delay = 32;
    run.tracking = options.tracking;
    FixedReceiver receiver(run.front, run.tracking);
    FrameWatch watch;
    std::vector<bool> delivered(train.payloads.size(), false);
    FrameTrace trace;
    if (traced) {
        // chip k of the train lies about k / (1 + ppm 1e-6) symbols in
        const int64_t chip = train.lead + static_cast<int64_t>(options.trace_frame) * kSlotChips;
        trace.first = static_cast<int64_t>(chip / (1.0 + options.ppm * 1e-6)) - 100;
        trace.last = trace.first + kSlotChips;
        for (int8_t c : frame_chips(train.payloads[options.trace_frame]))
            trace.chips.push_back(c);
        trace.text = "first chip near symbol " + std::to_string(static_cast<long long>(trace.first + 100)) + "\n";
    }

    // The train was synthesised with B in step with A, so a B delay of 32 - found is B read error samples late.
    const AdcStreams &streams = train.streams;
    const long samples = static_cast<long>(streams.code_a.size());
    int64_t a[10], b[10];
    for (long w = 0; w < samples / 10; ++w) {
        for (int j = 0; j < 10; ++j) {
            const long i = 10 * w + j;
            const long k = i + error;
            const int raw_b = k >= 0 && k < samples ? to_signed(streams.code_b[k]) : 0;
            a[j] = std::min(127, std::max(-128, to_signed(streams.code_a[i]) - train.trim_a));
            b[j] = std::min(127, std::max(-128, raw_b - train.trim_b));
        }
        Frame frame;
        const bool done = receiver.step(a, b, frame);
        watch.observe(receiver.last_back);
        if (traced)
            trace.observe(receiver, options.tracking.running_fraction, options.trace_every);
        if (!done)
            continue;

        if (frame.status == kFrameGood)
            for (size_t f = 0; f < train.payloads.size(); ++f)
                if (!delivered[f] && frame.payload == train.payloads[f]) {
                    delivered[f] = true;
                    break;
                }

        // verdict of the frame: 1 bad, 0 good, -1 none
        const bool moved = watch.n_t >= 0 && watch.move_at >= 0 && frame.end_symbol - watch.move_at >= options.after;
        const bool collapse = moved && watch.after * 16 < watch.before * options.ratio;
        const bool failed = frame.status != kFrameGood;
        int verdict = -1;
        if (rule.kind == kRuleCheck || rule.kind == kRuleBoth)
            verdict = failed;
        else if (rule.kind == kRuleDrift && moved)
            verdict = collapse;
        else if (rule.kind == kRuleJoint && moved)
            verdict = collapse || (failed && watch.after * 16 < watch.before * options.fail_ratio);
        if (log) {
            char line[160];
            std::snprintf(line, sizeof line, "%+d %s %lld %lld %lld %lld %d\n", error, frame_status_name(frame.status),
                          static_cast<long long>(frame.end_symbol),
                          static_cast<long long>(watch.move_at < 0 ? -1 : watch.move_at - watch.n_t),
                          static_cast<long long>(watch.before), static_cast<long long>(watch.after), verdict);
            *log += line;
        }
        watch.n_t = -1;
        if (verdict < 0)
            continue;

        balance[index] += verdict ? 1 : -1;
        verdicts.push_back(verdict);
        if (static_cast<int>(verdicts.size()) > rule.window)
            verdicts.erase(verdicts.begin());
        int bad = 0;
        for (int v : verdicts)
            bad += v;
        if (bad < rule.bad && !(rule.kind == kRuleBoth && collapse))
            continue;

        // next candidate from the next bus symbol, which lies in SEARCH after the frame end
        if (rule.balance) {
            size_t best = (index + 1) % list.size();
            for (size_t k = 0; k < list.size(); ++k)
                if (k != index && balance[k] < balance[best])
                    best = k;
            index = best;
        } else {
            index = (index + 1) % list.size();
        }
        error = list[index] - alignment.true_offset;
        verdicts.clear();
        changed_at = receiver.last_back.n;
        result.delays.push_back(32 - list[index]);
    }

    for (size_t f = 0; f < delivered.size(); ++f) {
        if (!delivered[f])
            result.lost.push_back(static_cast<int>(f));
        if (changed_at >= 0 && train.lead + static_cast<int64_t>(f) * kSlotChips <= changed_at)
            result.settled_frame = static_cast<int>(f) + 1;
    }
    result.final_error = error;
    if (traced) {
        trace.finish();
        result.trace = trace.text;
    }
    return result;
}

void usage()
{
    std::fprintf(stderr,
                 "usage: align_link [--channels DIR] [--ebn0 X] [--ppm X] [--frames N] [--starts N] [--seed S]\n"
                 "                  [--rules RULE,...] [--after K] [--ratio R] [--fail-ratio R] [--reach N]\n"
                 "                  [--force-error E] [--tracking window|running|follow] [--only ch08,ch12] [--threads N]\n"
                 "                  [--log] [--trace START FRAME] [--trace-every N]\n"
                 "       RULE: true, none, check:F/W, drift:F/W, both:F/W or joint:F/W, with @pair for candidates\n"
                 "       in pair score order, @neighbours for -1 and +1 before the pair score order, and\n"
                 "       @balance for the fewest bad verdicts net of good ones\n%s",
                 kRunningUsage);
}

bool parse_rules(const std::string &text, std::vector<Rule> &rules)
{
    for (size_t at = 0; at <= text.size();) {
        size_t end = text.find(',', at);
        if (end == std::string::npos)
            end = text.size();
        Rule rule;
        rule.name = text.substr(at, end - at);
        std::string body = rule.name;
        for (const char *suffix : {"@balance", "@pair", "@neighbours"}) {
            const size_t mark = body.find(suffix);
            if (mark == std::string::npos)
                continue;
            if (mark + std::string(suffix).size() != body.size())
                return false;
            if (suffix[1] == 'p')
                rule.order = kByPair;
            else if (suffix[1] == 'n')
                rule.order = kNeighboursFirst;
            else
                rule.balance = true;
            body.erase(mark);
        }
        const std::string kind = body.substr(0, body.find(':'));
        if (kind == "none" && body == "none")
            rule.kind = kRuleNone;
        else if (kind == "true" && body == "true")
            rule.kind = kRuleTrue;
        else if (kind == "check")
            rule.kind = kRuleCheck;
        else if (kind == "drift")
            rule.kind = kRuleDrift;
        else if (kind == "both")
            rule.kind = kRuleBoth;
        else if (kind == "joint")
            rule.kind = kRuleJoint;
        else
            return false;
        if (rule.kind != kRuleNone && rule.kind != kRuleTrue) {
            char tail = 0;
            if (body.size() <= kind.size() + 1 ||
                std::sscanf(body.c_str() + kind.size() + 1, "%d/%d%c", &rule.bad, &rule.window, &tail) != 2 ||
                rule.bad < 1 || rule.window < rule.bad)
                return false;
        }
        rules.push_back(rule);
        at = end + 1;
    }
    return !rules.empty();
}

uint64_t name_hash(const std::string &name)
{
    uint64_t hash = 1469598103934665603ull;
    for (char c : name)
        hash = (hash ^ static_cast<uint8_t>(c)) * 1099511628211ull;
    return hash & 0xFFFFFFFFull;
}

}  // namespace

int main(int argc, char **argv)
{
    std::string directory = "../tests/cases/channels";
    std::string rule_text = "none,check:2/4,drift:1/1";
    std::string only;
    int threads = default_threads();
    Settings options;
    Tracking running = running_tracking();

    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        const bool more = i + 1 < argc;
        if (arg == "--channels" && more)
            directory = argv[++i];
        else if (arg == "--ebn0" && more)
            options.ebn0 = std::atof(argv[++i]);
        else if (arg == "--ppm" && more)
            options.ppm = std::atof(argv[++i]);
        else if (arg == "--frames" && more)
            options.frames = std::atoi(argv[++i]);
        else if (arg == "--starts" && more)
            options.starts = std::atoi(argv[++i]);
        else if (arg == "--seed" && more)
            options.seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--rules" && more)
            rule_text = argv[++i];
        else if (arg == "--after" && more)
            options.after = std::atoi(argv[++i]);
        else if (arg == "--ratio" && more)
            options.ratio = std::atoi(argv[++i]);
        else if (arg == "--fail-ratio" && more)
            options.fail_ratio = std::atoi(argv[++i]);
        else if (arg == "--reach" && more)
            options.reach = std::atoi(argv[++i]);
        else if (arg == "--force-error" && more)
            options.force_error = std::atoi(argv[++i]);
        else if (arg == "--tracking" && more) {
            const std::string mode = argv[++i];
            if (mode == "running")
                options.tracking.mode = kTrackRunning;
            else if (mode == "follow") {
                options.tracking.mode = kTrackRunning;
                follow_options(running);
            } else if (mode != "window") {
                usage();
                return 2;
            }
        } else if (running_option(arg, i, argc, argv, running)) {
        } else if (arg == "--only" && more)
            only = argv[++i];
        else if (arg == "--threads" && more)
            threads = std::atoi(argv[++i]);
        else if (arg == "--log")
            options.log = true;
        else if (arg == "--trace" && i + 2 < argc) {
            options.trace_start = std::atoi(argv[++i]);
            options.trace_frame = std::atoi(argv[++i]);
        } else if (arg == "--trace-every" && more)
            options.trace_every = std::atoi(argv[++i]);
        else {
            usage();
            return 2;
        }
    }
    std::vector<Rule> rules;
    if (options.tracking.mode == kTrackRunning)
        options.tracking = running;
    else
        options.tracking.train_check = running.train_check;
    options.tracking.genie_drift = -options.ppm * 1e-6 * kSamples;
    if (!parse_rules(rule_text, rules) || options.frames < 1 || options.starts < 1 || threads < 1 ||
        !running_options_valid(running) ||
        options.after < 0 || options.ratio < 1 || options.fail_ratio < options.ratio || options.reach < 1 ||
        (options.force_error != 99 && std::abs(options.force_error) > 31) ||
        options.trace_frame >= options.frames || options.trace_every < 0) {
        usage();
        return 2;
    }

    std::string problem;
    std::vector<Channel> set = load_channel_set(directory, problem);
    if (set.empty()) {
        std::fprintf(stderr, "align_link: %s\n", problem.c_str());
        return 1;
    }
    std::vector<Channel> channels;
    for (const Channel &channel : set)
        if (only.empty() || ("," + only + ",").find("," + channel.name + ",") != std::string::npos)
            channels.push_back(channel);
    if (channels.empty()) {
        std::fprintf(stderr, "align_link: none of %s in %s\n", only.c_str(), directory.c_str());
        return 1;
    }
    std::vector<Response> responses;
    for (const Channel &channel : channels)
        responses.emplace_back(channel);

    std::printf("align_link: %zu channels, %d starts each, trains of %d frames of %d bytes with %d-chip gaps, %.2f dB, "
                "%+.1f ppm, seed %llu\n",
                channels.size(), options.starts, options.frames, kMaxPayload, kTrainGap, options.ebn0, options.ppm,
                static_cast<unsigned long long>(options.seed));
    std::printf("candidates within %d of the first choice; drift verdict when the frame ends %d symbols or more after "
                "the first move of finger 0, collapse below %d/16\n",
                options.reach, options.after, options.ratio);
    if (options.force_error != 99)
        std::printf("first choice forced to the true offset %+d\n", options.force_error);
    std::fflush(stdout);

    const auto begin = std::chrono::steady_clock::now();
    const int channel_count = static_cast<int>(channels.size());
    const int jobs = channel_count * options.starts;
    std::vector<StartResult> results(jobs);
    parallel_for(jobs, threads, [&](int job) {
        const int c = job % channel_count;
        const int start = job / channel_count;
        const uint64_t seed = options.seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(start) * 0x100000000ull +
                              name_hash(channels[c].name);
        Random random(seed);
        AdcSettings settings;
        settings.ebn0_db = options.ebn0;
        settings.ppm = options.ppm;
        settings.gain_a = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
        settings.gain_b = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
        settings.offset_a = 3.0 * (2.0 * random.uniform() - 1.0);
        settings.offset_b = 3.0 * (2.0 * random.uniform() - 1.0);

        StartResult &r = results[job];
        r.channel = c;
        r.alignment = align(responses[c], settings, seed);
        if (r.alignment.found == TrialResult::kNoAlignment)
            return;
        if (options.force_error != 99)
            r.alignment.found = std::max(-31, std::min(31, r.alignment.true_offset + options.force_error));

        const Train train = make_train(responses[c], settings, options, random);
        int plain = -1;
        for (size_t k = 0; k < rules.size(); ++k) {
            std::string *log = options.log ? &r.log : nullptr;
            if (log)
                *log += "frames " + channels[c].name + " " + std::to_string(start) + " " + rules[k].name + "\n";
            // with the true offset found, the reference is the run without correction
            const bool same = r.alignment.found == r.alignment.true_offset && plain >= 0;
            const bool traced = start == options.trace_start && options.trace_frame >= 0;
            if (rules[k].kind == kRuleTrue && same && !log && !traced)
                r.rules.push_back(r.rules[plain]);
            else
                r.rules.push_back(run_rule(train, r.alignment, rules[k], options, log, traced));
            if (rules[k].kind == kRuleNone)
                plain = static_cast<int>(k);
        }
    });
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - begin).count();

    if (options.log) {
        std::printf("frame log: error, status, end symbol, first move of finger 0 after n_t, peaks before and after, "
                    "verdict\n");
        for (const StartResult &r : results)
            std::fputs(r.log.c_str(), stdout);
    }

    for (int job = 0; job < jobs; ++job)
        for (size_t k = 0; k < results[job].rules.size(); ++k)
            if (!results[job].rules[k].trace.empty())
                std::printf("trace %s start %d frame %d rule %s\n%s", channels[results[job].channel].name.c_str(),
                            job / channel_count, options.trace_frame, rules[k].name.c_str(),
                            results[job].rules[k].trace.c_str());

    std::printf("starts: channel, start, true B delay, first choice, then per rule the frames lost, the last lost "
                "frame, the B delays stepped to\n");
    for (int job = 0; job < jobs; ++job) {
        const StartResult &r = results[job];
        std::printf("%s %d %d", channels[r.channel].name.c_str(), job / channel_count, 32 - r.alignment.true_offset);
        if (r.rules.empty()) {
            std::printf(" none\n");
            continue;
        }
        std::printf(" %d", 32 - r.alignment.found);
        for (const RuleResult &rule : r.rules) {
            std::printf(" | %zu %d", rule.lost.size(), rule.lost.empty() ? -1 : rule.lost.back());
            for (int delay : rule.delays)
                std::printf(" %d", delay);
        }
        std::printf("\n");
    }

    struct Sum {
        int lost = 0, settled_lost = 0, last = -1, ending_true = 0, steps = 0, false_steps = 0, false_starts = 0;
    };
    std::printf("per channel: starts, first choice true; per rule: frames lost, lost from the first frame after the "
                "last step, last lost frame, starts ending true, steps, steps and starts with steps where the first "
                "choice was true\n");
    std::printf("%-6s %6s %6s", "", "starts", "true");
    for (const Rule &rule : rules)
        std::printf(" | %-41s", rule.name.c_str());
    std::printf("\n");
    std::vector<Sum> total(rules.size());
    int total_starts = 0, total_true = 0, unaligned = 0;
    for (int c = 0; c <= channel_count; ++c) {
        const bool all = c == channel_count;
        std::vector<Sum> sums(rules.size());
        int starts = 0, first_true = 0;
        for (const StartResult &r : results) {
            if (!all && r.channel != c)
                continue;
            if (r.rules.empty()) {
                unaligned += all;
                continue;
            }
            ++starts;
            const bool true_first = r.alignment.found == r.alignment.true_offset;
            first_true += true_first;
            for (size_t k = 0; k < rules.size(); ++k) {
                const RuleResult &rule = r.rules[k];
                Sum &sum = sums[k];
                sum.lost += static_cast<int>(rule.lost.size());
                for (int f : rule.lost)
                    sum.settled_lost += f >= rule.settled_frame;
                if (!rule.lost.empty())
                    sum.last = std::max(sum.last, rule.lost.back());
                sum.ending_true += rule.final_error == 0;
                sum.steps += static_cast<int>(rule.delays.size());
                if (true_first) {
                    sum.false_steps += static_cast<int>(rule.delays.size());
                    sum.false_starts += !rule.delays.empty();
                }
            }
        }
        std::printf("%-6s %6d %6d", all ? "all" : channels[c].name.c_str(), starts, first_true);
        for (const Sum &sum : sums)
            std::printf(" | %5d %5d %5d %5d %5d %5d %5d", sum.lost, sum.settled_lost, sum.last, sum.ending_true,
                        sum.steps, sum.false_steps, sum.false_starts);
        std::printf("\n");
        if (all) {
            total = sums;
            total_starts = starts;
            total_true = first_true;
        }
    }

    std::printf("total: %d starts, %d on the true B delay at first, %d frames each, %d starts without an alignment "
                "detection\n",
                total_starts, total_true, options.frames, unaligned);
    for (size_t k = 0; k < rules.size(); ++k)
        std::printf("rule %s: %d frames lost (%.2f per start), %d from the first frame after the last step, %d starts "
                    "end on the true B delay, %d steps, %d steps on %d of the starts whose first choice was true\n",
                    rules[k].name.c_str(), total[k].lost, total_starts ? double(total[k].lost) / total_starts : 0.0,
                    total[k].settled_lost, total[k].ending_true, total[k].steps, total[k].false_steps,
                    total[k].false_starts);
    std::printf("elapsed %.0f s on %d threads\n", seconds, threads);

    // a start without an alignment detection has no B delay to judge
    return unaligned ? 1 : 0;
}
