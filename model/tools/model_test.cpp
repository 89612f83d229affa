#include "uwb_model.hpp"
#include "uwb_model_c.h"
#include "tracking_options.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <mutex>
#include <set>
#include <string>
#include <vector>

using namespace uwb;

static std::string channel_directory = "../tests/cases/channels";
static double option_ppm = NAN;
static double option_ebn0 = NAN;
static int threads = default_threads();
static Tracking option_tracking;
static bool option_narrow = false;
static int option_align_detection = FrontConfig{}.align_detection;
static bool option_pilot_until_delimiter = false;
static Tracking option_running = running_tracking();
// r2: the track of every finger that reaches an end stop
static bool option_stops = false;
static bool option_gated = true;
// false_detection: blocks of noise and of payload
static int option_blocks = 4000;

static std::vector<Channel> channels;
static std::vector<Response> responses;

static int find_channel(const std::string &name)
{
    for (size_t i = 0; i < channels.size(); ++i)
        if (channels[i].name == name)
            return static_cast<int>(i);
    return -1;
}

static bool check(bool condition, const char *what, int &failures)
{
    if (!condition) {
        std::printf("    failed: %s\n", what);
        ++failures;
    }
    return condition;
}

// crc constants, pilot code and deframer round trip without a channel
static bool test_crc()
{
    int failures = 0;

    uint32_t code = 0;
    int b[31] = {1, 0, 0, 0, 0};
    for (int k = 0; k + 5 < 31; ++k)
        b[k + 5] = b[k + 2] ^ b[k];
    for (int k = 0; k < 31; ++k)
        code |= static_cast<uint32_t>(b[k]) << k;
    check(code == kPilotCode, "pilot code from the recurrence", failures);

    std::vector<uint8_t> text = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};
    check(crc32_bytes(text) == 0xCBF43926u, "CRC-32 check value of 123456789", failures);
    for (int length : {1, 100, 1500, 2047})
        check(crc8_bits(header_bits(length)) == 0, "CRC-8 remainder of a header", failures);

    struct Case {
        int length;
        FrameFaults faults;
        int errors;
        int status;
    };
    std::vector<Case> cases = {
        {1, {}, 0, kFrameGood},          {2, {}, 0, kFrameGood},
        {100, {}, 3, kFrameGood},        {1500, {}, 0, kFrameGood},
        {64, {true, false, -1}, 0, kFrameHeaderError},
        {64, {false, true, -1}, 0, kFrameCrcError},
        {64, {false, false, 0}, 0, kFrameHeaderError},
        {64, {false, false, 1501}, 0, kFrameHeaderError},
        {64, {}, 4, kFrameNoDelimiter},
    };
    Random random(11);
    for (const auto &c : cases) {
        auto payload = random_payload(random, c.length);
        std::vector<int> stream(40);
        for (auto &bit : stream)
            bit = random.below(2);
        std::vector<int> delimiter;
        for (int k = 0; k < 31; ++k)
            delimiter.push_back(1 - pilot_bit(k));
        for (int e = 0; e < c.errors; ++e)
            delimiter[3 + 7 * e] ^= 1;
        stream.insert(stream.end(), delimiter.begin(), delimiter.end());
        auto bits = frame_bits(payload, c.faults);
        stream.insert(stream.end(), bits.begin(), bits.end());

        Deframer deframer;
        Frame got;
        bool seen = false;
        for (size_t i = 0; i < stream.size(); ++i) {
            DeframerEvent event = deframer.push(static_cast<int64_t>(i), true, stream[i], i == 0, false);
            if (event.frame_valid && !seen) {
                got = event.frame;
                seen = true;
            }
        }
        if (!seen) {
            DeframerEvent event = deframer.push(static_cast<int64_t>(stream.size()), false, 0, false, true);
            seen = event.frame_valid;
            got = event.frame;
        }
        bool ok = seen && got.status == c.status && (c.status != kFrameGood || got.payload == payload);
        char what[96];
        std::snprintf(what, sizeof what, "length %d, %d delimiter errors: expected %s, got %s", c.length, c.errors,
                      frame_status_name(c.status), seen ? frame_status_name(got.status) : "nothing");
        check(ok, what, failures);
    }
    return failures == 0;
}

struct LinkRun {
    double ebn0 = 30.0;
    double ppm = 0.0;
    double start = 3.3;
    int lead = 150;
    int b_offset = 0;
    std::vector<StreamFrame> frames;
    bool floating = false;
    RunOptions options;
    LinkRun()
    {
        options.tracking = option_tracking;
        options.front.narrow_alignment = option_narrow;
        options.front.gated_blocks = option_gated;
    }
};

static AdcStreams make_streams(const Response &response, LinkRun &run, uint64_t seed)
{
    Random random(seed);
    Burst burst = stream_burst(run.frames, run.start, run.lead);
    AdcSettings settings;
    settings.ebn0_db = run.ebn0;
    settings.ppm = run.ppm;
    settings.b_offset = run.b_offset;
    AdcStreams streams;
    synthesize(response, {burst}, 10 * (static_cast<long>(burst.chips.size()) + 2 * kAcqBlock), settings, random,
               streams, run.floating);
    return streams;
}

// short frames through the ADC pair and both receivers
static bool test_link()
{
    int failures = 0;
    std::mutex lock;
    parallel_for(static_cast<int>(channels.size()), threads, [&](int index) {
        LinkRun run;
        run.ebn0 = std::isnan(option_ebn0) ? 30.0 : option_ebn0;
        run.floating = true;
        Random random(100 + index);
        run.frames.resize(1);
        run.frames[0].payload = random_payload(random, 64);
        run.options.front.aligned_start = true;
        AdcStreams streams = make_streams(responses[index], run, 200 + index);
        auto fixed = run_fixed(streams, run.options);
        auto floating = run_float(streams, run.options);
        auto good = [&](const std::vector<FrameInfo> &got) {
            return got.size() == 1 && got[0].frame.status == kFrameGood &&
                   got[0].frame.payload == run.frames[0].payload;
        };
        std::lock_guard<std::mutex> guard(lock);
        char what[64];
        std::snprintf(what, sizeof what, "%s fixed receiver", channels[index].name.c_str());
        check(good(fixed), what, failures);
        std::snprintf(what, sizeof what, "%s float receiver", channels[index].name.c_str());
        check(good(floating), what, failures);
    });
    return failures == 0;
}

// maximum frame at both drift limits for every estimate phase; the start moves in half samples
// over two symbols so that every phase is reached at least once
// every move and test of the fingers of one r2 run, printed for those that reach 0 or 54
struct StopTrace {
    int64_t n_t = -1;
    std::array<int, kFingers> first{}, last{}, low{}, high{};
    std::array<std::string, kFingers> text;
    const FixedBack *back = nullptr;
};

static void observe_stops(void *context, const FrontOutput<FixedMath> &, const BackOutput<FixedMath> &out)
{
    auto &trace = *static_cast<StopTrace *>(context);
    if (!out.trace_valid)
        return;
    char line[240];
    if (trace.n_t < 0) {
        trace.n_t = out.n;
        trace.first = trace.last = trace.low = trace.high = out.taps;
    }
    for (int i = 0; i < kFingers; ++i) {
        const bool moved = out.taps[i] != trace.last[i];
        if (!moved && !(out.centroid_test && out.tested[i]))
            continue;
        const auto &running = trace.back->running_template()[i];
        std::snprintf(line, sizeof line, "      %6lld %s tap %2d w %4lld af %7lld", static_cast<long long>(out.n - trace.n_t),
                      moved ? "move" : "test", out.taps[i], static_cast<long long>(out.weights[i]),
                      static_cast<long long>(out.amplitudes[i]));
        trace.text[i] += line;
        if (out.centroid_test && out.tested[i]) {
            std::snprintf(line, sizeof line, " offset %+.2f energy %lld even %lld floor %lld",
                          out.centroids[i], static_cast<long long>(out.span_energy[i]),
                          static_cast<long long>(out.even_energy[i]), static_cast<long long>(out.energy_floor));
            trace.text[i] += line;
        }
        trace.text[i] += " R";
        for (int k = 0; k < 6; ++k) {
            std::snprintf(line, sizeof line, " %.1f", std::ldexp(static_cast<double>(running[k]), -10));
            trace.text[i] += line;
        }
        trace.text[i] += "\n";
        trace.last[i] = out.taps[i];
        trace.low[i] = std::min(trace.low[i], out.taps[i]);
        trace.high[i] = std::max(trace.high[i], out.taps[i]);
    }
}

