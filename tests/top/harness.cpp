#include "link.h"
#include "rates.h"
#include "trace.h"
#include "vectors.h"

#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <array>
#include <string>
#include <vector>

namespace {

struct Harness {
    std::string scenario = "unnamed";
    tb::PinVectors pins;
    tb::FrameList expected;
    tb::EthernetSettings settings;
    tb::LinkReceiver *link = nullptr;
    tb::TraceChecker trace;
    std::vector<tb::ExcusedWindow> excused;
    std::vector<std::string> failures;
    std::vector<std::string> notes;
    double start_ps = 0;
    double ppm = 0;
    double ready_ps = -1;
    // alignment to the next core reset, for every start before the last one
    std::vector<std::pair<double, double>> aligned_spans;
    long beyond_vectors = 0;
    bool opened = false;
    bool planted = false;
    bool planted_capture = false;
    std::string accepted_file;

    // symbol bus as the capture buffer sees it, and the captures it should hold
    std::vector<std::array<uint8_t, tb::SYMBOL_SAMPLES>> bus;
    long armed_at = -1;
    int captures_since_reset = 0;
    struct Trigger {
        int number;
        int source;
        int post;
        long symbol;
        long armed_at;
    };
    std::vector<Trigger> triggers;
};

Harness harness;

void fail(const std::string &reason)
{
    harness.failures.push_back(reason);
    fprintf(stderr, "error: %s\n", reason.c_str());
}

} // namespace

extern "C" int tb_open(const char *directory, const char *scenario)
{
    harness.scenario = scenario;
    std::string problem;
    if (!harness.pins.load(directory, problem) || !harness.expected.load(std::string(directory) + "/frames.txt", problem)) {
        fail(problem);
        return 0;
    }
    harness.link = new tb::LinkReceiver(harness.settings);
    harness.opened = true;

    // +pcap and +accepted name files in the scenario's folder unless the path is absolute
    auto scenario_file = [&](const char *name) {
        const char *match = Verilated::commandArgsPlusMatch(name);
        std::string path = match && match[0] ? match + 1 + strlen(name) : "";
        return path.empty() || path[0] == '/' ? path : std::string(directory) + "/" + path;
    };
    const std::string pcap = scenario_file("pcap=");
    if (!pcap.empty() && !harness.link->record(pcap))
        fail("cannot write " + pcap);
    harness.accepted_file = scenario_file("accepted=");
    return 1;
}

extern "C" void tb_set_ethernet(long long destination_mac, long long source_mac, int source_ip, int destination_ip,
                                int source_port, int destination_port)
{
    for (int i = 0; i < 6; i++) {
        harness.settings.destination_mac[i] = uint8_t(destination_mac >> (40 - 8 * i));
        harness.settings.source_mac[i] = uint8_t(source_mac >> (40 - 8 * i));
    }
    harness.settings.source_ip = uint32_t(source_ip);
    harness.settings.destination_ip = uint32_t(destination_ip);
    harness.settings.source_port = uint16_t(source_port);
    harness.settings.payload_port = uint16_t(destination_port);
    if (harness.link)
        harness.link->configure(harness.settings);
}

extern "C" void tb_set_capture_port(int port)
{
    harness.settings.capture_port = uint16_t(port);
    if (harness.link)
        harness.link->configure(harness.settings);
}

extern "C" void tb_set_timebase(double start_ps, double ppm)
{
    harness.start_ps = start_ps;
    harness.ppm = ppm;
}

extern "C" int tb_adc_code(int adc, long long index)
{
    const std::vector<uint8_t> &codes = harness.pins.codes[adc & 1];
    if (index < 0 || size_t(index) >= codes.size()) {
        harness.beyond_vectors++;
        return 0x80;
    }
    return codes[size_t(index)];
}

extern "C" void tb_rgmii_edge(int rising, int ctl, int data, double time_ps)
{
    if (harness.link)
        harness.link->edge(rising != 0, ctl, data, time_ps);
}

extern "C" void tb_excuse(double from_ps, double to_ps, const char *reason)
{
    harness.excused.push_back({from_ps, to_ps, reason});
}

extern "C" void tb_fail(const char *reason) { fail(reason); }

extern "C" void tb_note(const char *text)
{
    harness.notes.push_back(text);
    printf("note: %s\n", text);
}

