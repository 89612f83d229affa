#include "core_case.h"
#include "rx_back_cases.h"

#include <cstdio>
#include <deque>
#include <map>
#include <string>

namespace {

// width of an entry of R on the trace, the RTL's RUNNING_BITS
constexpr int kRunningBits = 19;

struct Entry {
    int64_t n;
    int z;
    int bit;
    std::array<int, uwb::kFingers> taps;
    std::array<int, uwb::kFingers> weights;
    bool window;
    std::array<int, uwb::kFingers> sums;
    std::array<int, uwb::kFingers> limits;
    std::array<std::array<int64_t, 6>, uwb::kFingers> running;
};

tb::CoreCase stimulus;
uwb::FixedFront *front = nullptr;
uwb::FixedBack *back = nullptr;
uwb::Deframer deframer;
bool search_start = false;
bool planted = false;
int64_t fed = 0;

std::deque<Entry> model;
std::array<std::deque<int64_t>, uwb::kFingers> decisions;
std::vector<int64_t> model_search_starts;
std::vector<int64_t> rtl_search_starts;
int model_good = 0;

std::array<int, uwb::kFingers> last_taps{};
int64_t last_symbol = -1;
struct Move {
    int64_t at;
    int finger;
    int to;
};
std::vector<Move> recent;
std::array<int, uwb::kFingers> before_move{};
std::array<int, uwb::kFingers> returns{};
long moves = 0;
long compared = 0;
long windows = 0;
int lag_low = -1;
int lag_high = -1;

// receiver state changes: the model's by symbol, the RTL's by bus symbol count
struct Change {
    int64_t at;
    int from;
    int to;
};
std::vector<Change> model_changes;
std::vector<Change> rtl_changes;
std::string state_problem;
int model_state = uwb::kAlign;
int rtl_state = uwb::kAlign;

// finger fields at each frame end, the model's waiting for the RTL's, with the amplitudes they came from
std::deque<uwb::FingerReport> model_fingers;
std::deque<std::array<int64_t, uwb::kFingers>> model_amplitudes;
long finger_reports = 0;
bool wrong_finger = false;
bool wrong_clamp = false;

// ends of the energy clamp reached by equal fields
long full_fields = 0;
long negative_fields = 0;
int64_t lowest_amplitude = 0;

std::vector<std::string> failures;
int mismatches = 0;

void fail(const std::string &text, const char *check = "trace")
{
    tb::check_error(check, text);
    if (++mismatches <= 10)
        failures.push_back(text);
}

} // namespace

extern "C" int tb_back_open(const char *channel_path, double ebn0, double ppm, int b_offset, int seed, int length,
                            int threshold, int plant, int header_error, double gain, int invert_frame,
                            double invert_delay)
{
    stimulus.ppm = ppm;
    stimulus.b_offset = b_offset;
    stimulus.gain = gain;
    stimulus.invert_frame = invert_frame;
    stimulus.invert_delay = invert_delay;
    planted = plant != 0;
    uwb::Random payloads(uint64_t(seed) + 2000);
    for (int bytes : {length, 200, 64}) {
        uwb::StreamFrame frame;
        frame.payload = uwb::random_payload(payloads, bytes);
        frame.gap_chips = 300;
        frame.faults.header_crc = header_error != 0 && bytes == 200;
        stimulus.frames.push_back(frame);
    }
    tb::cases_stimulus(stimulus);
    std::string problem;
    if (!stimulus.build(channel_path, ebn0, uint64_t(seed), problem)) {
        fail(problem, "setup");
        return 0;
    }
    // alignment is taken as done, so the back sees a search from the first symbol
    uwb::FrontConfig config;
    config.aligned_start = true;
    config.b_delay = 32 - b_offset;
    (void)threshold;
    uwb::Tracking tracking = uwb::running_tracking();
    tb::cases_receiver(config, tracking);
    front = new uwb::FixedFront(config);
    back = new uwb::FixedBack(tracking);
    before_move.fill(-1);
    return 1;
}

