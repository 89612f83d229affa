// train frames lost by the fixed-point model with the B delay that alignment picks and with forced B delays
#include "uwb_model.hpp"

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <vector>

using namespace uwb;

namespace {

struct Outcome {
    int b_delay = 0;
    std::vector<int> lost;
};

Outcome run(const AdcStreams &streams, const std::vector<std::vector<uint8_t>> &train, int trim, bool align,
            int b_delay)
{
    RunOptions options;
    options.trim_a = trim;
    options.trim_b = trim;
    options.front.aligned_start = !align;
    options.front.b_delay = b_delay;
    Outcome outcome;
    std::set<std::vector<uint8_t>> good;
    for (const FrameInfo &info : run_fixed(streams, options))
        if (info.frame.status == kFrameGood)
            good.insert(info.frame.payload);
    for (size_t k = 0; k < train.size(); ++k)
        if (!good.count(train[k]))
            outcome.lost.push_back(static_cast<int>(k));

    outcome.b_delay = b_delay;
    if (align) {
        FixedFront front(options.front);
        OffsetTrim trim_a, trim_b;
        trim_a.set_manual(trim);
        trim_b.set_manual(trim);
        int64_t a[10], b[10];
        int8_t sa[10], sb[10];
        for (size_t w = 0; (w + 1) * 10 <= streams.code_a.size() && (w + 1) * 10 <= streams.code_b.size(); ++w) {
            trim_a.apply_word(&streams.code_a[10 * w], sa);
            trim_b.apply_word(&streams.code_b[10 * w], sb);
            for (int j = 0; j < 10; ++j) {
                a[j] = sa[j];
                b[j] = sb[j];
            }
            const FrontOutput<FixedMath> out = front.step(a, b, false);
            if (out.aligned) {
                outcome.b_delay = out.b_delay;
                break;
            }
        }
    }
    return outcome;
}

std::string listed(const std::vector<int> &lost, const std::vector<int> &indices)
{
    std::string text = std::to_string(lost.size()) + " of " + std::to_string(indices.size()) + " lost";
    for (size_t k = 0; k < lost.size() && k < 12; ++k)
        text += (k ? " " : " (frames ") + std::to_string(indices[size_t(lost[k])]);
    if (lost.size() > 12)
        text += " ...";
    return text + (lost.empty() ? "" : ")");
}

bool read_codes(const std::string &path, std::vector<uint8_t> &codes)
{
    std::ifstream in(path);
    std::string line;
    while (std::getline(in, line))
        if (!line.empty() && line[0] != '#')
            codes.push_back(static_cast<uint8_t>(std::strtoul(line.c_str(), nullptr, 16)));
    return !codes.empty();
}

// interleave alignment alone on many starts of one channel, with random fractional pulse positions
int alignment_screen(int argc, char **argv)
{
    std::string problem;
    std::vector<Channel> channels = load_channel_set(argv[2], problem);
    if (channels.empty()) {
        std::fprintf(stderr, "FAIL rates_probe: %s\n", problem.c_str());
        return 1;
    }
    const double ebn0 = std::atof(argv[3]);
    const double ppm = std::atof(argv[4]);
    const int b_offset = std::atoi(argv[5]);
    const int starts = std::atoi(argv[6]);
    for (const Channel &channel : channels) {
        if (argc > 7) {
            bool named = false;
            for (int i = 7; i < argc; ++i)
                named |= channel.name == argv[i];
            if (!named)
                continue;
        }
        const Response response(channel);
        std::map<int, int> found;
        for (int k = 0; k < starts; ++k) {
            Random random(7000 + static_cast<uint64_t>(k));
            std::vector<StreamFrame> frames(1);
            frames[0].payload = random_payload(random, 8);
            Burst burst = stream_burst(frames, kSamples * random.uniform(), 100);
            AdcSettings settings;
            settings.ebn0_db = ebn0;
            settings.ppm = ppm;
            settings.b_offset = b_offset;
            AdcStreams streams;
            synthesize(response, {burst}, 10 * 1200, settings, random, streams, false);
            FixedFront front(FrontConfig{});
            int64_t a[10], b[10];
            for (long w = 0; w < 1200 && !front.alignment_done(); ++w) {
                for (int j = 0; j < 10; ++j) {
                    a[j] = to_signed(streams.code_a[10 * w + j]);
                    b[j] = to_signed(streams.code_b[10 * w + j]);
                }
                front.step(a, b, false);
            }
            ++found[front.alignment_done() ? 32 - front.alignment_lag_found() : -1];
        }
        std::printf("%s %.1f dB %+.0f ppm: true B delay %d found %d of %d, B delays", channel.name.c_str(), ebn0, ppm,
                    32 - b_offset, found[32 - b_offset], starts);
        for (const auto &entry : found)
            std::printf(" %d:%d", entry.first, entry.second);
        std::printf("\n");
    }
    return 0;
}

} // namespace

