#include "uwb_model.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <set>
#include <string>
#include <vector>

using namespace uwb;

using Table = Correlator<FixedMath>::Table;

// one table entry on the interleaved line of candidate d, line position 2t for A and 2t + 1 for B
static int64_t line_entry(const Table &table, int position, int d)
{
    constexpr int kProfile = 10 * kCodeLength;
    const int t = position / 2;
    if (position % 2 == 0)
        return table[t / 10][2 * (t % 10)];
    const int u = ((t + d) % kProfile + kProfile) % kProfile;
    return table[u / 10][2 * (u % 10) + 1];
}

// energy that the path selection of the channel estimate finds in the 20 samples from 4 before the peak
static int64_t path_energy(const Table &table, int q, int p, int d)
{
    constexpr int kLine = 20 * kCodeLength;
    int peak = kSamples * q + p;
    if (p % 2)
        peak = ((peak - 2 * d) % kLine + kLine) % kLine;

    std::array<int64_t, kSamples> square{};
    for (int k = 0; k < kSamples; ++k) {
        int64_t v = line_entry(table, (peak + kLine - 4 + k) % kLine, d);
        square[k] = v * v;
    }
    std::array<int64_t, kWindows> energy{};
    for (int c = 0; c < kWindows; ++c)
        energy[c] = square[c] + square[c + 1] + square[c + 2] + square[c + 3];

    std::array<bool, kWindows> eligible;
    eligible.fill(true);
    int64_t total = 0;
    for (int round = 0; round < kFingers; ++round) {
        int best = -1;
        for (int c = 0; c < kWindows; ++c)
            if (eligible[c] && (best < 0 || energy[c] > energy[best]))
                best = c;
        if (best < 0 || energy[best] == 0)
            break;
        total += energy[best];
        for (int c = best - 1; c <= best + 1; ++c)
            if (c >= 0 && c < kWindows)
                eligible[c] = false;
    }
    return total;
}

static int best_energy(const Table &table, int q, int p, int first, int last)
{
    int chosen = first;
    int64_t best = -1;
    for (int d = std::max(first, -31); d <= std::min(last, 31); ++d) {
        int64_t e = path_energy(table, q, p, d);
        if (e > best) {
            best = e;
            chosen = d;
        }
    }
    return chosen;
}

// pair rule over S weighted with its neighbours, w = 1, 1/2, 1/8
static int filtered_pair(const AlignScores &s)
{
    auto at = [&](int lag) { return lag >= -32 && lag <= 31 ? static_cast<double>(s[lag + 32]) : 0.0; };
    int chosen = -31;
    double best = -1e300;
    for (int d = -31; d <= 31; ++d) {
        double score = at(d - 1) + at(d) + 0.5 * (at(d - 2) + at(d + 1)) + 0.125 * (at(d - 3) + at(d + 2));
        if (score > best) {
            best = score;
            chosen = d;
        }
    }
    return chosen;
}

enum Rule { kPairFirst, kPairSecond, kEnergyPair, kEnergyAll, kFiltered, kRules };
static const char *const kRuleNames[kRules] = {
    "pair rule, first detection", "pair rule, second detection", "path energy over L* and L* + 1",
    "path energy over every offset", "pair rule with neighbours 1/2, 1/8"};