// next bus symbol for rx_back, with the model back and deframer run on it
extern "C" void tb_back_symbol(svBitVecVal *symbol, int *c31, int *det_valid, int *det_q, int *det_p, int *aligned)
{
    std::array<int64_t, 20> samples;
    if (!stimulus.next_words(samples)) {
        fail("ran past the end of the ADC streams", "setup");
        samples.fill(0);
    }
    uwb::FrontOutput<uwb::FixedMath> f = front->step(&samples[0], &samples[10], search_start);
    for (int i = 0; i < 5; i++)
        symbol[i] = 0;
    for (int s = 0; s < uwb::kSamples; s++)
        symbol[s / 4] |= svBitVecVal(uint8_t(f.sym[size_t(s)])) << (8 * (s % 4));
    *c31 = f.c31;
    *det_valid = f.det_valid;
    *det_q = f.det_q;
    *det_p = f.det_p;
    *aligned = f.aligned;

    std::array<int, uwb::kFingers> moved = back->finger_moves();
    uwb::BackOutput<uwb::FixedMath> out = back->step(f);
    uwb::DeframerEvent event = deframer.push(f.n, out.dec_valid, out.dec_bit, out.dec_start, out.dec_abort);
    back->feedback(event.sfd, event.end);
    tb::cases_model(out, *back, event);
    if (event.end) {
        model_fingers.push_back(back->fingers());
        model_amplitudes.push_back(out.amplitudes);
    }
    search_start = out.search_start;
    if (out.state != model_state) {
        model_changes.push_back({f.n, model_state, out.state});
        model_state = out.state;
    }
    if (out.search_start)
        model_search_starts.push_back(f.n);
    if (event.frame_valid && event.frame.status == uwb::kFrameGood)
        model_good++;
    for (int i = 0; i < uwb::kFingers; i++)
        for (int k = moved[size_t(i)]; k < back->finger_moves()[size_t(i)]; k++)
            decisions[size_t(i)].push_back(f.n);

    if (out.trace_valid) {
        Entry entry{out.n, int(out.z), out.bit, {}, {}, out.window_end, {}, {}, back->running_template()};
        for (int i = 0; i < uwb::kFingers; i++) {
            entry.taps[size_t(i)] = out.taps[size_t(i)];
            entry.weights[size_t(i)] = int(out.weights[size_t(i)]);
            entry.sums[size_t(i)] = int(out.sums[size_t(i)]);
            entry.limits[size_t(i)] = int(out.limits[size_t(i)]);
        }
        if (planted && out.n == 9000)
            entry.weights[0] ^= 1;
        model.push_back(entry);
    }
    fed++;
}

extern "C" void tb_back_search_start(int symbol) { rtl_search_starts.push_back(symbol); }

