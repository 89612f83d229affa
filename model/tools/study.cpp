#include "uwb_model.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

using namespace uwb;

// tracking threshold sweep over the channel set
static int theta_sweep(const std::vector<Channel> &channels, int argc, char **argv)
{
    double ebn0 = 12.0;
    int per_channel = 2, length = kMaxPayload, threads = default_threads();
    bool list = false;
    std::vector<int64_t> thresholds = {0x040000, 0x100000, 0x200000, 0x400000, 0x800000};
    std::vector<double> ppms = {-20.0, 0.0, 20.0};
    for (int i = 0; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--ebn0" && i + 1 < argc)
            ebn0 = std::atof(argv[++i]);
        else if (arg == "--frames" && i + 1 < argc)
            per_channel = std::atoi(argv[++i]);
        else if (arg == "--bytes" && i + 1 < argc)
            length = std::atoi(argv[++i]);
        else if (arg == "--ppm" && i + 1 < argc) {
            double limit = std::atof(argv[++i]);
            ppms = {-limit, 0.0, limit};
        } else if (arg == "--list")
            list = true;
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else if (arg == "--theta" && i + 1 < argc) {
            thresholds.clear();
            for (char *token = std::strtok(argv[++i], ","); token; token = std::strtok(nullptr, ","))
                thresholds.push_back(std::strtoll(token, nullptr, 0));
        } else {
            std::fprintf(stderr, "theta: unknown option %s\n", arg.c_str());
            return 2;
        }
    }

    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    std::printf("theta sweep: Eb/N0 %.1f dB, %d bytes, %d frames per channel and ppm, %zu channels\n", ebn0, length,
                per_channel, channels.size());
    std::printf("%10s %6s %8s %8s %10s %10s\n", "theta", "ppm", "frames", "errors", "moves", "dithers");
    for (int64_t threshold : thresholds) {
        for (double ppm : ppms) {
            const int jobs = static_cast<int>(channels.size()) * per_channel;
            std::atomic<int> errors{0};
            std::atomic<long> moves{0};
            std::atomic<long> dithers{0};
            parallel_for(jobs, threads, [&](int job) {
                TrialSpec spec;
                spec.response = &responses[job % channels.size()];
                spec.ebn0_db = ebn0;
                spec.ppm = ppm;
                spec.length = length;
                spec.tracking.threshold = threshold;
                spec.floating = false;
                spec.seed = 0x7E7A0000ull + job;
                TrialResult result = run_trial(spec);
                if (!result.fixed_good) {
                    ++errors;
                    if (list)
                        std::printf("  miss %s ppm %.1f status %s moves %lld taps %d..%d\n",
                                    channels[job % channels.size()].name.c_str(), ppm,
                                    result.fixed_frames ? frame_status_name(result.fixed_info.frame.status) : "none",
                                    static_cast<long long>(result.fixed_info.tap_moves), result.fixed_info.min_tap,
                                    result.fixed_info.max_tap);
                }
                moves += result.fixed_info.tap_moves;
                // moves beyond the drift of the frame count as dithering
                long expected = static_cast<long>(std::abs(ppm) * 1e-6 * kSamples *
                                                  frame_chip_count(length) + 1.0);
                for (int f = 0; f < kFingers; ++f)
                    dithers += std::max(0L, static_cast<long>(result.fixed_info.finger_moves[f]) - expected);
            });
            std::printf("0x%08llx %6.1f %8d %8d %10ld %10ld\n", static_cast<unsigned long long>(threshold), ppm, jobs,
                        errors.load(), moves.load(), dithers.load());
            std::fflush(stdout);
        }
    }
    return 0;
}