static bool test_r2()
{
    int failures = 0;
    const std::vector<std::string> names = {"ch03", "ch17", "ch24", "ch41"};
    const double ebn0 = std::isnan(option_ebn0) ? 25.0 : option_ebn0;
    std::vector<double> ppms = {20.0, -20.0};
    if (!std::isnan(option_ppm))
        ppms = {option_ppm, -option_ppm};
    const int starts = 2 * kSamples;

    struct Outcome {
        int p = -1, min_tap = 0, max_tap = 0;
        bool good = false;
    };
    const int jobs = static_cast<int>(names.size() * ppms.size()) * starts;
    std::vector<Outcome> outcomes(jobs);
    parallel_for(jobs, threads, [&](int job) {
        int shift = job % starts;
        double ppm = ppms[(job / starts) % ppms.size()];
        int index = find_channel(names[job / starts / ppms.size()]);
        if (index < 0)
            return;
        LinkRun run;
        run.ebn0 = ebn0;
        run.ppm = ppm;
        run.start = 0.37 + 0.5 * shift;
        Random random(300 + job);
        run.frames.resize(1);
        run.frames[0].payload = random_payload(random, kMaxPayload);
        run.options.front.aligned_start = true;
        if (run.options.tracking.mode == kTrackRunning)
            run.options.tracking = option_running;
        AdcStreams streams = make_streams(responses[index], run, 400 + job);
        auto got = run_fixed(streams, run.options);
        if (option_stops && got.size() == 1 && (got[0].min_tap == 0 || got[0].max_tap == kTapMax)) {
            // the same run again with every finger traced
            StopTrace trace;
            FixedReceiver receiver(run.options.front, run.options.tracking);
            trace.back = &receiver.back;
            Frame frame;
            for (size_t w = 0; w + 10 <= streams.code_a.size(); w += 10) {
                int64_t a[10], b[10];
                for (int j = 0; j < 10; ++j) {
                    a[j] = to_signed(streams.code_a[w + j]);
                    b[j] = to_signed(streams.code_b[w + j]);
                }
                receiver.step(a, b, frame);
                observe_stops(&trace, receiver.last_front, receiver.last_back);
            }
            const EstimateReport &e = got[0].estimate;
            std::string report;
            char line[240];
            std::snprintf(line, sizeof line, "    %s %+.1f ppm start %.2f: p %d delta %d S %d active %d, windows",
                          names[job / starts / ppms.size()].c_str(), ppm, run.start, e.p, e.delta, e.shift, e.active);
            report += line;
            for (int i = 0; i < e.active; ++i)
                report += " " + std::to_string(e.window[i]);
            report += ", taps at n_t";
            for (int i = 0; i < e.active; ++i)
                report += " " + std::to_string(trace.first[i]);
            report += ", A0";
            for (int i = 0; i < e.active; ++i)
                report += " " + std::to_string(static_cast<long long>(e.a0[i]));
            report += "\n";
            for (int i = 0; i < e.active; ++i)
                if (trace.low[i] == 0 || trace.high[i] == kTapMax)
                    report += "    finger " + std::to_string(i) + ", taps " + std::to_string(trace.low[i]) + ".." +
                              std::to_string(trace.high[i]) + ", symbols from n_t:\n" + trace.text[i];
            static std::mutex lock;
            std::lock_guard<std::mutex> guard(lock);
            std::fputs(report.c_str(), stdout);
        }
        Outcome &o = outcomes[job];
        if (got.size() == 1) {
            o.p = got[0].estimate.p;
            o.min_tap = got[0].min_tap;
            o.max_tap = got[0].max_tap;
            o.good = got[0].frame.status == kFrameGood && got[0].frame.payload == run.frames[0].payload;
        }
    });

    for (size_t c = 0; c < names.size(); ++c) {
        if (find_channel(names[c]) < 0) {
            std::printf("    failed: channel %s missing\n", names[c].c_str());
            ++failures;
            continue;
        }
        for (size_t q = 0; q < ppms.size(); ++q) {
            std::set<int> phases;
            int good = 0, lo = kTapMax, hi = 0, stops = 0;
            for (int shift = 0; shift < starts; ++shift) {
                const Outcome &o = outcomes[(c * ppms.size() + q) * starts + shift];
                phases.insert(o.p);
                good += o.good;
                lo = std::min(lo, o.min_tap);
                hi = std::max(hi, o.max_tap);
                stops += o.min_tap == 0 || o.max_tap == kTapMax;
            }
            std::printf("    %s %+5.1f ppm: %2d of %d good, %2zu phases, taps %d..%d, %d at an end stop\n",
                        names[c].c_str(), ppms[q], good, starts, phases.size(), lo, hi, stops);
            char what[80];
            std::snprintf(what, sizeof what, "%s %+.1f ppm: every frame good", names[c].c_str(), ppms[q]);
            check(good == starts, what, failures);
            std::snprintf(what, sizeof what, "%s %+.1f ppm: no tap at 0 or 54", names[c].c_str(), ppms[q]);
            check(stops == 0, what, failures);
            std::snprintf(what, sizeof what, "%s %+.1f ppm: all 20 estimate phases", names[c].c_str(), ppms[q]);
            check(phases.size() == kSamples && !phases.count(-1), what, failures);
        }
    }
    return failures == 0;
}

// alignment of one start: payload noise, an integer or random fractional start, and the B offset
static int align_once(int index, int offset, double ebn0, int job, bool fraction)
{
    Random random(500 + job);
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, 8);
    double start = 0.25 + (job % 20);
    if (fraction)
        start = kSamples * random.uniform();
    Burst burst = stream_burst(frames, start, 100);
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.b_offset = offset;
    AdcStreams streams;
    synthesize(responses[index], {burst}, 10 * 1200, settings, random, streams, false);

    FrontConfig config;
    config.narrow_alignment = option_narrow;
    config.align_detection = option_align_detection;
    FixedFront front(config);
    int64_t a[10], b[10];
    for (long w = 0; w < 1200 && !front.alignment_done(); ++w) {
        for (int j = 0; j < 10; ++j) {
            a[j] = to_signed(streams.code_a[10 * w + j]);
            b[j] = to_signed(streams.code_b[10 * w + j]);
        }
        front.step(a, b, false);
    }
    return front.alignment_done() ? front.alignment_lag_found() : 99;
}

// every channel in the list and every offset in the list, each start checked for the true offset
static bool alignment_sweep(const std::vector<int> &indices, const std::vector<int> &offsets, double ebn0,
                            bool fraction, const char *what)
{
    int failures = 0;
    const int count = static_cast<int>(offsets.size());
    const int jobs = static_cast<int>(indices.size()) * count;
    std::vector<int> found(jobs, 99);
    parallel_for(jobs, threads, [&](int job) {
        int index = indices[job / count];
        int offset = offsets[job % count];
        found[job] = align_once(index, offset, ebn0, index * 63 + offset + 31, fraction);
    });

    int wrong = 0;
    std::map<int, int> by_offset;
    std::map<std::string, int> by_channel;
    for (int job = 0; job < jobs; ++job) {
        int offset = offsets[job % count];
        if (found[job] == offset)
            continue;
        ++wrong;
        ++by_offset[offset];
        ++by_channel[channels[indices[job / count]].name];
        if (wrong <= 6)
            std::printf("    %s offset %d: alignment gave %d\n", channels[indices[job / count]].name.c_str(), offset,
                        found[job]);
    }
    if (wrong) {
        std::printf("    misses by offset:");
        for (const auto &entry : by_offset)
            std::printf(" %d:%d", entry.first, entry.second);
        std::printf("\n    misses by channel:");
        for (const auto &entry : by_channel)
            std::printf(" %s:%d", entry.first.c_str(), entry.second);
        std::printf("\n");
    }
    std::printf("    %d of %d alignments correct\n", jobs - wrong, jobs);
    check(wrong == 0, what, failures);
    return failures == 0;
}

static std::vector<int> all_offsets()
{
    std::vector<int> offsets;
    for (int offset = -31; offset <= 31; ++offset)
        offsets.push_back(offset);
    return offsets;
}

// interleave alignment over the channel set and every A to B offset
static bool test_r11()
{
    std::vector<int> indices;
    for (size_t i = 0; i < channels.size(); ++i)
        indices.push_back(static_cast<int>(i));
    const double ebn0 = std::isnan(option_ebn0) ? 30.0 : option_ebn0;
    return alignment_sweep(indices, all_offsets(), ebn0, false, "every alignment picks the true offset");
}

// both ends of the offset range on the channels whose profile the pair rule resolves
static bool test_r11_edge()
{
    int failures = 0;
    std::vector<int> indices;
    const std::set<std::string> spectral = {"ch08", "ch12", "ch17", "ch30", "ch33", "ch36", "ch48"};
    for (size_t i = 0; i < channels.size(); ++i)
        if (!spectral.count(channels[i].name))
            indices.push_back(static_cast<int>(i));
    if (!check(indices.size() + spectral.size() == channels.size(), "channel set complete", failures))
        return false;
    const double ebn0 = std::isnan(option_ebn0) ? 30.0 : option_ebn0;
    return alignment_sweep(indices, {-31, -30, 30, 31}, ebn0, false, "offsets -31, -30, 30 and 31 found");
}