extern "C" void tb_back_trace(int symbol, int z, int bit, const svBitVecVal *taps, const svBitVecVal *weights,
                              int window, const svBitVecVal *sums, const svBitVecVal *limits,
                              const svBitVecVal *running)
{
    char text[240];
    Entry rtl{symbol, z, bit, {}, {}, window != 0, {}, {}, {}};
    for (int i = 0; i < uwb::kFingers; i++) {
        rtl.taps[size_t(i)] = tb::bus_field(taps, 6 * i, 6, false);
        rtl.weights[size_t(i)] = tb::bus_field(weights, 10 * i, 10, true);
        rtl.sums[size_t(i)] = tb::bus_field(sums, 28 * i, 28, true);
        rtl.limits[size_t(i)] = tb::bus_field(limits, 30 * i, 30, false);
        for (int k = 0; k < 6; k++)
            rtl.running[size_t(i)][size_t(k)] =
                tb::bus_field(running, kRunningBits * (6 * i + k), kRunningBits, true);
    }
    tb::cases_trace(symbol, z, rtl.taps, rtl.weights, rtl.running);
    while (!model.empty() && model.front().n < symbol) {
        snprintf(text, sizeof text, "model traced symbol %lld, the RTL did not", (long long)model.front().n);
        fail(text);
        model.pop_front();
    }
    if (model.empty() || model.front().n != symbol) {
        snprintf(text, sizeof text, "RTL traced symbol %d, the model did not", symbol);
        fail(text);
    } else {
        const Entry &want = model.front();
        compared++;
        if (want.z != rtl.z || want.bit != rtl.bit || want.taps != rtl.taps || want.weights != rtl.weights) {
            int i = 0;
            while (i < uwb::kFingers - 1 && want.taps[size_t(i)] == rtl.taps[size_t(i)] &&
                   want.weights[size_t(i)] == rtl.weights[size_t(i)])
                i++;
            snprintf(text, sizeof text, "symbol %d: z %d bit %d, model %d %d; finger %d tap %d weight %d, model %d %d",
                     symbol, z, bit, want.z, want.bit, i, rtl.taps[size_t(i)], rtl.weights[size_t(i)],
                     want.taps[size_t(i)], want.weights[size_t(i)]);
            fail(text);
        }

        // window sums and limits, zero away from a window end and on idle fingers
        if (want.window)
            windows++;
        if (want.window != rtl.window || want.sums != rtl.sums || want.limits != rtl.limits) {
            int i = 0;
            while (i < uwb::kFingers - 1 && want.sums[size_t(i)] == rtl.sums[size_t(i)] &&
                   want.limits[size_t(i)] == rtl.limits[size_t(i)])
                i++;
            snprintf(text, sizeof text, "symbol %d: window end %d, model %d; finger %d sum %d limit %d, model %d %d",
                     symbol, int(rtl.window), int(want.window), i, rtl.sums[size_t(i)], rtl.limits[size_t(i)],
                     want.sums[size_t(i)], want.limits[size_t(i)]);
            fail(text);
        }

        // running templates after the update of the symbol
        if (want.running != rtl.running) {
            int i = 0, k = 0;
            while (want.running[size_t(i)] == rtl.running[size_t(i)])
                i++;
            while (want.running[size_t(i)][size_t(k)] == rtl.running[size_t(i)][size_t(k)])
                k++;
            snprintf(text, sizeof text, "symbol %d: finger %d R[%d] %lld, model %lld", symbol, i, k,
                     (long long)rtl.running[size_t(i)][size_t(k)], (long long)want.running[size_t(i)][size_t(k)]);
            fail(text);
        }
        model.pop_front();
    }

    // decisions whose moves would land after the end of the last traced frame never show
    if (last_symbol >= 0 && symbol != last_symbol + 1) {
        for (std::deque<int64_t> &pending : decisions)
            while (!pending.empty() && pending.front() <= last_symbol)
                pending.pop_front();
        recent.clear();
        before_move.fill(-1);
    }

    // a new tap must hold over the next three bank swaps
    for (const Move &m : recent)
        if (symbol > m.at && symbol <= m.at + 3 && rtl.taps[size_t(m.finger)] != m.to) {
            snprintf(text, sizeof text, "finger %d tap %d from symbol %lld changed to %d at symbol %d", m.finger, m.to,
                     (long long)m.at, rtl.taps[size_t(m.finger)], symbol);
            fail(text);
        }

    // each move against the decision that caused it in the model
    if (last_symbol >= 0 && symbol == last_symbol + 1) {
        for (int i = 0; i < uwb::kFingers; i++) {
            int from = last_taps[size_t(i)];
            int to = rtl.taps[size_t(i)];
            if (to == from)
                continue;
            moves++;
            recent.push_back({symbol, i, to});
            if (to == before_move[size_t(i)])
                returns[size_t(i)]++;
            before_move[size_t(i)] = from;
            std::deque<int64_t> &pending = decisions[size_t(i)];
            if (pending.empty() || pending.front() >= symbol) {
                snprintf(text, sizeof text, "finger %d moved %d to %d at symbol %d with no decision in the model", i,
                         from, to, symbol);
                fail(text);
                continue;
            }
            int lag = int(symbol - pending.front());
            pending.pop_front();
            lag_low = lag_low < 0 ? lag : std::min(lag_low, lag);
            lag_high = std::max(lag_high, lag);
            if (lag != uwb::kUpdateLag || lag > 16) {
                snprintf(text, sizeof text, "finger %d move at symbol %d lags its decision by %d symbols", i, symbol,
                         lag);
                fail(text);
            }
        }
    }
    if (recent.size() > 64)
        recent.erase(recent.begin(), recent.begin() + 32);
    last_taps = rtl.taps;
    last_symbol = symbol;
}

