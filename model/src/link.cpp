#include "uwb_model.hpp"

#include <cmath>

namespace uwb {

template <class Math, class Feed>
static std::vector<FrameInfo> run(long words, const RunOptions &options, const RunHooks<Math> &hooks,
                                  int64_t *detections, Feed feed)
{
    Receiver<Math> receiver(options.front, options.tracking);
    std::vector<FrameInfo> frames;
    std::array<typename Math::Value, 10> a{}, b{};
    for (long w = 0; w < words; ++w) {
        feed(w, a.data(), b.data());
        Frame frame;
        bool done = receiver.step(a.data(), b.data(), frame);
        if (hooks.observer)
            hooks.observer(hooks.context, receiver.last_front, receiver.last_back);
        if (done) {
            FrameInfo info;
            info.frame = frame;
            info.estimate = receiver.back.estimate();
            info.min_tap = receiver.back.min_tap();
            info.max_tap = receiver.back.max_tap();
            info.tap_moves = receiver.back.tap_moves();
            info.finger_moves = receiver.back.finger_moves();
            frames.push_back(info);
        }
    }
    if (detections)
        *detections = receiver.front.detections();
    return frames;
}

std::vector<FrameInfo> run_fixed(const AdcStreams &streams, const RunOptions &options, const RunHooks<FixedMath> &hooks,
                                 int64_t *detections)
{
    OffsetTrim trim_a, trim_b;
    if (!options.auto_trim) {
        trim_a.set_manual(options.trim_a);
        trim_b.set_manual(options.trim_b);
    }
    const long words = (static_cast<long>(streams.code_a.size()) - options.start) / 10;
    return run<FixedMath>(words, options, hooks, detections, [&](long w, int64_t *a, int64_t *b) {
        int8_t sa[10], sb[10];
        trim_a.apply_word(&streams.code_a[options.start + 10 * w], sa);
        trim_b.apply_word(&streams.code_b[options.start + 10 * w], sb);
        for (int j = 0; j < 10; ++j) {
            a[j] = sa[j];
            b[j] = sb[j];
        }
    });
}

std::vector<FrameInfo> run_float(const AdcStreams &streams, const RunOptions &options, const RunHooks<FloatMath> &hooks,
                                 int64_t *detections)
{
    const long words = (static_cast<long>(streams.analog_a.size()) - options.start) / 10;
    return run<FloatMath>(words, options, hooks, detections, [&](long w, double *a, double *b) {
        for (int j = 0; j < 10; ++j) {
            a[j] = streams.analog_a[options.start + 10 * w + j];
            b[j] = streams.analog_b[options.start + 10 * w + j];
        }
    });
}

}  // namespace uwb

namespace uwb {

static bool judge(const std::vector<FrameInfo> &frames, const std::vector<uint8_t> &payload, FrameInfo &info)
{
    bool good = false;
    for (const auto &f : frames)
        if (f.frame.status == kFrameGood && f.frame.payload == payload) {
            good = true;
            info = f;
        }
    if (!good && !frames.empty())
        info = frames.front();
    return good && frames.size() == 1;
}

// The first preamble after a start is used for alignment only, so it comes from an earlier frame with its
// own noise, fractional start and arrival, on the same channel and ADC pair. The offset trim is automatic
// and still zero then, as after every start.
static int align_on_preamble(const TrialSpec &spec, const AdcSettings &data_settings, int &true_offset)
{
    Random random(spec.seed ^ 0xB0FF5E7A11C0DE5Bull);
    true_offset = random.below(63) - 31;
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, 8);
    frames[0].gap_chips = 0;
    const int lead = random.below(kAlignFirst + kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * random.uniform(), lead);

    AdcSettings settings = data_settings;
    settings.b_offset = true_offset;
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    AdcStreams streams;
    synthesize(*spec.response, {burst}, 10 * symbols, settings, random, streams, false);

    FrontConfig config = spec.front;
    config.aligned_start = false;
    config.factor = spec.factor;
    FixedFront front(config);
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
    return front.alignment_done() ? front.alignment_lag_found() : TrialResult::kNoAlignment;
}