// the channels whose energy lies mostly near 0.5 GHz, where A and B alone alias
static bool test_r11_spectral()
{
    int failures = 0;
    std::vector<int> indices;
    for (const char *name : {"ch08", "ch12", "ch17", "ch30", "ch33", "ch36", "ch48"}) {
        int index = find_channel(name);
        if (!check(index >= 0, name, failures))
            return false;
        indices.push_back(index);
    }
    const double ebn0 = std::isnan(option_ebn0) ? 30.0 : option_ebn0;
    return alignment_sweep(indices, all_offsets(), ebn0, false, "every alignment on these channels picks the true offset");
}

// random fractional starts at the 1 % FER point of 0 ppm
static bool test_r11_fraction()
{
    std::vector<int> indices;
    for (size_t i = 0; i < channels.size(); ++i)
        indices.push_back(static_cast<int>(i));
    const double ebn0 = std::isnan(option_ebn0) ? 13.5 : option_ebn0;
    return alignment_sweep(indices, all_offsets(), ebn0, true, "every alignment picks the true offset");
}

// a preamble that begins inside the first alignment block, at the 1 % FER point of 0 ppm, on the channels
// whose profile the pair rule resolves at every fractional position
static bool test_r11_arrival()
{
    int failures = 0;
    const std::set<std::string> excluded = {"ch08", "ch12", "ch17", "ch21", "ch29", "ch30", "ch33", "ch36", "ch48"};
    std::vector<int> indices;
    for (size_t i = 0; i < channels.size(); ++i)
        if (!excluded.count(channels[i].name))
            indices.push_back(static_cast<int>(i));
    if (!check(indices.size() + excluded.size() == channels.size(), "channel set complete", failures))
        return false;
    const double ebn0 = std::isnan(option_ebn0) ? 13.05 : option_ebn0;

    const int jobs = static_cast<int>(indices.size()) * 63;
    std::vector<int> found(jobs, 99);
    parallel_for(jobs, threads, [&](int job) {
        const int offset = job % 63 - 31;
        Random random(9100 + job);
        std::vector<StreamFrame> frames(1);
        frames[0].payload = random_payload(random, 8);
        Burst burst = stream_burst(frames, kSamples * random.uniform(), kAlignFirst + 30 + random.below(71));
        AdcSettings settings;
        settings.ebn0_db = ebn0;
        settings.b_offset = offset;
        AdcStreams streams;
        synthesize(responses[indices[job / 63]], {burst}, 10 * 1600, settings, random, streams, false);

        FrontConfig config;
        config.align_detection = option_align_detection;
        FixedFront front(config);
        int64_t a[10], b[10];
        for (long w = 0; w < 1600 && !front.alignment_done(); ++w) {
            for (int j = 0; j < 10; ++j) {
                a[j] = to_signed(streams.code_a[10 * w + j]);
                b[j] = to_signed(streams.code_b[10 * w + j]);
            }
            front.step(a, b, false);
        }
        found[job] = front.alignment_done() ? front.alignment_lag_found() : 99;
    });

    int wrong = 0;
    std::map<std::string, int> by_channel;
    for (int job = 0; job < jobs; ++job)
        if (found[job] != job % 63 - 31) {
            ++wrong;
            ++by_channel[channels[indices[job / 63]].name];
        }
    if (wrong) {
        std::printf("    misses by channel:");
        for (const auto &entry : by_channel)
            std::printf(" %s:%d", entry.first.c_str(), entry.second);
        std::printf("\n");
    }
    std::printf("    %d of %d alignments correct\n", jobs - wrong, jobs);
    check(wrong == 0, "every alignment picks the true offset", failures);
    return failures == 0;
}

// a start inside an all-zero payload must not detect before the next preamble
static bool test_zero_payload()
{
    int failures = 0;
    const double ebn0 = std::isnan(option_ebn0) ? 20.0 : option_ebn0;
    const std::vector<std::string> names = {"ch00", "ch12", "ch25", "ch38", "ch47"};
    const int skip = 2000;
    const int gap = 200;
    for (const auto &name : names) {
        int index = find_channel(name);
        if (index < 0) {
            std::printf("    failed: channel %s missing\n", name.c_str());
            ++failures;
            continue;
        }
        std::vector<StreamFrame> frames(2);
        frames[0].payload.assign(kMaxPayload, 0);
        frames[0].gap_chips = gap;
        Random random(700 + index);
        frames[1].payload = random_payload(random, 64);
        Burst burst = stream_burst(frames, 0.0, 0);

        // clock returns in the middle of the payload
        const int cut = (kPreambleRepeats + 1) * kCodeLength + kHeaderBits + skip;
        burst.chips.erase(burst.chips.begin(), burst.chips.begin() + cut);
        burst.start = 5.6;
        const int preamble = frame_chip_count(kMaxPayload) - cut + gap;

        AdcSettings settings;
        settings.ebn0_db = ebn0;
        AdcStreams streams;
        long symbols = static_cast<long>(burst.chips.size()) + kAcqBlock;
        synthesize(responses[index], {burst}, 10 * symbols, settings, random, streams, false);

        // search from the first symbol, then the full start with alignment
        for (int mode = 0; mode < 2; ++mode) {
            FrontConfig config;
            config.aligned_start = mode == 0;
            FixedFront front(config);
            int64_t a[10], b[10];
            int64_t first = -1;
            for (long w = 0; w < symbols && first < 0; ++w) {
                for (int j = 0; j < 10; ++j) {
                    a[j] = to_signed(streams.code_a[10 * w + j]);
                    b[j] = to_signed(streams.code_b[10 * w + j]);
                }
                auto out = front.step(a, b, false);
                if (out.det_valid || (mode == 1 && front.alignment_done()))
                    first = mode == 0 ? out.n - kDetDelay : front.last_block().block_end;
            }
            std::printf("    %s %s: first detection in block ending %lld, preamble from symbol %d\n", name.c_str(),
                        mode == 0 ? "search" : "align ", static_cast<long long>(first), preamble);
            char what[80];
            std::snprintf(what, sizeof what, "%s: no detection before the preamble", name.c_str());
            check(first >= preamble + kCodeLength, what, failures);
            std::snprintf(what, sizeof what, "%s: detection within the preamble", name.c_str());
            check(first >= 0 && first < preamble + kPreambleRepeats * kCodeLength, what, failures);
        }
    }
    return failures == 0;
}

// early-late loop on channels whose windows cut the pulse, no drift
static bool test_no_walk()
{
    int failures = 0;
    const double ebn0 = std::isnan(option_ebn0) ? 20.0 : option_ebn0;
    const double ppm = std::isnan(option_ppm) ? 0.0 : option_ppm;
    const int frames_per_channel = 3;
    const std::vector<std::string> names = {"ch30", "ch33", "ch36", "ch42", "ch48"};
    const int jobs = static_cast<int>(names.size()) * frames_per_channel;
    std::vector<FrameInfo> infos(jobs);
    std::vector<bool> goods(jobs, false);
    parallel_for(jobs, threads, [&](int job) {
        int index = find_channel(names[job / frames_per_channel]);
        if (index < 0)
            return;
        LinkRun run;
        run.ebn0 = ebn0;
        run.ppm = ppm;
        run.start = 0.5 + 3.1 * (job % frames_per_channel);
        Random random(800 + job);
        run.frames.resize(1);
        run.frames[0].payload = random_payload(random, kMaxPayload);
        run.options.front.aligned_start = true;
        AdcStreams streams = make_streams(responses[index], run, 900 + job);
        auto got = run_fixed(streams, run.options);
        if (got.size() == 1) {
            infos[job] = got[0];
            goods[job] = got[0].frame.status == kFrameGood && got[0].frame.payload == run.frames[0].payload;
        }
    });
    for (int job = 0; job < jobs; ++job) {
        const FrameInfo &info = infos[job];
        int most = *std::max_element(info.finger_moves.begin(), info.finger_moves.end());
        std::printf("    %s run %d: %s, %lld tap moves, at most %d on one finger\n",
                    names[job / frames_per_channel].c_str(), job % frames_per_channel,
                    goods[job] ? "good" : "bad", static_cast<long long>(info.tap_moves), most);
        char what[80];
        std::snprintf(what, sizeof what, "%s run %d: frame good", names[job / frames_per_channel].c_str(),
                      job % frames_per_channel);
        check(goods[job], what, failures);
        std::snprintf(what, sizeof what, "%s run %d: no finger moves back and forth",
                      names[job / frames_per_channel].c_str(), job % frames_per_channel);
        check(most <= 1, what, failures);
    }
    return failures == 0;
}

