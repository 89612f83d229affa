// train frames lost by the fixed-point model with the B delay that alignment picks, the true one and a forced one
#include "uwb_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <set>
#include <string>
#include <vector>

using namespace uwb;

namespace {

struct Outcome {
    int b_delay = 0;
    int lost = 0;
};

// one alignment frame, then the train, as rates_screen.sh writes its cases
Outcome run(const AdcStreams &streams, const std::vector<std::vector<uint8_t>> &train, bool align, int b_delay)
{
    RunOptions options;
    options.trim_a = 1;
    options.trim_b = 1;
    options.front.aligned_start = !align;
    options.front.b_delay = b_delay;
    Outcome outcome;
    std::set<std::vector<uint8_t>> good;
    for (const FrameInfo &info : run_fixed(streams, options))
        if (info.frame.status == kFrameGood)
            good.insert(info.frame.payload);
    for (const auto &payload : train)
        outcome.lost += good.count(payload) == 0;

    FixedFront front(options.front);
    outcome.b_delay = b_delay;
    if (align) {
        OffsetTrim trim_a, trim_b;
        trim_a.set_manual(1);
        trim_b.set_manual(1);
        int64_t a[10], b[10];
        int8_t sa[10], sb[10];
        for (size_t w = 0; (w + 1) * 10 <= streams.code_a.size(); ++w) {
            trim_a.apply_word(&streams.code_a[10 * w], sa);
            trim_b.apply_word(&streams.code_b[10 * w], sb);
            for (int j = 0; j < 10; ++j) {
                a[j] = sa[j];
                b[j] = sb[j];
            }
            auto o = front.step(a, b, false);
            if (o.aligned) {
                outcome.b_delay = o.b_delay;
                break;
            }
        }
    }
    return outcome;
}

} // namespace

int main(int argc, char **argv)
{
    if (argc < 8) {
        std::fprintf(stderr, "usage: rates_probe CHANNEL_FILE EBN0 PPM B_OFFSET SEED FRAMES B_DELAY...\n");
        return 2;
    }
    std::string problem;
    Channel channel;
    if (!load_channel(argv[1], channel, problem)) {
        std::fprintf(stderr, "FAIL rates_probe: %s\n", problem.c_str());
        return 1;
    }
    const double ebn0 = std::atof(argv[2]);
    const double ppm = std::atof(argv[3]);
    const int b_offset = std::atoi(argv[4]);
    const uint64_t seed = std::strtoull(argv[5], nullptr, 10);
    const int count = std::atoi(argv[6]);

    Random random(seed);
    std::vector<StreamFrame> frames;
    std::vector<std::vector<uint8_t>> train;
    for (int k = 0; k < count + 2; ++k) {
        StreamFrame frame;
        frame.payload = random_payload(random, k == 0 || k == count + 1 ? 8 : kMaxPayload);
        frame.gap_chips = k == 0 ? 21000 : 200;
        if (k > 0 && k <= count)
            train.push_back(frame.payload);
        frames.push_back(frame);
    }
    Burst burst = stream_burst(frames, 5.0, 200);
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.ppm = ppm;
    settings.offset_a = 1;
    settings.offset_b = 1;
    settings.b_offset = b_offset;
    AdcStreams streams;
    synthesize(Response(channel), {burst}, 10 * static_cast<long>(burst.chips.size()) + 2000, settings, random,
               streams, false);

    // full alignment as in the RTL, then each B delay given, searching from the first symbol
    Outcome aligned = run(streams, train, true, 32);
    std::printf("%s %.1f dB %+.0f ppm: alignment B delay %d (true %d), %d of %d lost\n", argv[1], ebn0, ppm,
                aligned.b_delay, 32 - b_offset, aligned.lost, count);
    for (int i = 7; i < argc; ++i) {
        const int b_delay = std::atoi(argv[i]);
        Outcome forced = run(streams, train, false, b_delay);
        std::printf("%s %.1f dB %+.0f ppm: forced B delay %d, %d of %d lost\n", argv[1], ebn0, ppm,
                    b_delay, forced.lost, count);
    }
    return 0;
}
