#include "uwb_model.hpp"
#include "tracking_options.hpp"

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <string>

using namespace uwb;

static void usage()
{
    std::fprintf(stderr,
                 "usage: track_trace [--channels DIR] --channel NAME|doublet|ringing [--ebn0 X] [--ppm X] [--error E] [--bytes L]\n"
                 "                   [--seed S] [--start FRACTION] [--tracking window|running|follow] [--every N] [--show FINGER]\n"
                 "                   [--trial POINT JOB] [--events]\n"
                 "%s",
                 kRunningUsage);
}

struct Trace {
    double drift = 0.0;
    int every = 512;
    int show = -1;
    int fraction = 10;
    int64_t n_t = -1;
    bool header = false;
    std::array<int, kFingers> first{};
    std::array<int, kFingers> last{};
    int active = 0;
    int moves_with = 0, moves_against = 0;
    int strong_with = 0, strong_against = 0;
    std::array<double, kFingers> deviation{}, final_weight{}, mean_weight{};
    const Back<FixedMath> *fixed_back = nullptr;
    const Back<FloatMath> *float_back = nullptr;
    // detections, estimates and state changes
    bool events = false;
    int state = -1;
    int64_t n_t_shown = -1;
};

static void show_events(Trace &trace, const FixedReceiver &receiver)
{
    const FrontOutput<FixedMath> &front = receiver.last_front;
    const BackOutput<FixedMath> &back = receiver.last_back;
    if (front.det_valid && back.state >= kSearch) {
        const AcqResult &block = receiver.front.last_block();
        std::printf("%7lld detection q %d p %d peak %.0f sum %.0f ratio %.3f block end %lld\n",
                    static_cast<long long>(back.n), front.det_q, front.det_p, block.peak, block.sum,
                    block.sum > 0 ? block.peak / block.sum : 0.0, static_cast<long long>(block.block_end));
    }
    const EstimateReport &estimate = receiver.back.estimate();
    if (back.trace_valid && estimate.n_t != trace.n_t_shown) {
        trace.n_t_shown = estimate.n_t;
        std::printf("%7lld estimate n_s %lld q %d p %d delta %d S %d Sw %d, largest |h| %.0f, A0",
                    static_cast<long long>(back.n), static_cast<long long>(estimate.n_s), estimate.q, estimate.p,
                    estimate.delta, estimate.shift, estimate.weight_shift,
                    std::fabs(*std::max_element(estimate.h.begin(), estimate.h.end(),
                                                [](double x, double y) { return std::fabs(x) < std::fabs(y); })));
        for (int i = 0; i < estimate.active; ++i)
            std::printf(" %.0f", estimate.a0[i]);
        std::printf("\n");
    }
    if (back.state != trace.state) {
        trace.state = back.state;
        std::printf("%7lld state %s, Af", static_cast<long long>(back.n), state_name(back.state));
        for (int i = 0; i < kFingers; ++i)
            std::printf(" %lld", static_cast<long long>(back.amplitudes[i]));
        std::printf("\n");
    }
}