// detection factor on noise alone and on random payload
static bool test_false_detection()
{
    int failures = 0;
    const int blocks = option_blocks;
    for (int mode = 0; mode < 2; ++mode) {
        std::atomic<int> detections{0};
        const int jobs = 50;
        parallel_for(jobs, threads, [&](int job) {
            Random random(1000 + job + 100 * mode);
            Burst burst;
            if (mode == 1) {
                burst.chips.resize(blocks / jobs * kAcqBlock + kAcqBlock);
                for (auto &chip : burst.chips)
                    chip = random.below(2) ? 1 : -1;
            }
            burst.start = 7.7;
            AdcSettings settings;
            settings.ebn0_db = std::isnan(option_ebn0) ? 10.0 : option_ebn0;
            AdcStreams streams;
            long symbols = blocks / jobs * kAcqBlock + kAcqBlock;
            synthesize(responses[job % responses.size()], {burst}, 10 * symbols, settings, random, streams, false);
            Correlator<FixedMath> correlator;
            correlator.start(kCodeLength);
            AcqResult result;
            for (long n = 0; n < symbols; ++n) {
                SymbolOf<FixedMath> symbol;
                for (int j = 0; j < 10; ++j) {
                    symbol[2 * j] = to_signed(streams.code_a[10 * n + j]);
                    symbol[2 * j + 1] = to_signed(streams.code_b[10 * n + j]);
                }
                if (correlator.push(n, symbol, kAcqFactorReset, result) && result.detected) {
                    ++detections;
                    correlator.start(n + 1);
                }
            }
        });
        std::printf("    %s: %d detections in %d blocks\n", mode == 0 ? "noise only" : "random payload",
                    detections.load(), blocks);
        check(detections == 0, mode == 0 ? "no detection on noise" : "no detection on payload", failures);
    }
    return failures == 0;
}

// a frame with a header error followed after 2 us by a short frame, single path at a high level; the first
// frame is still on the air when its attempt ends, so search blocks run through its last chips
static bool test_header_gap()
{
    int failures = 0;
    const double ebn0 = std::isnan(option_ebn0) ? 28.0 : option_ebn0;
    Channel path;
    path.name = "single";
    path.delays = {0.0};
    path.amplitudes = {1.0};
    const Response response(path);
    const int pairs = 700;
    std::vector<int> outcome(pairs, 0);
    parallel_for(pairs, threads, [&](int job) {
        LinkRun run;
        run.ebn0 = ebn0;
        run.start = 0.5 + 0.37 * (job % 7);
        Random random(5000 + job);
        run.frames.resize(2);
        run.frames[0].payload = random_payload(random, 100 + job % 60);
        run.frames[0].faults.header_crc = true;
        run.frames[0].gap_chips = 200 + job % 4;
        run.frames[1].payload = random_payload(random, 16);
        run.options.front.aligned_start = true;
        AdcStreams streams = make_streams(response, run, 6000 + job);
        auto got = run_fixed(streams, run.options);
        for (const auto &info : got)
            if (info.frame.status == kFrameGood && info.frame.payload == run.frames[1].payload)
                outcome[job] = 1;
    });
    int lost = 0;
    for (int job = 0; job < pairs; ++job)
        if (!outcome[job]) {
            if (++lost <= 12)
                std::printf("    pair %d: first frame %d bytes, gap %d chips, second frame lost\n", job,
                            100 + job % 60, 200 + job % 4);
        }
    std::printf("    %d of %d second frames lost\n", lost, pairs);
    check(lost == 0, "every frame after a header error delivered", failures);
    return failures == 0;
}

// maximum frames at both drift limits and high Eb/N0 on the channels that set the floor of the absolute threshold
struct DriftOutcome {
    std::vector<std::string> names;
    std::vector<int> good, most;
    int per_channel = 40;
};

static DriftOutcome drift_runs()
{
    DriftOutcome o;
    o.names = {"ch17", "ch33", "ch36", "ch41"};
    const double ebn0 = std::isnan(option_ebn0) ? 26.0 : option_ebn0;
    const double ppm = std::isnan(option_ppm) ? 20.0 : option_ppm;
    const int jobs = static_cast<int>(o.names.size()) * o.per_channel;
    o.good.assign(jobs, 0);
    o.most.assign(jobs, 0);
    parallel_for(jobs, threads, [&](int job) {
        int index = find_channel(o.names[job / o.per_channel]);
        if (index < 0)
            return;
        LinkRun run;
        run.ebn0 = ebn0;
        run.ppm = job % 2 ? -ppm : ppm;
        run.start = 0.31 + 0.47 * (job % o.per_channel);
        Random random(1500 + job);
        run.frames.resize(1);
        run.frames[0].payload = random_payload(random, kMaxPayload);
        run.options.front.aligned_start = true;
        AdcStreams streams = make_streams(responses[index], run, 1600 + job);
        auto got = run_fixed(streams, run.options);
        if (got.size() == 1) {
            o.good[job] = got[0].frame.status == kFrameGood && got[0].frame.payload == run.frames[0].payload;
            o.most[job] = *std::max_element(got[0].finger_moves.begin(), got[0].finger_moves.end());
        }
    });
    return o;
}

static bool test_drift_floor()
{
    int failures = 0;
    DriftOutcome o = drift_runs();
    for (size_t c = 0; c < o.names.size(); ++c) {
        int frames_good = 0;
        for (int k = 0; k < o.per_channel; ++k)
            frames_good += o.good[c * o.per_channel + k];
        std::printf("    %s: %d of %d good\n", o.names[c].c_str(), frames_good, o.per_channel);
        char what[80];
        std::snprintf(what, sizeof what, "%s: every frame good", o.names[c].c_str());
        check(frames_good == o.per_channel, what, failures);
    }
    return failures == 0;
}

// the same frames, where a finger may move at most once per sample of drift and once more either side
static bool test_drift_steps()
{
    int failures = 0;
    DriftOutcome o = drift_runs();
    for (size_t c = 0; c < o.names.size(); ++c) {
        int most = 0, over = 0;
        for (int k = 0; k < o.per_channel; ++k) {
            most = std::max(most, o.most[c * o.per_channel + k]);
            over += o.most[c * o.per_channel + k] > 7;
        }
        std::printf("    %s: at most %d moves on one finger, %d of %d frames above 7\n", o.names[c].c_str(), most,
                    over, o.per_channel);
        char what[80];
        std::snprintf(what, sizeof what, "%s: no finger moves more than 7 times", o.names[c].c_str());
        check(over == 0, what, failures);
    }
    return failures == 0;
}

// every tap move reaches the records exactly 12 symbols after the symbol that caused it, and stays
struct LagProbe {
    std::vector<std::array<int, kFingers>> taps;
    std::vector<int64_t> symbols;
    std::vector<int> moves;
};

static void record_lag(void *context, const FrontOutput<FixedMath> &, const BackOutput<FixedMath> &back)
{
    auto *probe = static_cast<LagProbe *>(context);
    if (!back.trace_valid)
        return;
    probe->taps.push_back(back.taps);
    probe->symbols.push_back(back.n);
    probe->moves.push_back(back.tap_moves);
}

static bool test_update_lag()
{
    int failures = 0;
    int index = find_channel("ch24");
    if (!check(index >= 0, "channel ch24 present", failures))
        return false;
    LinkRun run;
    run.ebn0 = 25.0;
    run.ppm = 20.0;
    Random random(1200);
    run.frames.resize(1);
    run.frames[0].payload = random_payload(random, kMaxPayload);
    run.options.front.aligned_start = true;
    AdcStreams streams = make_streams(responses[index], run, 1300);
    LagProbe probe;
    RunHooks<FixedMath> hooks;
    hooks.observer = record_lag;
    hooks.context = &probe;
    auto got = run_fixed(streams, run.options, hooks);

    int moves = 0, wrong = 0;
    for (size_t k = 0; k + kUpdateLag < probe.taps.size(); ++k) {
        if (probe.symbols[k + kUpdateLag] != probe.symbols[k] + kUpdateLag)
            continue;
        bool moved = probe.moves[k] > 0;
        moves += moved;
        bool changed = probe.taps[k + kUpdateLag] != probe.taps[k + kUpdateLag - 1];
        if (moved != changed)
            ++wrong;
    }
    // a move seen in the records must stay until the next move of that finger
    int reverted = 0;
    for (size_t k = kUpdateLag; k + 1 < probe.taps.size(); ++k)
        for (int i = 0; i < kFingers; ++i)
            if (probe.taps[k][i] != probe.taps[k - 1][i] && probe.taps[k + 1][i] == probe.taps[k - 1][i] &&
                probe.moves[k + 1 - kUpdateLag] == 0)
                ++reverted;
    std::printf("    %d moves, %d without the 12-symbol lag, %d reverted by a swap\n", moves, wrong, reverted);
    check(got.size() == 1 && got[0].frame.status == kFrameGood, "frame good", failures);
    check(moves > 0, "the frame has tap moves", failures);
    check(wrong == 0, "every move appears exactly 12 symbols later", failures);
    check(reverted == 0, "no move is undone by a bank swap", failures);
    return failures == 0;
}