// an 8-byte frame after a random arrival, as the alignment frame of the FER tool
static std::array<int, kRules> align_once(const Response &response, int offset, double ebn0, uint64_t seed)
{
    Random random(seed);
    std::vector<StreamFrame> frames(1);
    frames[0].payload = random_payload(random, 8);
    const int lead = random.below(kAlignFirst + kAcqBlock);
    Burst burst = stream_burst(frames, kSamples * random.uniform(), lead);
    AdcSettings settings;
    settings.ebn0_db = ebn0;
    settings.b_offset = offset;
    const long symbols = static_cast<long>(burst.chips.size()) + 2 * kAcqBlock;
    AdcStreams streams;
    synthesize(response, {burst}, 10 * symbols, settings, random, streams, false);

    std::array<int, kRules> found;
    found.fill(99);
    for (int detection = 1; detection <= 2; ++detection) {
        FrontConfig config;
        config.align_detection = detection;
        FixedFront front(config);
        int64_t a[10], b[10];
        for (long w = 0; w < symbols && !front.alignment_done(); ++w) {
            for (int j = 0; j < 10; ++j) {
                a[j] = to_signed(streams.code_a[10 * w + j]);
                b[j] = to_signed(streams.code_b[10 * w + j]);
            }
            front.step(a, b, false);
        }
        if (!front.alignment_done())
            continue;
        if (detection == 1) {
            found[kPairFirst] = front.alignment_lag_found();
            continue;
        }
        const Table &table = front.correlator().table();
        const int q = front.last_block().q, p = front.last_block().p;
        const int pair = front.alignment_lag_found();
        found[kPairSecond] = pair;
        found[kEnergyPair] = best_energy(table, q, p, pair - 1, pair);
        found[kEnergyAll] = best_energy(table, q, p, -31, 31);
        found[kFiltered] = filtered_pair(alignment_scores(table));
    }
    return found;
}

int main(int argc, char **argv)
{
    std::string directory = "../tests/cases/channels";
    double ebn0 = 30.0;
    uint64_t seed = 1;
    int threads = default_threads();
    bool per_channel = false;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg == "--channels" && i + 1 < argc)
            directory = argv[++i];
        else if (arg == "--ebn0" && i + 1 < argc)
            ebn0 = std::atof(argv[++i]);
        else if (arg == "--seed" && i + 1 < argc)
            seed = std::strtoull(argv[++i], nullptr, 0);
        else if (arg == "--threads" && i + 1 < argc)
            threads = std::atoi(argv[++i]);
        else if (arg == "--channel-list")
            per_channel = true;
        else {
            std::fprintf(stderr, "usage: align_rules [--channels DIR] [--ebn0 X] [--seed S] [--threads N] "
                                 "[--channel-list]\n");
            return 2;
        }
    }

    std::string problem;
    auto channels = load_channel_set(directory, problem);
    if (channels.empty()) {
        std::fprintf(stderr, "align_rules: %s\n", problem.c_str());
        return 1;
    }
    std::vector<Response> responses;
    for (const auto &channel : channels)
        responses.emplace_back(channel);

    const int jobs = static_cast<int>(channels.size()) * 63;
    std::vector<std::array<int, kRules>> found(jobs);
    parallel_for(jobs, threads, [&](int job) {
        found[job] = align_once(responses[job / 63], job % 63 - 31, ebn0, seed * 0x9E3779B97F4A7C15ull + job);
    });

    const std::set<std::string> spectral = {"ch08", "ch12", "ch17", "ch30", "ch33", "ch36", "ch48"};
    std::printf("align_rules: %zu channels, every offset from -31 to 31, %.2f dB, random arrival and fraction, "
                "seed %llu\n",
                channels.size(), ebn0, static_cast<unsigned long long>(seed));
    std::printf("%-40s %8s %8s %8s %8s\n", "rule", "wrong", "seven", "other", "one off");
    std::map<std::string, std::array<int, kRules>> by_channel;
    for (int rule = 0; rule < kRules; ++rule) {
        int wrong = 0, seven = 0, one_off = 0;
        for (int job = 0; job < jobs; ++job) {
            const int offset = job % 63 - 31;
            if (found[job][rule] == offset)
                continue;
            const std::string &name = channels[job / 63].name;
            ++wrong;
            seven += spectral.count(name) ? 1 : 0;
            one_off += std::abs(found[job][rule] - offset) == 1;
            ++by_channel[name][rule];
        }
        std::printf("%-40s %8d %8d %8d %8d\n", kRuleNames[rule], wrong, seven, wrong - seven, one_off);
    }
    if (per_channel)
        for (const auto &entry : by_channel) {
            std::printf("%-8s", entry.first.c_str());
            for (int count : entry.second)
                std::printf(" %5d", count);
            std::printf("\n");
        }
    std::printf("%d alignments per rule\n", jobs);
    return 0;
}
