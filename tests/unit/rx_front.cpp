#include "core_case.h"

#include <cstdio>
#include <deque>
#include <string>

namespace {

tb::CoreCase stimulus;
tb::CoreCase lead;
uwb::FixedFront *front = nullptr;
std::deque<std::array<int64_t, 20>> words;
std::vector<std::string> failures;
long symbols = 0;
long compared = 0;
int mismatches = 0;
bool model_aligned_seen = false;
long model_alignment_block = -1;
long rtl_first_aligned = -1;
long rtl_delay_change = -1;
int rtl_b_delay = -1;
int model_b_delay = -1;
long model_detections = 0;
bool planted = false;
long silent_words = 0;
bool plant_silent = false;
long silent_detections = 0;
long silent_aligned = 0;
long search_at = -1;

void fail(const std::string &text)
{
    if (++mismatches <= 8)
        failures.push_back(text);
}

} // namespace

// mode 0: frames from the start; mode 1: start inside an all-zero maximum payload; mode 2: all-zero
// words first, then frames from the start (plant 2 sends a copy of the frames in place of the zeros)
extern "C" int tb_front_open(const char *channel_path, double ebn0, double ppm, int b_offset, int seed, int mode,
                             int plant)
{
    stimulus.ppm = ppm;
    stimulus.b_offset = b_offset;
    planted = plant == 1;
    plant_silent = plant == 2;
    if (mode == 2)
        silent_words = 8000;
    uwb::Random payloads(uint64_t(seed) + 1000);
    auto add = [&](int length, bool zero, int gap) {
        uwb::StreamFrame frame;
        frame.payload = zero ? std::vector<uint8_t>(size_t(length), 0) : uwb::random_payload(payloads, length);
        frame.gap_chips = gap;
        stimulus.frames.push_back(frame);
    };
    if (mode == 1)
        add(1500, true, 200);
    add(16, false, 21000);
    add(32, false, 300);
    add(8, false, 300);
    std::string problem;
    if (!stimulus.build(channel_path, ebn0, uint64_t(seed), problem)) {
        fail(problem);
        return 0;
    }
    // the reader starts 6,000 chips into the zero payload, so thousands of identical chips pass first
    if (mode == 1) {
        long chip = stimulus.frame_chip[0] + 33 * uwb::kCodeLength + uwb::kHeaderBits + 6000;
        stimulus.first_a_sample = long(stimulus.chip_sample(chip) / 2.0);
    }
    lead = stimulus;
    uwb::FrontConfig config;
    front = new uwb::FixedFront(config);
    return 1;
}

// symbol number at the aligner output of the preamble start of frame k
extern "C" int tb_front_preamble_symbol(int k)
{
    return int(stimulus.symbol_of(stimulus.chip_sample(stimulus.frame_chip[size_t(k)])) + silent_words);
}

extern "C" int tb_front_words(svBitVecVal *a_word, svBitVecVal *b_word)
{
    static long served = 0;
    std::array<int64_t, 20> samples;
    if (served++ < silent_words) {
        samples.fill(0);
        if (plant_silent)
            lead.next_words(samples);
    } else if (!stimulus.next_words(samples)) {
        fail("ran past the end of the ADC streams");
        samples.fill(0);
    }
    words.push_back(samples);
    tb::put_word(a_word, &samples[0]);
    tb::put_word(b_word, &samples[10]);
    return 1;
}

extern "C" void tb_front_symbol(const svBitVecVal *symbol, int c31, int det_valid, int det_q, int det_p, int det_peak,
                                int aligned, int b_delay)
{
    char text[240];
    if (words.empty()) {
        fail("symbol on the bus before its FIFO words were read");
        return;
    }
    std::array<int64_t, 20> samples = words.front();
    words.pop_front();
    uwb::FrontOutput<uwb::FixedMath> model = front->step(&samples[0], &samples[10], symbols == search_at);
    if (planted && symbols == 25000)
        model.sym[3] ^= 1;

    bool same_samples = true;
    for (int s = 0; s < uwb::kSamples; s++)
        same_samples = same_samples && tb::bus_field(symbol, 8 * s, 8, true) == model.sym[size_t(s)];
    if (!same_samples || c31 != model.c31 || (aligned != 0) != model.aligned || b_delay != model.b_delay) {
        snprintf(text, sizeof text, "symbol %ld: c31 %d aligned %d B delay %d, model %d %d %d%s", symbols, c31,
                 aligned, b_delay, model.c31, model.aligned, model.b_delay, same_samples ? "" : ", samples differ");
        fail(text);
    }
    if ((det_valid != 0) != model.det_valid ||
        (model.det_valid && (det_q != model.det_q || det_p != model.det_p || det_peak != int(model.det_peak)))) {
        snprintf(text, sizeof text, "symbol %ld: detection %d q %d p %d peak %d, model %d q %d p %d peak %.0f", symbols,
                 det_valid, det_q, det_p, det_peak, model.det_valid, model.det_q, model.det_p, model.det_peak);
        fail(text);
    }
    // no detection and no alignment from the silent words and the correlator history they fill
    if (symbols < silent_words + 30) {
        if (det_valid)
            silent_detections++;
        if (aligned)
            silent_aligned++;
    }
    if (front->alignment_done() && model_alignment_block < 0)
        model_alignment_block = long(front->last_block().block_end);
    model_detections = long(front->detections());
    if (b_delay != 32 && rtl_delay_change < 0)
        rtl_delay_change = symbols;
    if (aligned && rtl_first_aligned < 0) {
        rtl_first_aligned = symbols;
        rtl_b_delay = b_delay;
    }
    if (model.aligned)
        model_b_delay = model.b_delay;
    compared++;
    symbols++;
}

// search_start in the cycle after bus symbol m names symbol m + 2, while the bus carries a symbol in every cycle
extern "C" void tb_front_search_start() { search_at = symbols + 1; }

extern "C" long long tb_front_alignment_block() { return model_alignment_block; }
extern "C" long long tb_front_rtl_alignment_block()
{
    // search starts after a quiet check block, so the block is found from the symbol that takes the new delay
    return rtl_first_aligned < 0 || rtl_delay_change < 0 ? -1 : rtl_delay_change - uwb::kAlignApply;
}
extern "C" int tb_front_rtl_b_delay() { return rtl_b_delay; }
extern "C" int tb_front_model_b_delay() { return model_b_delay; }
extern "C" int tb_front_model_detections() { return int(model_detections); }
extern "C" int tb_front_compared() { return int(compared); }
extern "C" int tb_front_silent_detections() { return int(silent_detections); }
extern "C" int tb_front_silent_aligned() { return int(silent_aligned); }
extern "C" int tb_front_silent_words() { return int(silent_words); }

extern "C" int tb_front_failures()
{
    for (const std::string &f : failures)
        printf("error: %s\n", f.c_str());
    return mismatches;
}