// the windowed rule recomputed from the trace: the limit of each window comes from Af 32 symbols before its end
struct WindowProbe {
    std::vector<BackOutput<FixedMath>> outputs;
};

static void record_window(void *context, const FrontOutput<FixedMath> &, const BackOutput<FixedMath> &back)
{
    if (back.trace_valid)
        static_cast<WindowProbe *>(context)->outputs.push_back(back);
}

static bool test_window_limit()
{
    int failures = 0;
    const int64_t theta = 0x0A0000;
    const int lead = 32, window = 128;
    const std::vector<std::string> names = {"ch05", "ch24", "ch36", "ch41"};
    for (size_t c = 0; c < names.size(); ++c) {
        int index = find_channel(names[c]);
        if (!check(index >= 0, "channel present", failures))
            continue;
        LinkRun run;
        run.ebn0 = std::isnan(option_ebn0) ? 18.0 : option_ebn0;
        run.ppm = std::isnan(option_ppm) ? (c % 2 ? -20.0 : 20.0) : option_ppm;
        Random random(1700 + c);
        run.frames.resize(1);
        run.frames[0].payload = random_payload(random, kMaxPayload);
        run.options.front.aligned_start = true;
        AdcStreams streams = make_streams(responses[index], run, 1800 + c);
        WindowProbe probe;
        RunHooks<FixedMath> hooks;
        hooks.observer = record_window;
        hooks.context = &probe;
        auto got = run_fixed(streams, run.options, hooks);
        if (!check(got.size() == 1 && !probe.outputs.empty(), "one frame with a trace", failures))
            continue;
        const EstimateReport &estimate = got[0].estimate;
        const auto &out = probe.outputs;
        const int64_t first = out.front().n;
        const int64_t tracking_first = estimate.n_t + kTrainSymbols;
        const int64_t floor = 2 * static_cast<int64_t>(estimate.a0[0]);

        int ends = 0, limit_errors = 0, end_errors = 0, move_errors = 0, moves = 0;
        std::array<int, kFingers> last{};
        for (size_t k = 0; k < out.size(); ++k) {
            const int64_t n = out[k].n;
            if (n != first + static_cast<int64_t>(k)) {
                check(false, "trace without gaps", failures);
                break;
            }
            const bool end = n >= tracking_first && (n - tracking_first) % window == window - 1;
            end_errors += end != out[k].window_end;

            // a tap changes in the records only 12 symbols after a window end
            std::array<int, kFingers> move{};
            if (end) {
                ++ends;
                for (int i = 0; i < estimate.active; ++i) {
                    int64_t af = static_cast<int64_t>(out[k - lead].amplitudes[i]);
                    int64_t magnitude = std::max(af < 0 ? -af : af, floor);
                    int64_t limit = (theta * magnitude) >> 16;
                    limit_errors += static_cast<double>(limit) != out[k].limits[i];
                    int64_t sum = static_cast<int64_t>(out[k].sums[i]);
                    if (sum > (last[i] > 0 ? 2 * limit : limit))
                        move[i] = -1;
                    else if (sum < -(last[i] < 0 ? 2 * limit : limit))
                        move[i] = 1;
                    if (move[i] != 0)
                        last[i] = move[i];
                }
            }
            if (k + kUpdateLag >= out.size())
                continue;
            for (int i = 0; i < kFingers; ++i) {
                int before = out[k + kUpdateLag - 1].taps[i];
                int expected = std::min(kTapMax, std::max(0, before + move[i]));
                moves += expected != before;
                move_errors += out[k + kUpdateLag].taps[i] != expected;
            }
        }
        std::printf("    %s at %+.0f ppm: %d windows, %d moves, %d limits wrong, %d window ends wrong, %d taps wrong\n",
                    names[c].c_str(), run.ppm, ends, moves, limit_errors, end_errors, move_errors);
        char what[96];
        std::snprintf(what, sizeof what, "%s: every limit from Af %d symbols before the window end", names[c].c_str(), lead);
        check(ends > 0 && limit_errors == 0, what, failures);
        std::snprintf(what, sizeof what, "%s: window ends every %d symbols", names[c].c_str(), window);
        check(end_errors == 0, what, failures);
        std::snprintf(what, sizeof what, "%s: taps follow the window tests", names[c].c_str());
        check(move_errors == 0, what, failures);
    }
    return failures == 0;
}

// the C wrapper gives the same frames as the C++ receiver
static bool test_c_api()
{
    int failures = 0;
    int index = find_channel("ch07");
    if (!check(index >= 0, "channel ch07 present", failures))
        return false;
    Random random(1400);
    std::vector<StreamFrame> frames(2);
    frames[0].payload = random_payload(random, 8);
    frames[0].gap_chips = 21000;
    frames[1].payload = random_payload(random, 40);
    Burst burst = stream_burst(frames, 2.2, 120);
    AdcSettings settings;
    settings.ebn0_db = 25.0;
    settings.b_offset = -3;
    AdcStreams streams;
    long words = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    synthesize(responses[index], {burst}, 10 * words, settings, random, streams, false);

    uwb_rx *rx = uwb_rx_new(kAcqFactorReset, kElThresholdReset);
    std::vector<std::vector<uint8_t>> wrapped;
    for (long w = 0; w < words; ++w) {
        uint32_t a[3] = {0, 0, 0}, b[3] = {0, 0, 0};
        for (int j = 0; j < 10; ++j) {
            a[j / 4] |= static_cast<uint32_t>(static_cast<uint8_t>(to_signed(streams.code_a[10 * w + j]))) << (8 * (j % 4));
            b[j / 4] |= static_cast<uint32_t>(static_cast<uint8_t>(to_signed(streams.code_b[10 * w + j]))) << (8 * (j % 4));
        }
        uwb_cycle cycle;
        uwb_rx_step(rx, a, b, &cycle);
        if (cycle.frame_valid && cycle.frame_status == kFrameGood) {
            std::vector<uint8_t> payload(cycle.frame_length);
            uwb_rx_payload(rx, payload.data(), cycle.frame_length);
            wrapped.push_back(payload);
        }
    }
    uwb_rx_free(rx);
    RunOptions options;
    options.tracking = absolute_tracking();
    auto direct = run_fixed(streams, options);
    std::printf("    wrapper %zu good frames, receiver %zu frames\n", wrapped.size(), direct.size());
    check(wrapped.size() == 1 && wrapped[0] == frames[1].payload, "wrapper delivers the second frame", failures);
    check(direct.size() == 1 && direct[0].frame.payload == frames[1].payload, "receiver delivers the second frame",
          failures);
    return failures == 0;
}


// running rule: one maximum frame through the fixed receiver with the B delay error samples off, symbol by symbol
struct TrackRun {
    std::vector<int64_t> symbols;
    std::vector<std::array<int, kFingers>> taps;
    std::vector<std::array<int64_t, kFingers>> weights;
    int64_t n_t = -1, sfd = -1;
    int active = 0;
    bool good = false;
    std::array<std::array<int64_t, 6>, kFingers> train_end{}, at_sfd{};
    // tap of finger 0 in the records at the end of TRAIN and at the delimiter end, where R was taken
    int tap_train_end = 0, tap_sfd = 0;
    // the template of the widened test span at the end of TRAIN, and its margin (0: the test runs on R)
    std::array<std::array<int64_t, kTestSpanMax>, kFingers> test_end{};
    int margin = 0;
    int64_t template_saturations = 0, weight_saturations = 0;
    // every centroid test: symbol, tested fingers, span energy, its part on even bus positions, floor
    struct Test {
        int64_t n = 0;
        std::array<bool, kFingers> tested{};
        std::array<int64_t, kFingers> energy{}, even{};
        int64_t floor = 0;
        std::array<double, kFingers> centroid{};
    };
    std::vector<Test> tests;
    int error = 0;
};