// taps on the core
extern "C" void tb_configure_model(int factor, int threshold) { harness.trace.configure(factor, threshold); }

extern "C" void tb_core_reset(int asserted, double time_ps)
{
    harness.trace.core_reset(asserted != 0);
    if (asserted && harness.ready_ps >= 0)
        harness.aligned_spans.push_back({harness.ready_ps, time_ps});
    if (asserted)
        harness.ready_ps = -1;
}

extern "C" void tb_fifo_words(const svBitVecVal *a_word, const svBitVecVal *b_word)
{
    harness.trace.fifo_words(a_word, b_word);
}

extern "C" void tb_symbol(const svBitVecVal *symbol, int c31, int det_valid, int det_q, int det_p, int det_peak,
                          int aligned, int b_delay, double time_ps)
{
    harness.trace.symbol(symbol, c31, det_valid, det_q, det_p, det_peak, aligned, b_delay, time_ps);
    if (aligned && harness.ready_ps < 0)
        harness.ready_ps = time_ps;
}

extern "C" void tb_trace(int symbol_number, int z, int bit, const svBitVecVal *taps, const svBitVecVal *weights,
                         int window, const svBitVecVal *sums, const svBitVecVal *limits,
                         const svBitVecVal *running)
{
    harness.trace.rtl_trace(symbol_number, z, bit, taps, weights, window, sums, limits, running);
}

// events of a cycle come before its symbol, so an event index names the next bus symbol
extern "C" void tb_capture_symbol(const svBitVecVal *symbol)
{
    std::array<uint8_t, tb::SYMBOL_SAMPLES> samples;
    for (int s = 0; s < tb::SYMBOL_SAMPLES; s++)
        samples[size_t(s)] = uint8_t(symbol[s / 4] >> (8 * (s % 4)));
    harness.bus.push_back(samples);
}

// 0 armed, 1 TRIGGER, 2 detection, 3 core reset
extern "C" void tb_capture_event(int kind, int post)
{
    const long now = long(harness.bus.size());
    if (kind == 0) {
        harness.armed_at = now;
    } else if (kind == 3) {
        harness.armed_at = -1;
        harness.captures_since_reset = 0;
    } else {
        harness.triggers.push_back({harness.captures_since_reset & 0xFFFF, kind, post, now, harness.armed_at});
        harness.captures_since_reset++;
        harness.armed_at = -1;
    }
}

// packets received so far of the latest capture with this number, or -1
extern "C" int tb_capture_packets(int number)
{
    if (!harness.link)
        return -1;
    for (auto it = harness.link->captures.rbegin(); it != harness.link->captures.rend(); ++it)
        if (it->number == number)
            return it->packets;
    return -1;
}

extern "C" int tb_capture_triggers() { return int(harness.triggers.size()); }

extern "C" void tb_plant_capture() { harness.planted_capture = true; }

extern "C" int tb_b_delay_expected() { return harness.trace.expected_b_delay; }

extern "C" int tb_tap_moves() { return int(harness.trace.tap_moves); }

namespace {

double expected_end_ps(size_t i)
{
    return harness.start_ps + harness.expected.end_samples[i] * 500.0 * (1.0 + harness.ppm * 1e-6);
}

double expected_first_ps(size_t i)
{
    return harness.start_ps + harness.expected.first_samples[i] * 500.0 * (1.0 + harness.ppm * 1e-6);
}

bool excused_at(double time_ps)
{
    for (const tb::ExcusedWindow &window : harness.excused)
        if (time_ps >= window.from_ps && time_ps <= window.to_ps)
            return true;
    return false;
}

const char *plusarg(const char *name)
{
    const char *match = Verilated::commandArgsPlusMatch(name);
    return match && match[0] ? match + 1 + strlen(name) : nullptr;
}

} // namespace

// RGMII start of the first delivered frame whose last pulse came after time_ps, or -1
extern "C" double tb_first_good_after(double time_ps)
{
    if (!harness.link)
        return -1.0;
    for (const tb::ReceivedFrame &frame : harness.link->frames)
        for (size_t i = 0; i < harness.expected.frames.size(); i++)
            if (harness.expected.frames[i].payload == frame.payload && expected_end_ps(i) > time_ps)
                return frame.start_ps;
    return -1.0;
}