template <class Math> static void observe(Trace &trace, const EstimateReport &estimate, const BackOutput<Math> &back)
{
    if (!back.trace_valid)
        return;
    if (!trace.header) {
        trace.header = true;
        trace.n_t = estimate.n_t;
        trace.active = estimate.active;
        trace.first = back.taps;
        trace.last = back.taps;
        std::printf("estimate: n_t %lld, S %d, Sw %d, active %d, taps", static_cast<long long>(estimate.n_t),
                    estimate.shift, estimate.weight_shift, estimate.active);
        for (int i = 0; i < estimate.active; ++i)
            std::printf(" %d", back.taps[i]);
        std::printf("\n");
    }
    const double drift = trace.drift * static_cast<double>(back.n - trace.n_t);
    for (int i = 0; i < trace.active; ++i) {
        const double off = std::fabs(back.taps[i] - trace.first[i] - drift);
        trace.deviation[i] = std::max(trace.deviation[i], off);
        trace.final_weight[i] = std::fabs(static_cast<double>(back.weights[i]));
    }
    bool moved = false;
    for (int i = 0; i < trace.active; ++i) {
        int step = back.taps[i] - trace.last[i];
        if (step == 0)
            continue;
        moved = true;
        const bool with = step * trace.drift > 0;
        (with ? trace.moves_with : trace.moves_against)++;
        double strongest = 0.0;
        for (int j = 0; j < trace.active; ++j)
            strongest = std::max(strongest, std::fabs(static_cast<double>(back.weights[j])));
        if (std::fabs(static_cast<double>(back.weights[i])) * 4 >= strongest)
            (with ? trace.strong_with : trace.strong_against)++;
        std::printf("%7lld move finger %d %d -> %d, drift %+.2f, taps from start %+d%s\n",
                    static_cast<long long>(back.n), i, trace.last[i], back.taps[i], drift, back.taps[i] - trace.first[i],
                    with ? "" : " against the drift");
        trace.last[i] = back.taps[i];
    }
    if (moved || back.centroid_test) {
        static int tests = 0;
        if (!moved && ++tests % (trace.every / 32 > 0 ? trace.every / 32 : 1) != 0)
            return;
        std::printf("%7lld state %d drift %+.2f taps", static_cast<long long>(back.n), back.state, drift);
        for (int i = 0; i < trace.active; ++i)
            std::printf(" %2d", back.taps[i]);
        std::printf(" centroid");
        for (int i = 0; i < trace.active; ++i)
            std::printf(" %+.2f", back.centroids[i]);
        std::printf(" weight");
        for (int i = 0; i < trace.active; ++i)
            std::printf(" %.0f", static_cast<double>(back.weights[i]));
        std::printf("\n");
        if (trace.fixed_back && trace.show >= 0) {
            const auto &running = trace.fixed_back->running_template()[trace.show];
            std::printf("        R%d", trace.show);
            for (int k = 0; k < 6; ++k)
                std::printf(" %6.1f", std::ldexp(static_cast<double>(running[k]), -trace.fraction));
            std::printf("\n");
        }
    }
}

static void observe_fixed(void *context, const FrontOutput<FixedMath> &, const BackOutput<FixedMath> &back)
{
    auto *trace = static_cast<Trace *>(context);
    observe(*trace, trace->fixed_back ? trace->fixed_back->estimate() : EstimateReport(), back);
}