// late_gain, when given, multiplies both ADC gains from bus symbol late_from on, the same noise scaled with it
static TrackRun track_run(const Response &response, double ebn0, double ppm, int error, double start, uint64_t seed,
                          const Tracking &tracking, double gain = 1.0, double late_gain = 0.0, long late_from = 0)
{
    Random random(seed);
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, kMaxPayload);
    frames[0].gap_chips = 0;
    Burst burst = stream_burst(frames, start, 100);
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.ppm = ppm;
    settings.gain_a = settings.gain_b = gain;
    AdcStreams streams;
    const long samples = 10 * (static_cast<long>(burst.chips.size()) + 2 * kAcqBlock);
    Random replay = random;
    synthesize(response, {burst}, samples, settings, random, streams, false);
    if (late_gain > 0.0) {
        AdcStreams late;
        settings.gain_a = settings.gain_b = gain * late_gain;
        synthesize(response, {burst}, samples, settings, replay, late, false);
        for (long k = 10 * late_from; k < samples; ++k) {
            streams.code_a[k] = late.code_a[k];
            streams.code_b[k] = late.code_b[k];
        }
    }

    FrontConfig front;
    front.aligned_start = true;
    front.b_delay = 32 - error;
    Tracking used = tracking;
    used.genie_drift = -ppm * 1e-6 * kSamples;
    FixedReceiver receiver(front, used);
    TrackRun run;
    run.error = error;
    int delivered = 0;
    std::vector<std::array<std::array<int64_t, 6>, kFingers>> header_templates;
    std::vector<int> header_taps;
    const long words = static_cast<long>(streams.code_a.size()) / 10;
    for (long w = 0; w < words; ++w) {
        int64_t a[10], b[10];
        for (int j = 0; j < 10; ++j) {
            a[j] = to_signed(streams.code_a[10 * w + j]);
            b[j] = to_signed(streams.code_b[10 * w + j]);
        }
        Frame frame;
        const bool done = receiver.step(a, b, frame);
        const BackOutput<FixedMath> &back = receiver.last_back;
        if (back.trace_valid) {
            if (run.n_t < 0) {
                run.n_t = receiver.back.estimate().n_t;
                run.active = receiver.back.estimate().active;
            }
            run.symbols.push_back(back.n);
            run.taps.push_back(back.taps);
            std::array<int64_t, kFingers> weight{};
            for (int i = 0; i < kFingers; ++i)
                weight[i] = back.weights[i];
            run.weights.push_back(weight);
            if (back.n == run.n_t + kTrainSymbols - 1) {
                run.train_end = receiver.back.running_template();
                run.tap_train_end = back.taps[0];
                run.test_end = receiver.back.test_template();
                run.margin = tracking.test_margin;
            }
            if (back.centroid_test) {
                TrackRun::Test test;
                test.n = back.n;
                test.tested = back.tested;
                test.energy = back.span_energy;
                test.even = back.even_energy;
                test.floor = back.energy_floor;
                test.centroid = back.centroids;
                run.tests.push_back(test);
            }
        }
        if (back.trace_valid && back.n >= run.n_t + kTrainSymbols && back.n < run.n_t + kTrainSymbols + kSfdTimeout) {
            header_templates.push_back(receiver.back.running_template());
            header_taps.push_back(back.taps[0]);
        }
        if (done) {
            ++delivered;
            run.good = frame.status == kFrameGood && frame.payload == frames[0].payload;
            const int64_t at = frame.sfd_symbol - (run.n_t + kTrainSymbols);
            if (run.sfd < 0 && at >= 0 && at < static_cast<int64_t>(header_templates.size())) {
                run.sfd = frame.sfd_symbol;
                run.at_sfd = header_templates[at];
                run.tap_sfd = header_taps[at];
            }
        }
    }
    run.good = run.good && delivered == 1;
    run.template_saturations = receiver.back.template_saturations();
    run.weight_saturations = receiver.back.weight_saturations();
    return run;
}

// tap moves of every active finger against the drift line through its first tracking tap
struct MoveCount {
    int with = 0, against = 0, strong_off = 0, strong = 0, collapsed = 0;
    double deviation = 0.0;
};

static MoveCount count_moves(const TrackRun &run, double ppm, bool print)
{
    MoveCount count;
    const double drift = -ppm * 1e-6 * kSamples;
    if (run.taps.empty())
        return count;
    int64_t strongest = 0;
    for (int i = 0; i < run.active; ++i)
        strongest = std::max<int64_t>(strongest, std::llabs(run.weights[0][i]));
    for (int i = 0; i < run.active; ++i) {
        const bool strong = std::llabs(run.weights[0][i]) * 4 >= strongest;
        double deviation = 0.0;
        for (size_t k = 1; k < run.taps.size(); ++k) {
            const double line = drift * static_cast<double>(run.symbols[k] - run.symbols[0]);
            deviation = std::max(deviation, std::fabs(run.taps[k][i] - run.taps[0][i] - line));
            const int step = run.taps[k][i] - run.taps[k - 1][i];
            if (step == 0)
                continue;
            const bool with = step * drift > 0;
            (with ? count.with : count.against)++;
            // the weight 64 symbols after the move against the weight before it
            const size_t later = std::min(run.taps.size() - 1, k + 64);
            const int64_t before = std::llabs(run.weights[k - 1][i]), after = run.weights[later][i];
            if (strong && 2 * after < before)
                ++count.collapsed;
            if (print)
                std::printf("      %6lld finger %d tap %d -> %d, drift %+.2f from n_t, weight %lld -> %lld%s\n",
                            static_cast<long long>(run.symbols[k]), i, run.taps[k - 1][i], run.taps[k][i],
                            line, static_cast<long long>(before), static_cast<long long>(after),
                            with ? "" : ", against the drift");
        }
        if (strong) {
            ++count.strong;
            count.strong_off += deviation > 1.0;
            count.deviation = std::max(count.deviation, deviation);
        }
    }
    return count;
}

// classes of the moves against the drift, in the order they are tried
enum MoveClass : int {
    kBelowFloor,
    kAfterTrain,
    kCrossing,
    kSplitHalves,
    kNeighbour,
    kOffLine,
    kOtherAgainst,
    kMoveClasses
};
static const char *const kMoveClassNames[kMoveClasses] = {"below floor", "after TRAIN", "crossing", "halves",
                                                          "neighbour", "off its line", "other"};
static bool option_moves = false;
static bool option_frozen = false;

struct MoveClasses {
    int with = 0, with_above = 0;
    std::array<int, kMoveClasses> against{};
    int strong = 0, strong_off = 0;
    // tests of strong fingers between a quarter and one sample of drift from n_t, and those whose offset points
    // against the drift
    int drift_tests = 0, drift_wrong = 0, mean_fingers = 0, mean_wrong = 0;
    void add(const MoveClasses &other)
    {
        mean_fingers += other.mean_fingers;
        mean_wrong += other.mean_wrong;
        drift_tests += other.drift_tests;
        drift_wrong += other.drift_wrong;
        with += other.with;
        with_above += other.with_above;
        for (int c = 0; c < kMoveClasses; ++c)
            against[c] += other.against[c];
        strong += other.strong;
        strong_off += other.strong_off;
    }
};

// every move of every active finger, each move against the drift put in one class from the test that decided it
static MoveClasses classify_moves(const TrackRun &run, double ppm, const Tracking &tracking, const char *label)
{
    MoveClasses count;
    const double drift = -ppm * 1e-6 * kSamples;
    if (run.taps.empty())
        return count;
    int64_t strongest = 0;
    for (int i = 0; i < run.active; ++i)
        strongest = std::max<int64_t>(strongest, std::llabs(run.weights[0][i]));
    const int64_t first_test = run.n_t + kTrainSymbols + 4 * tracking.centroid_window;
    for (int i = 0; i < run.active; ++i) {
        // share of the even bus positions in the energy of the tested span at the end of TRAIN
        int64_t reference = 0, reference_even = 0;
        for (int k = 0; k < 6 + 2 * run.margin; ++k) {
            const int64_t entry = run.margin > 0 ? run.test_end[i][k] : run.train_end[i][k];
            const int64_t magnitude = std::llabs(entry) >> (tracking.running_fraction - 2);
            reference += magnitude * magnitude;
            if (((run.taps[0][i] - run.margin + k) & 1) == 0)
                reference_even += magnitude * magnitude;
        }
        const double reference_share = reference > 0 ? static_cast<double>(reference_even) / reference : 0.5;
        const bool strong = std::llabs(run.weights[0][i]) * 4 >= strongest;
        int last_step = 0;
        double deviation = 0.0;
        for (size_t k = 1; k < run.taps.size(); ++k) {
            const double line = drift * static_cast<double>(run.symbols[k] - run.symbols[0]);
            const double offset = run.taps[k][i] - run.taps[0][i] - line;
            deviation = std::max(deviation, std::fabs(offset));
            const int step = run.taps[k][i] - run.taps[k - 1][i];
            if (step == 0)
                continue;
            // the test, centroid_lead symbols before the window end, whose move reached the records here
            const int64_t at = run.symbols[k] - kUpdateLag - tracking.centroid_lead;
            const TrackRun::Test *test = nullptr;
            for (const auto &t : run.tests)
                if (t.n == at)
                    test = &t;
            const bool above = test && test->energy[i] >= test->floor;
            const double share = test && test->energy[i] > 0 ?
                                     static_cast<double>(test->even[i]) / test->energy[i] : reference_share;
            const bool with = step * drift > 0;
            // onto the span of a finger at least as strong
            bool neighbour = false;
            for (int j = 0; j < run.active; ++j)
                neighbour = neighbour || (j != i && std::abs(run.taps[k][j] - run.taps[k][i]) <= 1 &&
                                          std::llabs(run.weights[k][j]) >= std::llabs(run.weights[k][i]));
            int kind = -1;
            if (with) {
                ++count.with;
                count.with_above += above;
            } else {
                if (!above)
                    kind = kBelowFloor;
                else if (last_step == 0 && at < first_test)
                    kind = kAfterTrain;
                else if (last_step == -step && std::fabs(offset) <= 1.0)
                    kind = kCrossing;
                else if (run.error != 0 && std::fabs(share - reference_share) > 0.25)
                    kind = kSplitHalves;
                else if (neighbour)
                    kind = kNeighbour;
                else if (std::fabs(offset) > 1.0)
                    kind = kOffLine;
                else
                    kind = kOtherAgainst;
                ++count.against[kind];
            }
            if (option_moves && label)
                std::printf("      %s %6lld finger %d%s tap %d -> %d, offset %+.2f, weight %lld -> %lld, energy %lld "
                            "floor %lld, even share %.2f (reference %.2f), previous %+d%s%s\n",
                            label, static_cast<long long>(run.symbols[k]), i, strong ? " (strong)" : "",
                            run.taps[k - 1][i], run.taps[k][i], offset,
                            static_cast<long long>(run.weights[k - 1][i]),
                            static_cast<long long>(run.weights[std::min(run.taps.size() - 1, k + 64)][i]),
                            static_cast<long long>(test ? test->energy[i] : -1),
                            static_cast<long long>(test ? test->floor : -1), share, reference_share, last_step,
                            with ? "" : ", against: ", with ? "" : kMoveClassNames[kind]);
            last_step = step;
        }
        if (strong) {
            ++count.strong;
            count.strong_off += deviation > 1.0;
            double sum = 0.0;
            for (const auto &t : run.tests) {
                const double line = drift * static_cast<double>(t.n - run.symbols[0]);
                if (!t.tested[i] || std::fabs(line) <= 0.25 || std::fabs(line) > 1.0)
                    continue;
                ++count.drift_tests;
                count.drift_wrong += t.centroid[i] * line < 0.0;
                sum += t.centroid[i];
            }
            ++count.mean_fingers;
            count.mean_wrong += sum * drift <= 0.0;
        }
    }
    return count;
}

