#include "uwb_model.hpp"

#include <array>
#include <cstdint>
#include <string>

namespace {

using Table = uwb::Correlator<uwb::FixedMath>::Table;
constexpr int kLength = 10 * uwb::kCodeLength;
using Profile = std::array<int64_t, kLength>;

// the largest magnitude that four code periods of 31 8-bit samples can reach
constexpr int kFullScale = 4 * 31 * 128;

Table table{};

Profile pulse(int at, const std::array<int64_t, 4> &values, int64_t pedestal = 0)
{
    Profile profile;
    profile.fill(pedestal);
    for (int k = 0; k < 4; ++k)
        profile[size_t((at + k) % kLength)] += values[size_t(k)];
    return profile;
}

Table table_of(const Profile &a, const Profile &b)
{
    Table t{};
    for (int i = 0; i < kLength; ++i) {
        t[size_t(i / 10)][size_t(2 * (i % 10))] = a[size_t(i)];
        t[size_t(i / 10)][size_t(2 * (i % 10) + 1)] = b[size_t(i)];
    }
    return t;
}

int64_t between(uwb::Random &random, int64_t low, int64_t high)
{
    return low + int64_t(random.below(int(high - low + 1)));
}

// noise at full scale, or a pulse of random shape in A and again in B up to 40 entries away, over low noise
Table random_table(int seed)
{
    uwb::Random random(uint64_t(seed) * 0x9E3779B97F4A7C15ull + 17);
    Profile a{}, b{};
    if (seed % 2 == 0) {
        for (int t = 0; t < kLength; ++t) {
            a[size_t(t)] = between(random, -kFullScale, kFullScale);
            b[size_t(t)] = between(random, -kFullScale, kFullScale);
        }
        return table_of(a, b);
    }
    for (int t = 0; t < kLength; ++t) {
        a[size_t(t)] = between(random, -300, 300);
        b[size_t(t)] = between(random, -300, 300);
    }
    const int at = random.below(kLength);
    const int offset = int(between(random, -40, 40));
    const int width = int(between(random, 3, 12));
    for (int k = 0; k < width; ++k) {
        const int64_t value = between(random, -kFullScale + 300, kFullScale - 300);
        a[size_t((at + k) % kLength)] += value;
        b[size_t((at + k + offset + kLength) % kLength)] += value / 2 + between(random, -2000, 2000);
    }
    return table_of(a, b);
}

} // namespace

// hand-made profiles of the model's own edge window checks, and random tables
extern "C" int tb_align_load(const char *name, int seed)
{
    const std::array<int64_t, 4> shape = {10, 40, 80, 40};
    const std::string which = name;
    if (which == "edge")
        table = table_of(pulse(100, shape), pulse(105, shape));
    else if (which == "wrap")
        table = table_of(pulse(300, shape), pulse(2, shape));
    else if (which == "signs")
        table = table_of(pulse(100, {-10, 40, -80, 40}), pulse(105, shape));
    else if (which == "pedestal")
        table = table_of(pulse(100, shape, 20), pulse(105, shape));
    else if (which == "clamp_high")
        table = table_of(pulse(100, shape), pulse(140, shape));
    else if (which == "clamp_low")
        table = table_of(pulse(140, shape), pulse(100, shape));
    else if (which == "zero")
        table = Table{};
    else if (which == "random")
        table = random_table(seed);
    else
        return 0;
    return 1;
}

extern "C" int tb_align_entry(int row, int column) { return int(table[size_t(row)][size_t(column)]); }
extern "C" int tb_align_lag() { return uwb::alignment_lag_edge(table); }
extern "C" int tb_align_distance() { return uwb::alignment_edge_distance(table); }
extern "C" int tb_align_release_lag() { return uwb::alignment_lag(table); }