// frame counts of the model since the core last left reset: 0 good, 1 header errors, 2 CRC errors
extern "C" int tb_model_count(int kind)
{
    switch (kind) {
    case 0: return int(harness.trace.model_good);
    case 1: return int(harness.trace.model_header_errors);
    case 2: return int(harness.trace.model_crc_errors);
    default: return -1;
    }
}

extern "C" int tb_split_frames()
{
    int count = 0;
    if (harness.link)
        for (const tb::ReceivedFrame &frame : harness.link->frames)
            count += frame.parts == 2;
    return count;
}

namespace {

// triggers against received captures
void check_captures()
{
    if (!harness.link)
        return;
    std::vector<bool> used(harness.link->captures.size(), false);
    for (const Harness::Trigger &trigger : harness.triggers) {
        const tb::ReceivedCapture *capture = nullptr;
        for (size_t i = 0; i < harness.link->captures.size() && !capture; i++)
            if (!used[i] && harness.link->captures[i].number == trigger.number) {
                used[i] = true;
                capture = &harness.link->captures[i];
            }
        const std::string name = "capture " + std::to_string(trigger.number);
        if (!capture) {
            fail(name + ": triggered at bus symbol " + std::to_string(trigger.symbol) + " but never sent");
            continue;
        }
        if (!capture->complete()) {
            fail(name + ": " + std::to_string(capture->packets) + " of 360 packets received");
            continue;
        }
        const long last = trigger.symbol + trigger.post - 1;
        const long first = last - tb::CAPTURE_SYMBOLS + 1;
        const long recorded = std::min<long>(tb::CAPTURE_SYMBOLS, last + 1 - trigger.armed_at);
        char text[200];
        snprintf(text, sizeof text, "%s: header has post %d, recorded %d, source %d; expected %d, %ld, %d", name.c_str(),
                 capture->post, capture->recorded, capture->source, trigger.post, recorded, trigger.source);
        if (trigger.armed_at < 0 || capture->post != trigger.post || capture->recorded != recorded ||
            capture->source != trigger.source) {
            fail(text);
            continue;
        }
        if (last >= long(harness.bus.size())) {
            fail(name + ": ends at bus symbol " + std::to_string(last) + ", beyond the symbols seen");
            continue;
        }
        std::vector<std::array<uint8_t, tb::SYMBOL_SAMPLES>> expected(harness.bus.begin() + (last + 1 - recorded),
                                                                      harness.bus.begin() + last + 1);
        if (harness.planted_capture && !expected.empty()) {
            expected[expected.size() / 2][7] ^= 0x10;
            harness.planted_capture = false;
        }
        long wrong = 0;
        long first_wrong = -1;
        for (long j = tb::CAPTURE_SYMBOLS - recorded; j < tb::CAPTURE_SYMBOLS; j++)
            for (int s = 0; s < tb::SYMBOL_SAMPLES; s++)
                if (capture->samples[size_t(j * tb::SYMBOL_SAMPLES + s)] !=
                    expected[size_t(j - (tb::CAPTURE_SYMBOLS - recorded))][size_t(s)]) {
                    if (first_wrong < 0)
                        first_wrong = j * tb::SYMBOL_SAMPLES + s;
                    wrong++;
                }
        if (wrong > 0) {
            snprintf(text, sizeof text, "%s: %ld of %ld sample bytes differ from bus symbols %ld to %ld, first at byte %ld",
                     name.c_str(), wrong, recorded * tb::SYMBOL_SAMPLES, first, last, first_wrong);
            fail(text);
        }
        printf("%s: source %d, post %d, %ld symbols recorded, bus symbols %ld to %ld, read out from %.1f to %.1f us\n",
               name.c_str(), trigger.source, trigger.post, recorded, first, last, capture->start_ps * 1e-6,
               capture->end_ps * 1e-6);
    }
    for (size_t i = 0; i < harness.link->captures.size(); i++)
        if (!used[i])
            fail("capture " + std::to_string(harness.link->captures[i].number) + " sent with no trigger seen");
}

// The sequence number and finger fields of every delivered frame against the model frame of the same
// payload and sequence. +wrong_finger_byte flips the low energy byte of finger 0 in the first expectation.
void check_headers()
{
    bool plant = Verilated::commandArgsPlusMatch("wrong_finger_byte")[0];
    int compared = 0;
    for (const tb::ReceivedFrame &frame : harness.link->frames) {
        const tb::ModelFrame *same_payload = nullptr;
        const tb::ModelFrame *match = nullptr;
        for (const tb::ModelFrame &m : harness.trace.model_frames)
            if (m.payload == frame.payload) {
                same_payload = &m;
                if (m.sequence == frame.sequence) {
                    match = &m;
                    break;
                }
            }
        char text[300];
        if (!same_payload) {
            snprintf(text, sizeof text, "header: frame of %zu bytes with sequence %d at %.3f us has no model frame "
                     "to compare its finger fields with", frame.payload.size(), frame.sequence, frame.start_ps * 1e-6);
            fail(text);
            continue;
        }
        if (!match) {
            snprintf(text, sizeof text, "header: frame of %zu bytes at %.3f us has sequence %d, the model %d",
                     frame.payload.size(), frame.start_ps * 1e-6, frame.sequence, same_payload->sequence);
            fail(text);
            continue;
        }
        tb::FingerFields want;
        want.energy = match->energy;
        want.offset = match->offset;
        if (plant) {
            want.energy[0] ^= 1;
            plant = false;
        }
        compared++;
        if (want != frame.fingers) {
            snprintf(text, sizeof text, "header: sequence %d at %.3f us has finger fields %s, the model %s",
                     frame.sequence, frame.start_ps * 1e-6, frame.fingers.text().c_str(), want.text().c_str());
            fail(text);
        }
    }
    printf("finger fields and sequence numbers of %d delivered frames compared with the model\n", compared);
}

} // namespace

