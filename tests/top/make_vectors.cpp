// pin vectors and expected frames for one top-level scenario, from the model's frame generator and ADC pair
#include "uwb_model.hpp"

#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace {

struct Case {
    std::string channel = "ch00.txt";
    double ebn0_db = 20.0;
    double gain = 1.0;
    double ppm = 0.0;
    int b_offset = 0;
    uint64_t seed = 1;
    int frames = 20;
    int min_length = 8;
    int max_length = 64;
    int gap_chips = 200;
    double lead_us = 2.0;
    double duration_us = 400.0;
    std::map<int, int> lengths;
    std::map<int, std::string> faults;
    std::map<int, int> gaps;
};

bool read_case(const std::string &path, Case &c, std::string &problem)
{
    std::ifstream in(path);
    if (!in) {
        problem = path + ": cannot open";
        return false;
    }
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        std::istringstream words(line);
        std::string key;
        if (!(words >> key) || key[0] == '#')
            continue;
        bool ok = true;
        if (key == "channel") ok = bool(words >> c.channel);
        else if (key == "ebn0") ok = bool(words >> c.ebn0_db);
        else if (key == "gain") ok = bool(words >> c.gain) && c.gain > 0.0;
        else if (key == "ppm") ok = bool(words >> c.ppm);
        else if (key == "b_offset") ok = bool(words >> c.b_offset);
        else if (key == "seed") ok = bool(words >> c.seed);
        else if (key == "frames") ok = bool(words >> c.frames);
        else if (key == "length") ok = bool(words >> c.min_length >> c.max_length);
        else if (key == "gap_chips") ok = bool(words >> c.gap_chips);
        else if (key == "lead_us") ok = bool(words >> c.lead_us);
        else if (key == "duration_us") ok = bool(words >> c.duration_us);
        else if (key == "frame") {
            // frame INDEX length N | fault KIND | gap_chips N
            int index;
            std::string what;
            ok = bool(words >> index >> what);
            if (ok && what == "length") ok = bool(words >> c.lengths[index]);
            else if (ok && what == "fault") ok = bool(words >> c.faults[index]);
            else if (ok && what == "gap_chips") ok = bool(words >> c.gaps[index]);
            else ok = false;
        } else if (key.compare(0, 3, "tb.") == 0)
            continue;
        else
            ok = false;
        if (!ok) {
            problem = path + ":" + std::to_string(number) + ": cannot parse '" + line + "'";
            return false;
        }
    }
    return true;
}

} // namespace

int main(int argc, char **argv)
{
    if (argc != 4) {
        fprintf(stderr, "usage: make_vectors CASE CHANNEL_DIR OUT_DIR\n");
        return 2;
    }
    std::string problem;
    Case c;
    if (!read_case(argv[1], c, problem)) {
        fprintf(stderr, "error: %s\n", problem.c_str());
        return 1;
    }
    uwb::Channel channel;
    if (!uwb::load_channel(std::string(argv[2]) + "/" + c.channel, channel, problem)) {
        fprintf(stderr, "error: %s\n", problem.c_str());
        return 1;
    }

    // frames with random payloads, some with a corrupted field
    uwb::Random random(c.seed);
    std::vector<uwb::StreamFrame> frames(size_t(c.frames));
    for (int i = 0; i < c.frames; i++) {
        uwb::StreamFrame &f = frames[size_t(i)];
        int length = c.lengths.count(i) ? c.lengths[i] : c.min_length + random.below(c.max_length - c.min_length + 1);
        f.payload.resize(size_t(length));
        for (auto &byte : f.payload)
            byte = uint8_t(random.below(256));
        f.gap_chips = c.gaps.count(i) ? c.gaps[i] : c.gap_chips;
        if (c.faults.count(i)) {
            const std::string &kind = c.faults[i];
            if (kind == "fcs") f.faults.fcs = true;
            else if (kind == "header_crc") f.faults.header_crc = true;
            else if (kind == "length_zero") f.faults.length_field = 0;
            else if (kind == "length_over") f.faults.length_field = 1501;
            else {
                fprintf(stderr, "error: unknown fault %s\n", kind.c_str());
                return 1;
            }
        }
    }

    const int lead_chips = int(std::lround(c.lead_us * 100.0));
    const double start = uwb::kSamples * random.uniform();
    uwb::Burst burst = uwb::stream_burst(frames, start, lead_chips);
    long a_samples = long(c.duration_us * 1000.0);
    uwb::AdcSettings settings;
    settings.ebn0_db = c.ebn0_db;
    settings.ppm = c.ppm;
    settings.b_offset = c.b_offset;
    settings.gain_a = c.gain;
    settings.gain_b = c.gain;
    uwb::AdcStreams streams;
    uwb::synthesize(uwb::Response(channel), {burst}, a_samples, settings, random, streams, false);

    std::string out = argv[3];
    const char *names[2] = {"adc_a.hex", "adc_b.hex"};
    const std::vector<uint8_t> *codes[2] = {&streams.code_a, &streams.code_b};
    for (int adc = 0; adc < 2; adc++) {
        FILE *file = fopen((out + "/" + names[adc]).c_str(), "w");
        if (!file) {
            fprintf(stderr, "error: cannot write %s/%s\n", out.c_str(), names[adc]);
            return 1;
        }
        fprintf(file, "# generated by tests/top/make_vectors.cpp from %s\n", argv[1]);
        for (uint8_t code : *codes[adc])
            fprintf(file, "%02x\n", code);
        fclose(file);
    }

    // one line per frame: index, good, length, first and last pulse in interleaved samples, payload
    FILE *file = fopen((out + "/frames.txt").c_str(), "w");
    if (!file) {
        fprintf(stderr, "error: cannot write %s/frames.txt\n", out.c_str());
        return 1;
    }
    fprintf(file, "# generated by tests/top/make_vectors.cpp from %s\n", argv[1]);
    const double rate = 1.0 / (1.0 + c.ppm * 1e-6);
    long chip = lead_chips;
    for (int i = 0; i < c.frames; i++) {
        const uwb::StreamFrame &f = frames[size_t(i)];
        long chips = long(uwb::frame_chip_count(int(f.payload.size())));
        double first = start + uwb::kSamples * double(chip) * rate;
        double last = start + uwb::kSamples * double(chip + chips - 1) * rate;
        bool good = !f.faults.fcs && !f.faults.header_crc && f.faults.length_field < 0;
        fprintf(file, "%d %d %zu %.1f %.1f ", i, good ? 1 : 0, f.payload.size(), first, last);
        for (uint8_t byte : f.payload)
            fprintf(file, "%02x", byte);
        fprintf(file, "\n");
        chip += chips + f.gap_chips;
    }
    fclose(file);
    printf("%d frames, %ld samples per ADC, last frame ends at %.1f us\n", c.frames, a_samples,
           (start + uwb::kSamples * double(chip) * rate) * 0.5e-3);
    return 0;
}