static void print_classes(const char *label, const MoveClasses &count)
{
    std::printf("    moves %s: with %d (%d above the floor), against", label, count.with, count.with_above);
    for (int c = 0; c < kMoveClasses; ++c)
        std::printf(" %s %d,", kMoveClassNames[c], count.against[c]);
    std::printf(" strong fingers off the line %d of %d", count.strong_off, count.strong);
    if (option_frozen)
        std::printf(", offset against the drift in %d of %d tests of strong fingers 0.25 to 1 sample from n_t, "
                    "mean offset against it for %d of %d", count.drift_wrong, count.drift_tests, count.mean_wrong,
                    count.mean_fingers);
    std::printf("\n");
}

// ch17, ch33 and ch36 with the true B delay and 1 to 5 samples off either way, at +20 and -20 ppm
static bool test_track_follow()
{
    int failures = 0;
    const std::vector<std::string> names = {"ch17", "ch33", "ch36"};
    const std::vector<int> errors = {0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5};
    const double ebn0 = std::isnan(option_ebn0) ? 30.0 : option_ebn0;
    const int starts = 2;
    const int jobs = static_cast<int>(names.size() * errors.size()) * 2 * starts;
    std::vector<TrackRun> runs(jobs);
    std::vector<double> ppms(jobs);
    parallel_for(jobs, threads, [&](int job) {
        const int index = find_channel(names[job / (jobs / names.size())]);
        const int error = errors[(job / (2 * starts)) % errors.size()];
        ppms[job] = job % 2 ? -20.0 : 20.0;
        if (index >= 0)
            runs[job] = track_run(responses[index], ebn0, ppms[job], error, 0.37 + 0.61 * (job / 2 % starts),
                                  3000 + job, option_running);
    });
    MoveClasses all;
    std::printf("    trace of ch17, B delay 2 samples off, +20 ppm:\n");
    count_moves(runs[3 * 2 * starts], ppms[3 * 2 * starts], true);
    for (size_t c = 0; c < names.size(); ++c)
        for (size_t e = 0; e < errors.size(); ++e) {
            MoveCount total;
            MoveClasses classes;
            int good = 0, frames = 0;
            for (int k = 0; k < 2 * starts; ++k) {
                const int job = static_cast<int>((c * errors.size() + e) * 2 * starts) + k;
                MoveCount m = count_moves(runs[job], ppms[job], false);
                total.with += m.with;
                total.against += m.against;
                total.strong += m.strong;
                total.strong_off += m.strong_off;
                total.collapsed += m.collapsed;
                total.deviation = std::max(total.deviation, m.deviation);
                good += runs[job].good;
                ++frames;
                char label[48];
                std::snprintf(label, sizeof label, "%s %+d %+.0f", names[c].c_str(), errors[e], ppms[job]);
                classes.add(classify_moves(runs[job], ppms[job], option_running, label));
            }
            std::printf("    %s error %+d: %d of %d frames good, moves %d with and %d against the drift, %d of %d "
                        "strong fingers more than 1 sample off the drift line (worst %.2f), %d strong weights "
                        "halved by a move\n",
                        names[c].c_str(), errors[e], good, frames, total.with, total.against, total.strong_off,
                        total.strong, total.deviation, total.collapsed);
            char what[96];
            std::snprintf(what, sizeof what, "%s error %+d: every frame good", names[c].c_str(), errors[e]);
            check(good == frames, what, failures);
            std::snprintf(what, sizeof what, "%s error %+d: every tap move with the drift", names[c].c_str(),
                          errors[e]);
            check(total.against == 0, what, failures);
            std::snprintf(what, sizeof what, "%s error %+d: no strong weight halved by a move", names[c].c_str(),
                          errors[e]);
            check(total.collapsed == 0, what, failures);
            if (option_moves) {
                std::snprintf(what, sizeof what, "%s %+d", names[c].c_str(), errors[e]);
                print_classes(what, classes);
                all.add(classes);
            }
        }
    if (option_moves)
        print_classes("track_follow", all);
    return failures == 0;
}

// one path drifting at several carrier phases with the true B delay: every strong finger within a sample of
// the drift line
static bool test_drift_path()
{
    int failures = 0;
    std::vector<Channel> paths(2);
    paths[0].name = "doublet";
    paths[0].order = 2;
    paths[0].sigma_ns = 0.55;
    paths[1].name = "ringing";
    paths[1].order = 2;
    paths[1].sigma_ns = 0.6;
    paths[1].ring_amplitude = 0.5;
    paths[1].ring_ghz = 0.5;
    paths[1].ring_ns = 1.5;
    for (auto &path : paths) {
        path.delays = {0.0};
        path.amplitudes = {1.0};
    }
    std::vector<Response> shapes;
    for (const auto &path : paths)
        shapes.emplace_back(path);
    const int phases = 8;
    const int jobs = static_cast<int>(paths.size()) * phases * 2;
    std::vector<TrackRun> runs(jobs);
    parallel_for(jobs, threads, [&](int job) {
        const double ppm = job % 2 ? -20.0 : 20.0;
        runs[job] = track_run(shapes[job / (2 * phases)], 30.0, ppm, 0, 0.125 + 0.25 * (job / 2 % phases),
                              4000 + job, option_running);
    });
    std::vector<MoveClasses> path_classes(paths.size());
    for (int job = 0; job < jobs; ++job) {
        const double ppm = job % 2 ? -20.0 : 20.0;
        MoveCount m = count_moves(runs[job], ppm, false);
        std::printf("    %s phase %.3f, %+.0f ppm: %s, moves %d with and %d against, worst strong finger %.2f "
                    "samples off the drift line\n",
                    paths[job / (2 * phases)].name.c_str(), 0.125 + 0.25 * (job / 2 % phases), ppm,
                    runs[job].good ? "good" : "bad", m.with, m.against, m.deviation);
        char what[96];
        std::snprintf(what, sizeof what, "%s phase %d %+.0f ppm: frame good, strong fingers within a sample",
                      paths[job / (2 * phases)].name.c_str(), job / 2 % phases, ppm);
        check(runs[job].good && m.strong_off == 0, what, failures);
        if (option_moves) {
            char label[48];
            std::snprintf(label, sizeof label, "%s %.3f %+.0f", paths[job / (2 * phases)].name.c_str(),
                          0.125 + 0.25 * (job / 2 % phases), ppm);
            MoveClasses classes = classify_moves(runs[job], ppm, option_running, label);
            path_classes[job / (2 * phases)].add(classes);
        }
    }
    if (option_moves)
        for (size_t p = 0; p < paths.size(); ++p)
            print_classes(paths[p].name.c_str(), path_classes[p]);
    return failures == 0;
}