// detection factor: false detections on noise and random payload, misses on preambles
static int detect_sweep(const std::vector<Channel> &channels, int argc, char **argv)
{
    int blocks = 20000, threads = default_threads();
    double noise_ebn0 = 10.0, preamble_ebn0 = 6.0;
    std::vector<int> factors = {20, 24, 28, 32, 36};
    for (int i = 0; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--blocks" && i + 1 < argc)
            blocks = std::atoi(argv[++i]);
        else if (arg == "--ebn0" && i + 1 < argc)
            preamble_ebn0 = std::atof(argv[++i]);
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else {
            std::fprintf(stderr, "detect: unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    // the block ratio 124 max / sum at its chosen phase is recorded once, then judged for each factor
    const int jobs = 100;
    const int per_job = blocks / jobs;
    std::vector<std::vector<double>> ratios(3 * jobs);
    parallel_for(3 * jobs, threads, [&](int job) {
        int mode = job / jobs;
        Random random(0xDE7EC7ull + job);
        const Response &response = responses[job % responses.size()];
        Burst burst;
        burst.start = 20.0 * random.uniform();
        long symbols = static_cast<long>(per_job) * kAcqBlock + kCodeLength;
        if (mode == 1) {
            burst.chips.resize(symbols);
            for (auto &chip : burst.chips)
                chip = random.below(2) ? 1 : -1;
        } else if (mode == 2) {
            for (int r = 0; r < per_job * 4 + 1; ++r)
                for (int k = 0; k < kCodeLength; ++k)
                    burst.chips.push_back(static_cast<int8_t>(pilot_chip(k)));
        }
        AdcSettings settings;
        settings.ebn0_db = mode == 2 ? preamble_ebn0 : noise_ebn0;
        AdcStreams streams;
        synthesize(response, {burst}, 10 * symbols, settings, random, streams, false);

        Correlator<FixedMath> correlator;
        correlator.start(kCodeLength);
        AcqResult result;
        for (long n = 0; n < symbols; ++n) {
            SymbolOf<FixedMath> symbol;
            for (int j = 0; j < 10; ++j) {
                symbol[2 * j] = to_signed(streams.code_a[10 * n + j]);
                symbol[2 * j + 1] = to_signed(streams.code_b[10 * n + j]);
            }
            // factor 255 never detects, so every block is scored
            if (correlator.push(n, symbol, 255, result))
                ratios[job].push_back(result.sum > 0 ? 4.0 * kAcqInput / 4.0 * result.peak / result.sum : 0.0);
        }
    });

    std::printf("detection factor: %d blocks each of noise and random payload at %.1f dB, of preamble at %.1f dB\n",
                blocks, noise_ebn0, preamble_ebn0);
    std::printf("%8s %8s %14s %14s %14s\n", "F", "ratio", "noise", "payload", "preamble miss");
    for (int factor : factors) {
        int counts[3] = {0, 0, 0}, totals[3] = {0, 0, 0};
        for (int job = 0; job < 3 * jobs; ++job)
            for (double ratio : ratios[job]) {
                ++totals[job / jobs];
                // 124 max >= F sum, written as ratio against F
                counts[job / jobs] += ratio >= factor;
            }
        std::printf("%8d %8.2f %7d/%-6d %7d/%-6d %7d/%-6d\n", factor, factor / 4.0, counts[0], totals[0], counts[1],
                    totals[1], totals[2] - counts[2], totals[2]);
    }
    double lowest = 1e9;
    for (int job = 2 * jobs; job < 3 * jobs; ++job)
        for (double ratio : ratios[job])
            lowest = std::min(lowest, ratio / 4.0);
    std::printf("lowest preamble ratio (peak over mean) %.2f\n", lowest);
    return 0;
}

int main(int argc, char **argv)
{
    if (argc < 3) {
        std::fprintf(stderr, "usage: study CHANNEL_DIRECTORY theta|detect [options]\n");
        return 2;
    }
    std::string problem;
    auto channels = load_channel_set(argv[1], problem);
    if (channels.empty()) {
        std::fprintf(stderr, "study: %s\n", problem.c_str());
        return 1;
    }
    std::string command = argv[2];
    if (command == "theta")
        return theta_sweep(channels, argc - 3, argv + 3);
    if (command == "detect")
        return detect_sweep(channels, argc - 3, argv + 3);
    std::fprintf(stderr, "study: unknown command %s\n", command.c_str());
    return 2;
}