// flips one byte of an expected frame to show that the scoreboard fails
extern "C" void tb_plant() { harness.planted = true; }

extern "C" int tb_finish(double end_ps, int need_trace)
{
    if (!harness.opened)
        fail("vectors not loaded");
    if (harness.beyond_vectors > 0)
        fail("run went past the end of the pin vectors by " + std::to_string(harness.beyond_vectors) + " samples");

    tb::ScoreResult score;
    if (harness.link) {
        if (!harness.accepted_file.empty() && !harness.link->write_accepted(harness.accepted_file))
            fail("cannot write " + harness.accepted_file);
        for (const std::string &e : harness.link->errors)
            fail("link: " + e);
        // a frame must arrive if the model decoded it good from the RTL's own symbols
        std::vector<tb::ExpectedFrame> frames = harness.expected.frames;
        for (size_t i = 0; i < frames.size(); i++) {
            frames[i].end_ps = expected_end_ps(i);
            frames[i].required = false;
            for (const tb::ModelFrame &m : harness.trace.model_frames)
                if (m.payload == frames[i].payload)
                    frames[i].required = true;
        }

        // a train of maximum frames must arrive whole from the first frame after alignment, whatever the model decoded
        const char *train_bytes = plusarg("train_bytes=");
        std::vector<size_t> train;
        std::vector<double> first_ps;
        tb::TrainSettings train_settings;
        if (train_bytes) {
            train_settings.bytes = size_t(atoi(train_bytes));
            if (const char *count = plusarg("train_min="))
                train_settings.min_frames = atoi(count);
            if (const char *count = plusarg("train_captures="))
                train_settings.captures = atoi(count);
            train_settings.cut_capture = Verilated::commandArgsPlusMatch("cut_capture")[0];
            for (size_t i = 0; i < frames.size(); i++)
                first_ps.push_back(expected_first_ps(i));
            std::vector<double> last_ps;
            for (const tb::ExpectedFrame &frame : frames)
                last_ps.push_back(frame.end_ps);
            train = tb::select_train(first_ps, last_ps, harness.ready_ps, end_ps, 10.0e6);
            for (size_t i : train) {
                if (!frames[i].required)
                    fail("train: frame " + std::to_string(frames[i].index) + " not decoded good by the model");
                frames[i].required = true;
            }

            // planted: the middle train frame lost at the pins, or its start 10 us late
            const bool drop = Verilated::commandArgsPlusMatch("drop_train_frame")[0];
            const bool delay = Verilated::commandArgsPlusMatch("delay_train_frame")[0];
            if ((drop || delay) && !train.empty()) {
                const tb::ExpectedFrame &victim = frames[train[train.size() / 2]];
                for (auto it = harness.link->frames.begin(); it != harness.link->frames.end(); ++it)
                    if (it->payload == victim.payload) {
                        printf("planted: frame %d %s\n", victim.index, drop ? "dropped" : "delayed by 10 us");
                        if (drop)
                            harness.link->frames.erase(it);
                        else
                            it->start_ps += 10.0e6;
                        break;
                    }
            }
        }

        // every good frame after each alignment must be decoded and delivered, up to the next core reset
        if (const char *count = plusarg("frames_after_aligned=")) {
            if (harness.ready_ps < 0)
                fail("the receiver never aligned");
            std::vector<std::pair<double, double>> spans = harness.aligned_spans;
            if (harness.ready_ps >= 0)
                spans.push_back({harness.ready_ps, end_ps - 10.0e6});
            int after = 0;
            for (const auto &span : spans) {
                int in_span = 0;
                for (size_t i = 0; i < frames.size(); i++) {
                    if (!frames[i].good || expected_first_ps(i) < span.first || frames[i].end_ps > span.second ||
                        excused_at(frames[i].end_ps))
                        continue;
                    if (!frames[i].required)
                        fail("frame " + std::to_string(frames[i].index) +
                             " after alignment not decoded good by the model, aligned at " +
                             std::to_string(span.first * 1e-6) + " us");
                    frames[i].required = true;
                    in_span++;
                }
                printf("receiver aligned at %.3f us, %d good frames after it\n", span.first * 1e-6, in_span);
                after += in_span;
            }
            if (after < atoi(count))
                fail(std::to_string(after) + " good frames after alignment, at least " + count + " needed");
        }

        for (tb::ExpectedFrame &frame : frames)
            if (harness.planted && frame.required) {
                frame.payload[0] ^= 1;
                harness.planted = false;
            }
        if (harness.trace.model_frames.empty())
            fail("model decoded no frame from the RTL's symbols");
        score = tb::score_frames(frames, harness.link->frames, harness.excused, end_ps, 10.0e6);
        check_headers();
        for (const std::string &m : score.messages)
            fail("frames: " + m);
        if (score.matched == 0)
            fail("no frame delivered");

        if (train_bytes) {
            if (harness.ready_ps < 0)
                fail("train: the receiver never aligned, so no train");
            tb::TrainResult result = tb::check_train(frames, first_ps, train, harness.link->frames, train_settings);
            tb::check_train_captures(harness.link->captures, train_settings, result);
            printf("receiver aligned at %.3f us with B delay %d, run ends at %.3f us\n", harness.ready_ps * 1e-6,
                   harness.trace.expected_b_delay, end_ps * 1e-6);
            tb::print_train(result, stdout);
            fflush(stdout);
            for (const std::string &m : result.failures)
                fail("train: " + m);
        }
    }

    check_captures();

    harness.trace.finish();
    for (const std::string &m : harness.trace.failures)
        fail("trace: " + m);
    if (need_trace && harness.trace.compared == 0)
        fail("trace: no symbol compared");

    // a failing scenario ends in $fatal, which skips the write at exit, so its coverage is written here
#if VM_COVERAGE
    const char *file = Verilated::commandArgsPlusMatch("coverage_file=");
    if (file && file[0])
        Verilated::threadContextp()->coveragep()->write(file + strlen("+coverage_file="));
#endif

    if (harness.link && (!harness.link->captures.empty() || !harness.triggers.empty()))
        printf("captures: %zu triggers, %zu received, %ld capture datagrams\n", harness.triggers.size(),
               harness.link->captures.size(), harness.link->capture_datagrams);
    printf("scenario %s: %d frames delivered, %d matched, %d in two parts, %d excused, %zu decoded by the model, "
           "worst latency %.2f us, %ld symbols traced with %ld window ends, %ld tap moves, worst lag %d\n",
           harness.scenario.c_str(), score.delivered, score.matched, tb_split_frames(), score.excused,
           harness.trace.model_frames.size(), score.worst_latency_ps * 1e-6, harness.trace.compared,
           harness.trace.windows, harness.trace.tap_moves, harness.trace.worst_lag);
    if (harness.failures.empty()) {
        printf("PASS %s\n", harness.scenario.c_str());
        return 0;
    }
    std::string why;
    for (size_t i = 0; i < harness.failures.size() && i < 4; i++)
        why += (i ? "; " : "") + harness.failures[i];
    if (harness.failures.size() > 4)
        why += "; and " + std::to_string(harness.failures.size() - 4) + " more";
    printf("FAIL %s: %s\n", harness.scenario.c_str(), why.c_str());
    return 1;
}