TrialResult run_trial(const TrialSpec &spec)
{
    Random random(spec.seed);
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, spec.length);
    frames[0].gap_chips = 0;
    const int lead = random.below(kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * random.uniform(), lead);

    AdcSettings settings;
    settings.ebn0_db = spec.ebn0_db;
    settings.ppm = spec.ppm;
    settings.gain_a = 1.0 + spec.gain_spread * (2.0 * random.uniform() - 1.0);
    settings.gain_b = 1.0 + spec.gain_spread * (2.0 * random.uniform() - 1.0);
    settings.offset_a = spec.offset_spread * (2.0 * random.uniform() - 1.0);
    settings.offset_b = spec.offset_spread * (2.0 * random.uniform() - 1.0);

    // room after the frame for the last decisions and a search block
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    AdcStreams streams;
    synthesize(*spec.response, {burst}, 10 * symbols, settings, random, streams, spec.floating);

    RunOptions options;
    options.front = spec.front;
    options.front.aligned_start = true;
    options.front.b_delay = 32;
    options.front.factor = spec.factor;
    options.tracking = spec.tracking;
    options.trim_a = static_cast<int>(std::floor(settings.offset_a + 0.5));
    options.trim_b = static_cast<int>(std::floor(settings.offset_b + 0.5));

    TrialResult result;
    if (spec.fixed) {
        auto got = run_fixed(streams, options);
        result.fixed_frames = static_cast<int>(got.size());
        result.fixed_good = judge(got, frames[0].payload, result.fixed_info);
    }
    if (spec.floating) {
        auto got = run_float(streams, options);
        result.float_frames = static_cast<int>(got.size());
        result.float_good = judge(got, frames[0].payload, result.float_info);
    }
    if (!spec.self_align)
        return result;

    result.found_offset = align_on_preamble(spec, settings, result.true_offset);
    result.fixed_self_good = result.fixed_good;
    result.float_self_good = result.float_good;
    result.fixed_self_info = result.fixed_info;
    result.float_self_info = result.float_info;
    result.fixed_self_frames = result.fixed_frames;
    result.float_self_frames = result.float_frames;

    // with no preamble detected, the receiver would align on this frame and lose it
    if (result.found_offset == TrialResult::kNoAlignment) {
        result.fixed_self_good = result.float_self_good = false;
        result.fixed_self_frames = result.float_self_frames = 0;
        return result;
    }

    // The frame was synthesised with B in step with A, so an alignment error e is the B delay 32 - e on
    // the same samples. That is the bus of the true offset with D_B = 32 - found, noise included. An
    // error beyond the delay range needs the frame again with the true offset and its own noise.
    const int error = result.found_offset - result.true_offset;
    if (error == 0)
        return result;
    if (32 - error >= 1 && 32 - error <= 63) {
        options.front.b_delay = 32 - error;
    } else {
        settings.b_offset = result.true_offset;
        Random again(spec.seed ^ 0x3C6EF372FE94F82Bull);
        synthesize(*spec.response, {burst}, 10 * symbols, settings, again, streams, spec.floating);
        options.front.b_delay = 32 - result.found_offset;
        result.resynthesized = true;
    }
    if (spec.fixed) {
        auto got = run_fixed(streams, options);
        result.fixed_self_frames = static_cast<int>(got.size());
        result.fixed_self_good = judge(got, frames[0].payload, result.fixed_self_info);
    }
    if (spec.floating) {
        auto got = run_float(streams, options);
        result.float_self_frames = static_cast<int>(got.size());
        result.float_self_good = judge(got, frames[0].payload, result.float_self_info);
    }
    return result;
}

}  // namespace uwb

#include <atomic>
#include <thread>

namespace uwb {

void parallel_for(int jobs, int threads, const std::function<void(int)> &work)
{
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&] {
            for (int job = next++; job < jobs; job = next++)
                work(job);
        });
    for (auto &thread : pool)
        thread.join();
}

int default_threads()
{
    unsigned count = std::thread::hardware_concurrency();
    return count ? static_cast<int>(count) : 1;
}

}  // namespace uwb