extern "C" void tb_back_fingers(int symbol, const svBitVecVal *energy, const svBitVecVal *offset)
{
    char text[240];
    if (model_fingers.empty()) {
        snprintf(text, sizeof text, "frame end at bus symbol %d with no frame end in the model", symbol);
        fail(text);
        return;
    }
    uwb::FingerReport want = model_fingers.front();
    std::array<int64_t, uwb::kFingers> amplitude = model_amplitudes.front();
    model_fingers.pop_front();
    model_amplitudes.pop_front();
    if (wrong_finger && finger_reports == 0)
        want.offset[1] ^= 1;
    if (wrong_clamp)
        for (int i = 0; i < uwb::kFingers; i++)
            want.energy[size_t(i)] = int((amplitude[size_t(i)] >> 4) & 0xFFFF);
    finger_reports++;
    for (int i = 0; i < uwb::kFingers; i++) {
        int got_energy = tb::bus_field(energy, 16 * i, 16, false);
        int got_offset = tb::bus_field(offset, 8 * i, 8, true);
        if (got_energy != want.energy[size_t(i)] || got_offset != want.offset[size_t(i)]) {
            snprintf(text, sizeof text, "frame end at bus symbol %d: finger %d energy %d offset %d, model %d %d", symbol,
                     i, got_energy, got_offset, want.energy[size_t(i)], want.offset[size_t(i)]);
            fail(text);
            return;
        }
    }

    printf("frame end at bus symbol %d, energy, offset and amplitude of each finger:", symbol);
    for (int i = 0; i < uwb::kFingers; i++)
        printf(" %d %d %lld", want.energy[size_t(i)], want.offset[size_t(i)], (long long)amplitude[size_t(i)]);
    printf("\n");

    // a field at an end of the clamp, with the model's amplitude beyond that end
    for (int i = 0; i < uwb::kFingers; i++) {
        int got_energy = tb::bus_field(energy, 16 * i, 16, false);
        if (got_energy == 65535 && amplitude[size_t(i)] >= (int64_t(1) << 20))
            full_fields++;
        if (got_energy == 0 && amplitude[size_t(i)] < 0) {
            negative_fields++;
            lowest_amplitude = std::min(lowest_amplitude, amplitude[size_t(i)]);
        }
    }
}

// +wrong_finger changes one expected tap offset of the first frame
extern "C" void tb_back_plant_finger() { wrong_finger = true; }

// +wrong_clamp expects the low 16 bits of Af >>> 4 in place of the clamp
extern "C" void tb_back_plant_clamp() { wrong_clamp = true; }

extern "C" int tb_back_full_fields() { return int(full_fields); }
extern "C" int tb_back_negative_fields() { return int(negative_fields); }
extern "C" int tb_back_lowest_amplitude() { return int(lowest_amplitude); }

extern "C" int tb_back_finger_reports() { return int(finger_reports); }
extern "C" int tb_back_model_ends() { return int(finger_reports + long(model_fingers.size())); }