// R at the end of the delimiter against R at the end of TRAIN, finger 0, and the header decided
static bool test_delimiter_template()
{
    int failures = 0;
    const std::vector<std::string> names = {"ch03", "ch17", "ch24", "ch33", "ch41"};
    const int jobs = static_cast<int>(names.size()) * 2;
    std::vector<TrackRun> runs(jobs);
    Tracking tracking = option_running;
    tracking.pilot_until_delimiter = option_pilot_until_delimiter;
    parallel_for(jobs, threads, [&](int job) {
        const int index = find_channel(names[job / 2]);
        if (index >= 0)
            runs[job] = track_run(responses[index], std::isnan(option_ebn0) ? 20.0 : option_ebn0, job % 2 ? -20.0 : 20.0,
                                  0, 1.3 + job, 5000 + job, tracking);
    });
    for (int job = 0; job < jobs; ++job) {
        const TrackRun &run = runs[job];
        // a tap move in between shifts R, so the entries are compared at the same bus positions
        const int shift = run.tap_sfd - run.tap_train_end;
        double dot = 0.0, train = 0.0, sfd = 0.0;
        for (int k = 0; k < 6; ++k) {
            if (k + shift < 0 || k + shift > 5)
                continue;
            dot += static_cast<double>(run.train_end[0][k + shift]) * run.at_sfd[0][k];
            train += static_cast<double>(run.train_end[0][k + shift]) * run.train_end[0][k + shift];
            sfd += static_cast<double>(run.at_sfd[0][k]) * run.at_sfd[0][k];
        }
        // projection of R at the delimiter on R at the end of TRAIN, 1 when unchanged
        const double ratio = train > 0.0 ? dot / train : 0.0;
        const double correlation = train > 0.0 && sfd > 0.0 ? dot / std::sqrt(train * sfd) : 0.0;
        std::printf("    %s %+d ppm: delimiter at %lld, R of finger 0 at its end %.2f of R at the end of TRAIN "
                    "(correlation %.2f, tap moved %+d), frame %s\n",
                    names[job / 2].c_str(), job % 2 ? -20 : 20, static_cast<long long>(run.sfd), ratio, correlation,
                    shift, run.good ? "good" : "lost");
        char what[96];
        std::snprintf(what, sizeof what, "%s: R at the delimiter end within 0.8 to 1.2 of its TRAIN value, frame good",
                      names[job / 2].c_str());
        check(run.sfd >= 0 && ratio > 0.8 && ratio < 1.2 && correlation > 0.9 && run.good, what, failures);
    }
    return failures == 0;
}

// ADC gains that clip the strongest samples, so the requantised template reaches its saturation
static bool test_full_scale()
{
    int failures = 0;
    const int index = find_channel("ch07");
    if (!check(index >= 0, "channel ch07 present", failures))
        return false;
    // the gain steps up after the delimiter, so R grows past the scale that the estimate set
    const std::vector<double> steps = {1.0, 2.5, 4.0, 6.0, 8.0};
    std::vector<TrackRun> runs(steps.size());
    parallel_for(static_cast<int>(steps.size()), threads, [&](int job) {
        runs[job] = track_run(responses[index], 30.0, -20.0, 0, 2.2, 6000, option_running, 1.0, steps[job], 1500);
    });
    for (size_t k = 0; k < steps.size(); ++k) {
        int64_t largest = 0;
        for (const auto &weights : runs[k].weights)
            for (int64_t w : weights)
                largest = std::max<int64_t>(largest, std::llabs(w));
        std::printf("    ch07, -20 ppm, gain times %.1f from symbol 1500: frame %s, %lld template entries and %lld "
                    "weights saturated, largest weight %lld\n",
                    steps[k], runs[k].good ? "good" : "lost", static_cast<long long>(runs[k].template_saturations),
                    static_cast<long long>(runs[k].weight_saturations), static_cast<long long>(largest));
        char what[64];
        std::snprintf(what, sizeof what, "gain step %.1f: frame good", steps[k]);
        check(runs[k].good, what, failures);
    }
    check(runs.back().template_saturations > 0, "the template saturation is reached", failures);
    return failures == 0;
}

int main(int argc, char **argv)
{
    std::vector<std::string> selected;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--channels" && i + 1 < argc)
            channel_directory = argv[++i];
        else if (arg == "--ppm" && i + 1 < argc)
            option_ppm = std::atof(argv[++i]);
        else if (arg == "--ebn0" && i + 1 < argc)
            option_ebn0 = std::atof(argv[++i]);
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else if (arg == "--lead" && i + 1 < argc)
            option_tracking.lead = std::atoi(argv[++i]);
        else if (arg == "--tracking" && i + 1 < argc) {
            std::string mode = argv[++i];
            if (mode == "absolute")
                option_tracking = absolute_tracking();
            else if (mode == "running")
                option_tracking = running_tracking();
            else if (mode == "follow") {
                // the running-rule tests take it as well
                option_tracking = follow_tracking();
                follow_options(option_running);
            } else if (mode != "window") {
                std::fprintf(stderr, "model_test: unknown tracking %s\n", mode.c_str());
                return 2;
            }
        } else if (arg == "--alignment" && i + 1 < argc) {
            std::string range = argv[++i];
            if (range != "full" && range != "narrow") {
                std::fprintf(stderr, "model_test: unknown alignment %s\n", range.c_str());
                return 2;
            }
            option_narrow = range == "narrow";
        } else if (arg == "--moves") {
            option_moves = true;
        } else if (arg == "--frozen") {
            // the test never moves a tap, so the offsets show the estimator alone
            option_moves = true;
            option_frozen = true;
        } else if (arg == "--blocks" && i + 1 < argc) {
            option_blocks = std::max(50, std::atoi(argv[++i]));
        } else if (arg == "--history") {
            // the correlator of release 1.1, which takes every symbol before a block through its history
            option_gated = false;
        } else if (arg == "--stops") {
            option_stops = true;
        } else if (arg == "--pilot-until-delimiter") {
            option_pilot_until_delimiter = true;
        } else if (arg == "--align-block" && i + 1 < argc) {
            std::string block = argv[++i];
            if (block != "first" && block != "second") {
                std::fprintf(stderr, "model_test: unknown alignment block %s\n", block.c_str());
                return 2;
            }
            option_align_detection = block == "first" ? 1 : 2;
        }
        else if (running_option(arg, i, argc, argv, option_running)) {
        } else if (arg.size() > 1 && arg[0] == '-') {
            std::fprintf(stderr, "model_test: unknown option %s\n", arg.c_str());
            return 2;
        } else
            selected.push_back(arg);
    }

    if (option_frozen) {
        option_running.centroid_threshold = 1 << 20;
        option_running.reverse_threshold = 1 << 20;
        option_running.first_threshold = 1 << 20;
    }
    if (!running_options_valid(option_running)) {
        std::fprintf(stderr, "model_test: invalid running-rule options\n");
        return 2;
    }
    std::string problem;
    channels = load_channel_set(channel_directory, problem);
    if (channels.size() < 50) {
        std::printf("FAIL channel set: %s\n", problem.empty() ? "fewer than 50 channels" : problem.c_str());
        return 1;
    }
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    struct Test {
        const char *name;
        bool (*run)();
    };
    const Test tests[] = {
        {"crc", test_crc},
        {"link", test_link},
        {"r2", test_r2},
        {"r11", test_r11},
        {"r11_edge", test_r11_edge},
        {"r11_spectral", test_r11_spectral},
        {"r11_fraction", test_r11_fraction},
        {"r11_arrival", test_r11_arrival},
        {"zero_payload", test_zero_payload},
        {"no_walk", test_no_walk},
        {"false_detection", test_false_detection},
        {"drift_floor", test_drift_floor},
        {"drift_steps", test_drift_steps},
        {"update_lag", test_update_lag},
        {"window_limit", test_window_limit},
        {"c_api", test_c_api},
        {"track_follow", test_track_follow},
        {"drift_path", test_drift_path},
        {"delimiter_template", test_delimiter_template},
        {"full_scale", test_full_scale},
        {"header_gap", test_header_gap},
    };

    std::vector<std::string> failed;
    int run = 0;
    for (const auto &test : tests) {
        if (!selected.empty() && std::find(selected.begin(), selected.end(), test.name) == selected.end())
            continue;
        ++run;
        std::printf("%s\n", test.name);
        std::fflush(stdout);
        bool ok = test.run();
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", test.name);
        std::fflush(stdout);
        if (!ok)
            failed.push_back(test.name);
    }
    if (run != static_cast<int>(selected.empty() ? sizeof tests / sizeof tests[0] : selected.size())) {
        std::printf("FAIL unknown test name\n");
        return 1;
    }
    std::printf("model tests: %d run, %zu failed", run, failed.size());
    for (const auto &name : failed)
        std::printf(" %s", name.c_str());
    std::printf("\n");
    return failed.empty() ? 0 : 1;
}
