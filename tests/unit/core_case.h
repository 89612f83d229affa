#pragma once

#include "svdpi.h"
#include "uwb_model.hpp"

#include <array>
#include <cmath>
#include <string>
#include <vector>

namespace tb {

// ADC streams of one unit case, cut into 80-bit FIFO words from a start sample on
struct CoreCase {
    double ppm = 0;
    int b_offset = 0;
    double start = 0;
    int lead_chips = 100;
    double gain = 1.0;
    // from the first payload chip of frame invert_frame on, every path at invert_delay samples or later is inverted
    int invert_frame = -1;
    double invert_delay = 0;
    // from the first payload chip of frame gain_frame on, both ADC gains are gain_after
    int gain_frame = -1;
    double gain_after = 1.0;
    // start sample of the first chip, drawn from the seed when below zero
    double start_at = -1;
    long first_a_sample = 0;
    long word = 0;
    std::vector<uwb::StreamFrame> frames;
    std::vector<long> frame_chip;
    uwb::AdcStreams streams;
    uwb::OffsetTrim trim_a, trim_b;

    bool build(const std::string &channel_path, double ebn0_db, uint64_t seed, std::string &problem)
    {
        uwb::Channel channel;
        if (!uwb::load_channel(channel_path, channel, problem))
            return false;
        uwb::Random random(seed);
        start = uwb::kSamples * random.uniform();
        if (start_at >= 0)
            start = start_at;
        uwb::Burst burst = uwb::stream_burst(frames, start, lead_chips);
        long chip = lead_chips;
        for (const uwb::StreamFrame &frame : frames) {
            frame_chip.push_back(chip);
            chip += uwb::frame_chip_count(int(frame.payload.size())) + frame.gap_chips;
        }
        uwb::AdcSettings settings;
        settings.ebn0_db = ebn0_db;
        settings.ppm = ppm;
        settings.b_offset = b_offset;
        settings.gain_a = gain;
        settings.gain_b = gain;
        long a_samples = long(std::ceil((start + uwb::kSamples * double(chip + 3000)) / 2.0));
        uwb::Random noise = random;
        uwb::synthesize(uwb::Response(channel), {burst}, a_samples, settings, random, streams, false);

        // the inverted paths come from a second stream with the same noise, spliced in from the pulse's first sample.
        // Response normalises the inverted channel to the same pulse energy, so the other paths change a little too.
        if (invert_frame >= 0) {
            if (size_t(invert_frame) >= frames.size()) {
                problem = "no frame " + std::to_string(invert_frame) + " to invert paths in";
                return false;
            }
            uwb::Channel inverted = channel;
            for (size_t t = 0; t < inverted.delays.size(); t++)
                if (inverted.delays[t] >= invert_delay)
                    inverted.amplitudes[t] = -inverted.amplitudes[t];
            uwb::AdcStreams after;
            uwb::Random again = noise;
            uwb::synthesize(uwb::Response(inverted), {burst}, a_samples, settings, again, after, false);
            splice(after, payload_sample(invert_frame));
        }

        // the gain step is a third synthesis with the same noise, spliced in the same way
        if (gain_frame >= 0) {
            if (size_t(gain_frame) >= frames.size()) {
                problem = "no frame " + std::to_string(gain_frame) + " to change the gain in";
                return false;
            }
            uwb::AdcSettings louder = settings;
            louder.gain_a = gain_after;
            louder.gain_b = gain_after;
            uwb::AdcStreams after;
            uwb::Random again = noise;
            uwb::synthesize(uwb::Response(channel), {burst}, a_samples, louder, again, after, false);
            splice(after, payload_sample(gain_frame));
        }
        trim_a.set_manual(0);
        trim_b.set_manual(0);
        return true;
    }

    // first sample that the first payload pulse of a frame reaches
    double payload_sample(int frame) const
    {
        long chip = frame_chip[size_t(frame)] + (uwb::kPreambleRepeats + 1) * uwb::kCodeLength + uwb::kHeaderBits;
        return chip_sample(chip) - uwb::Response::kBefore;
    }

    void splice(const uwb::AdcStreams &after, double from)
    {
        for (size_t i = 0; i < streams.code_a.size(); i++) {
            if (2.0 * double(i) >= from)
                streams.code_a[i] = after.code_a[i];
            if (2.0 * (double(i) - b_offset) + 1.0 >= from)
                streams.code_b[i] = after.code_b[i];
        }
    }

    // interleaved sample of a chip, in 0.5 ns steps of the receive clock
    double chip_sample(long chip) const { return start + uwb::kSamples * double(chip) / (1.0 + ppm * 1e-6); }

    // symbol number at the aligner output that holds interleaved sample s, within a few symbols
    long symbol_of(double sample) const { return long((sample - 2.0 * double(first_a_sample)) / uwb::kSamples); }

    bool next_words(std::array<int64_t, 20> &samples)
    {
        size_t at = size_t(first_a_sample + 10 * word);
        if (at + 10 > streams.code_a.size() || at + 10 > streams.code_b.size())
            return false;
        int8_t a[10], b[10];
        trim_a.apply_word(&streams.code_a[at], a);
        trim_b.apply_word(&streams.code_b[at], b);
        for (int j = 0; j < 10; j++) {
            samples[size_t(j)] = a[j];
            samples[size_t(10 + j)] = b[j];
        }
        word++;
        return true;
    }
};

inline void put_word(svBitVecVal *out, const int64_t *samples)
{
    for (int i = 0; i < 3; i++)
        out[i] = 0;
    for (int j = 0; j < 10; j++)
        out[j / 4] |= svBitVecVal(uint8_t(samples[j])) << (8 * (j % 4));
}

inline int bus_field(const svBitVecVal *vector, int lsb, int width, bool is_signed)
{
    uint64_t bits = 0;
    for (int i = 0; i < width; i++) {
        int at = lsb + i;
        bits |= uint64_t((vector[at / 32] >> (at % 32)) & 1) << i;
    }
    if (is_signed && (bits >> (width - 1)) & 1)
        return int(int64_t(bits) - (int64_t(1) << width));
    return int(bits);
}

} // namespace tb