extern "C" int tb_back_compared() { return int(compared); }
extern "C" int tb_back_windows() { return int(windows); }
extern "C" int tb_back_moves() { return int(moves); }
extern "C" int tb_back_lag_low() { return lag_low; }
extern "C" int tb_back_lag_high() { return lag_high; }
extern "C" int tb_back_model_good() { return model_good; }

extern "C" int tb_back_most_returns()
{
    int most = 0;
    for (int r : returns)
        most = std::max(most, r);
    return most;
}

// constant latency of the RTL's search_start against the model's, or -1000 when they disagree
extern "C" int tb_back_search_latency()
{
    if (rtl_search_starts.empty() || rtl_search_starts.size() != model_search_starts.size())
        return -1000;
    int latency = int(rtl_search_starts[0] - model_search_starts[0]);
    for (size_t i = 1; i < rtl_search_starts.size(); i++)
        if (rtl_search_starts[i] - model_search_starts[i] != latency)
            return -1000;
    return latency;
}

extern "C" void tb_back_state(int symbol, int state)
{
    rtl_changes.push_back({symbol, rtl_state, state});
    rtl_state = state;
}

// Every state change of the RTL must be the model's next one, and each kind of
// change (from, to) must come at one fixed delay after the model's symbol.
extern "C" int tb_back_state_check()
{
    char text[200];
    std::map<int, int64_t> delay;
    size_t count = std::max(model_changes.size(), rtl_changes.size());
    for (size_t i = 0; i < count; i++) {
        if (i >= model_changes.size() || i >= rtl_changes.size()) {
            const Change &c = i < model_changes.size() ? model_changes[i] : rtl_changes[i];
            snprintf(text, sizeof text, "state change %zu, %s to %s at symbol %lld, made by the %s only", i,
                     uwb::state_name(c.from), uwb::state_name(c.to), (long long)c.at,
                     i < model_changes.size() ? "model" : "RTL");
            state_problem = text;
            return -1;
        }
        const Change &want = model_changes[i];
        const Change &got = rtl_changes[i];
        if (want.from != got.from || want.to != got.to) {
            snprintf(text, sizeof text, "state change %zu: RTL %s to %s at bus symbol %lld, model %s to %s at symbol %lld",
                     i, uwb::state_name(got.from), uwb::state_name(got.to), (long long)got.at,
                     uwb::state_name(want.from), uwb::state_name(want.to), (long long)want.at);
            state_problem = text;
            return -1;
        }
        int kind = 8 * want.from + want.to;
        if (!delay.count(kind))
            delay[kind] = got.at - want.at;
        else if (got.at - want.at != delay[kind]) {
            snprintf(text, sizeof text, "state change %zu, %s to %s, %lld bus symbols after the model's symbol, earlier ones %lld",
                     i, uwb::state_name(want.from), uwb::state_name(want.to), (long long)(got.at - want.at),
                     (long long)delay[kind]);
            state_problem = text;
            return -1;
        }
    }
    for (const auto &[kind, symbols] : delay)
        printf("state change %s to %s: %lld bus symbols after the model's\n", uwb::state_name(kind / 8),
               uwb::state_name(kind % 8), (long long)symbols);
    return int(count);
}

extern "C" const char *tb_back_state_problem() { return state_problem.c_str(); }

extern "C" int tb_back_search_starts(int rtl) { return int(rtl ? rtl_search_starts.size() : model_search_starts.size()); }

extern "C" int tb_back_failures()
{
    // a decision older than the lag limit that never reached the RTL's records
    for (int i = 0; i < uwb::kFingers; i++)
        for (int64_t m : decisions[size_t(i)])
            if (m + 16 < last_symbol) {
                fail("finger " + std::to_string(i) + " decision of symbol " + std::to_string(m) +
                     " never moved the RTL's tap");
                break;
            }
    for (const std::string &f : failures)
        printf("error: %s\n", f.c_str());
    return mismatches;
}