int main(int argc, char **argv)
{
    if (argc >= 7 && std::strcmp(argv[1], "--align") == 0)
        return alignment_screen(argc, argv);

    AdcStreams streams;
    std::vector<std::vector<uint8_t>> train;
    std::vector<int> indices;
    std::string name;
    int trim = 1;
    int true_delay = -1;
    int first_delay = 0;

    if (argc >= 5 && std::strcmp(argv[1], "--pins") == 0) {
        // pin vectors of a top-level scenario; the train is every good frame with its first pulse after FROM_US
        // and its last pulse before TO_US
        name = argv[2];
        const double from_ns = std::atof(argv[3]) * 1000.0, to_ns = std::atof(argv[4]) * 1000.0;
        if (!read_codes(name + "/adc_a.hex", streams.code_a) || !read_codes(name + "/adc_b.hex", streams.code_b)) {
            std::fprintf(stderr, "FAIL rates_probe: no pin vectors in %s\n", name.c_str());
            return 1;
        }
        std::ifstream in(name + "/frames.txt");
        std::string line;
        while (std::getline(in, line)) {
            if (line.empty() || line[0] == '#')
                continue;
            std::istringstream fields(line);
            int index, good;
            size_t length;
            double first, last;
            std::string payload;
            if (!(fields >> index >> good >> length >> first >> last >> payload))
                continue;
            if (!good || first * 0.5 < from_ns || last * 0.5 > to_ns)
                continue;
            std::vector<uint8_t> bytes;
            for (size_t k = 0; k + 1 < payload.size(); k += 2)
                bytes.push_back(static_cast<uint8_t>(std::strtoul(payload.substr(k, 2).c_str(), nullptr, 16)));
            train.push_back(bytes);
            indices.push_back(index);
        }
        trim = 0;
        first_delay = 5;
    } else if (argc >= 8) {
        // one alignment frame, then the train, as rates_screen.sh writes its cases
        name = argv[1];
        Channel channel;
        std::string problem;
        if (!load_channel(name, channel, problem)) {
            std::fprintf(stderr, "FAIL rates_probe: %s\n", problem.c_str());
            return 1;
        }
        const int count = std::atoi(argv[6]);
        Random random(std::strtoull(argv[5], nullptr, 10));
        std::vector<StreamFrame> frames;
        for (int k = 0; k < count + 2; ++k) {
            StreamFrame frame;
            frame.payload = random_payload(random, k == 0 || k == count + 1 ? 8 : kMaxPayload);
            frame.gap_chips = k == 0 ? 21000 : 200;
            if (k > 0 && k <= count) {
                train.push_back(frame.payload);
                indices.push_back(k);
            }
            frames.push_back(frame);
        }
        Burst burst = stream_burst(frames, 5.0, 200);
        AdcSettings settings;
        settings.ebn0_db = std::atof(argv[2]);
        settings.ppm = std::atof(argv[3]);
        settings.offset_a = 1;
        settings.offset_b = 1;
        settings.b_offset = std::atoi(argv[4]);
        true_delay = 32 - settings.b_offset;
        synthesize(Response(channel), {burst}, 10 * static_cast<long>(burst.chips.size()) + 2000, settings, random,
                   streams, false);
        first_delay = 7;
    } else {
        std::fprintf(stderr, "usage: rates_probe CHANNEL_FILE EBN0 PPM B_OFFSET SEED FRAMES B_DELAY...\n"
                             "       rates_probe --pins SCENARIO_DIR FROM_US TO_US B_DELAY...\n"
                             "       rates_probe --align CHANNEL_DIR EBN0 PPM B_OFFSET STARTS [CHANNEL...]\n");
        return 2;
    }
    if (train.empty()) {
        std::fprintf(stderr, "FAIL rates_probe: no train frames\n");
        return 1;
    }

    // full alignment as in the RTL, then each B delay given, searching from the first symbol
    Outcome aligned = run(streams, train, trim, true, 32);
    std::printf("%s: alignment B delay %d", name.c_str(), aligned.b_delay);
    if (true_delay >= 0)
        std::printf(" (true %d)", true_delay);
    std::printf(", %s\n", listed(aligned.lost, indices).c_str());
    for (int i = first_delay; i < argc; ++i) {
        const int b_delay = std::atoi(argv[i]);
        std::printf("%s: forced B delay %d, %s\n", name.c_str(), b_delay,
                    listed(run(streams, train, trim, false, b_delay).lost, indices).c_str());
    }
    return 0;
}