int main(int argc, char **argv)
{
    std::string directory = "../tests/cases/channels", name;
    double ebn0 = 30.0, ppm = 20.0, start = 3.3;
    int error = 0, length = kMaxPayload, every = 512, show = -1, trial_point = 0, trial_job = -1;
    bool events = false;
    uint64_t seed = 1;
    Tracking tracking = running_tracking();
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        bool more = i + 1 < argc;
        if (arg == "--channels" && more)
            directory = argv[++i];
        else if (arg == "--channel" && more)
            name = argv[++i];
        else if (arg == "--ebn0" && more)
            ebn0 = std::atof(argv[++i]);
        else if (arg == "--ppm" && more)
            ppm = std::atof(argv[++i]);
        else if (arg == "--error" && more)
            error = std::atoi(argv[++i]);
        else if (arg == "--bytes" && more)
            length = std::atoi(argv[++i]);
        else if (arg == "--seed" && more)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--start" && more)
            start = std::atof(argv[++i]);
        else if (arg == "--trial" && i + 2 < argc) {
            trial_point = std::atoi(argv[++i]);
            trial_job = std::atoi(argv[++i]);
        } else if (arg == "--show" && more)
            show = std::atoi(argv[++i]);
        else if (arg == "--every" && more)
            every = std::atoi(argv[++i]);
        else if (arg == "--events")
            events = true;
        else if (arg == "--tracking" && more) {
            std::string mode = argv[++i];
            if (mode == "window")
                tracking.mode = kTrackWindow;
            else if (mode == "follow")
                follow_options(tracking);
            else if (mode != "running") {
                usage();
                return 2;
            }
        } else if (!running_option(arg, i, argc, argv, tracking)) {
            usage();
            return 2;
        }
    }
    if (tracking.mode == kTrackWindow)
        tracking = windowed_tracking();
    std::string problem;
    Channel channel;
    if (name == "doublet" || name == "ringing") {
        channel.name = name;
        channel.order = 2;
        channel.sigma_ns = name == "doublet" ? 0.55 : 0.6;
        if (name == "ringing") {
            channel.ring_amplitude = 0.5;
            channel.ring_ghz = 0.5;
            channel.ring_ns = 1.5;
        }
        channel.delays = {0.0};
        channel.amplitudes = {1.0};
    } else if (name.empty() || !load_channel(directory + "/" + name + ".txt", channel, problem)) {
        std::fprintf(stderr, "track_trace: %s\n", name.empty() ? "no channel" : problem.c_str());
        usage();
        return 2;
    }
    Response response(channel);

    // a trial of fer: the same seed, start, lead, gains and offsets, pre-aligned unless an error is given
    int trim_a_value = 0, trim_b_value = 0;
    if (trial_job >= 0)
        seed = seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(trial_point) * 0x100000000ull +
               static_cast<uint64_t>(trial_job);
    Random random(seed);
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, length);
    frames[0].gap_chips = 0;
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.ppm = ppm;
    int lead = 100;
    if (trial_job >= 0) {
        lead = random.below(kAcqBlock);
        start = kSamples * random.uniform();
    }
    Burst burst = stream_burst(frames, start, lead);
    if (trial_job >= 0) {
        settings.gain_a = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
        settings.gain_b = 1.0 + 0.03 * (2.0 * random.uniform() - 1.0);
        settings.offset_a = 3.0 * (2.0 * random.uniform() - 1.0);
        settings.offset_b = 3.0 * (2.0 * random.uniform() - 1.0);
        trim_a_value = static_cast<int>(std::floor(settings.offset_a + 0.5));
        trim_b_value = static_cast<int>(std::floor(settings.offset_b + 0.5));
    }
    AdcStreams streams;
    synthesize(response, {burst}, 10 * (static_cast<long>(burst.chips.size()) + 2 * kAcqBlock), settings, random,
               streams, false);

    RunOptions options;
    options.front.aligned_start = true;
    options.front.b_delay = 32 - error;
    options.tracking = tracking;
    options.tracking.genie_drift = -ppm * 1e-6 * kSamples;
    Trace trace;
    trace.drift = -ppm * 1e-6 * kSamples;
    trace.every = every;
    trace.show = show;
    trace.fraction = tracking.running_fraction;
    trace.events = events;
    if (events)
        std::printf("first chip near symbol %.1f\n", (start + kSamples * lead / (1.0 + ppm * 1e-6) + 32) / kSamples);
    FixedReceiver receiver(options.front, options.tracking);
    trace.fixed_back = &receiver.back;
    OffsetTrim trim_a, trim_b;
    trim_a.set_manual(trim_a_value);
    trim_b.set_manual(trim_b_value);
    int good = 0, delivered = 0;
    const long words = static_cast<long>(streams.code_a.size()) / 10;
    for (long w = 0; w < words; ++w) {
        int8_t sa[10], sb[10];
        int64_t a[10], b[10];
        trim_a.apply_word(&streams.code_a[10 * w], sa);
        trim_b.apply_word(&streams.code_b[10 * w], sb);
        for (int j = 0; j < 10; ++j) {
            a[j] = sa[j];
            b[j] = sb[j];
        }
        Frame frame;
        bool done = receiver.step(a, b, frame);
        if (trace.events)
            show_events(trace, receiver);
        observe_fixed(&trace, receiver.last_front, receiver.last_back);
        if (done) {
            ++delivered;
            good += frame.status == kFrameGood && frame.payload == frames[0].payload;
            std::printf("frame %s, %d bytes, end symbol %lld\n", frame_status_name(frame.status), frame.length,
                        static_cast<long long>(frame.end_symbol));
        }
    }
    double strongest = 0.0;
    for (int i = 0; i < trace.active; ++i)
        strongest = std::max(strongest, trace.final_weight[i]);
    int strong = 0, strong_off = 0;
    std::printf("largest distance from the drift line, weight at the end:");
    for (int i = 0; i < trace.active; ++i) {
        std::printf(" %.2f (%.0f)", trace.deviation[i], trace.final_weight[i]);
        if (trace.final_weight[i] * 4 >= strongest) {
            ++strong;
            strong_off += trace.deviation[i] > 1.5;
        }
    }
    std::printf("\nstrong fingers %d, of them more than 1.5 samples off the drift line %d\n", strong, strong_off);
    std::printf("moves with the drift %d, against %d, of fingers above a quarter of the largest weight %d and %d; "
                "%d of %d frames good\n",
                trace.moves_with, trace.moves_against, trace.strong_with, trace.strong_against, good, delivered);
    return good == 1 && delivered == 1 ? 0 : 1;
}
