#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

namespace uwb {

// air frame
constexpr uint32_t kPilotCode = 0x2EC7CD21u;
constexpr int kCodeLength = 31;
constexpr int kSamples = 20;
constexpr int kMaxPayload = 1500;
constexpr int kPreambleRepeats = 32;
constexpr int kHeaderBits = 24;
constexpr int kFcsBits = 32;

// symbol history and fingers
constexpr int kHistory = 60;
constexpr int kTapMax = 54;
constexpr int kFingers = 8;
constexpr int kSegment = 4;
constexpr int kWindows = 17;
constexpr int kEstimateBeforeMax = 12;
constexpr int kTestSpanMax = 16;

// core timeline, in symbols
// a block takes the samples of its first four code periods and runs one more period on zeros, so every
// sample it takes meets every code phase once
constexpr int kAcqInput = 124;
constexpr int kAcqBlock = 155;
constexpr int kDetDelay = 8;
constexpr int kAlignFirst = 64;
constexpr int kAlignApply = 20481;
constexpr int kAlignSearch = 20544;
// a check block that does not detect lets search start, and aligned rises this many symbols after its end
constexpr int kQuietDelay = 21;
constexpr int kEstSymbols = 248;
constexpr int kTrainOffset = 279;
constexpr int kTrainSymbols = 124;
constexpr int kBiasSymbols = 64;
constexpr int kSfdTimeout = 1240;
constexpr int kSfdMatchMin = 28;
constexpr int kUpdateLag = 12;
constexpr int kSearchRestart = 32;
// the first search block after a frame end starts this many symbols after the restart, so that the 30
// symbols of correlator history before it are zero
constexpr int kSearchGate = 45;

// reset values of the core configuration
constexpr int kAcqFactorReset = 32;
constexpr int kElThresholdReset = 0x800000;
constexpr int kElWindowThresholdReset = 0x0A0000;
constexpr int kElWindow = 128;
constexpr int kElLead = 32;
constexpr int kElFloorShift = 3;
constexpr int kElReverseShift = 1;

enum State : int { kAlign = 0, kSearch = 1, kEstimate = 2, kTrain = 3, kHeader = 4, kPayload = 5 };
const char *state_name(int state);

int pilot_bit(int k);
int pilot_chip(int k);

// crc
uint8_t crc8_bits(const std::vector<int> &bits);
uint32_t crc32_bits(const std::vector<int> &bits);
uint32_t crc32_bytes(const std::vector<uint8_t> &bytes);

// frame as chips of +1 / -1, bit 0 sent as +1
struct FrameFaults {
    bool header_crc = false;
    bool fcs = false;
    int length_field = -1;
};
std::vector<int> header_bits(int length);
std::vector<int> frame_bits(const std::vector<uint8_t> &payload, const FrameFaults &faults = {});
std::vector<int8_t> frame_chips(const std::vector<uint8_t> &payload, const FrameFaults &faults = {});
int frame_chip_count(int length);

// random numbers, identical on every platform
class Random {
public:
    explicit Random(uint64_t seed);
    uint64_t next();
    double uniform();
    double gaussian();
    int below(int bound);

private:
    uint64_t state_[4];
    bool spare_valid_ = false;
    double spare_ = 0.0;
};

// channel and antenna pulse
struct Channel {
    std::string name;
    int order = 2;
    double sigma_ns = 0.4;
    double ring_amplitude = 0.0;
    double ring_ghz = 0.0;
    double ring_ns = 0.0;
    std::vector<double> delays;
    std::vector<double> amplitudes;
};
bool load_channel(const std::string &path, Channel &channel, std::string &problem);
std::vector<Channel> load_channel_set(const std::string &directory, std::string &problem);
double pulse_value(const Channel &channel, double t_ns);

// channel response on a fine grid, normalised to unit energy per pulse
class Response {
public:
    static constexpr int kOversample = 64;
    static constexpr double kBefore = 8.0;
    static constexpr double kAfter = 40.0;

    explicit Response(const Channel &channel);
    double at(double t) const;
    double peak_delay() const { return peak_delay_; }

private:
    std::vector<double> table_;
    double peak_delay_ = 0.0;
};

// analogue link and ADC pair
struct AdcSettings {
    double ebn0_db = 12.0;
    double ppm = 0.0;
    double gain_a = 1.0, gain_b = 1.0;
    double offset_a = 0.0, offset_b = 0.0;
    int b_offset = 0;
};
constexpr double kPulseEnergy = 2500.0;

struct Burst {
    std::vector<int8_t> chips;
    double start = 0.0;
};

struct AdcStreams {
    std::vector<uint8_t> code_a, code_b;
    std::vector<double> analog_a, analog_b;
};

void synthesize(const Response &response, const std::vector<Burst> &bursts, long a_samples,
                const AdcSettings &settings, Random &random, AdcStreams &out, bool keep_analog);

int8_t to_signed(uint8_t code);

class OffsetTrim {
public:
    void set_manual(int offset) { manual_ = true; offset_ = offset; }
    // one gearbox word of ten codes, earliest first
    void apply_word(const uint8_t *codes, int8_t *samples);
    int offset() const { return offset_; }

private:
    bool manual_ = false;
    int offset_ = 0;
    int64_t sum_ = 0;
    int count_ = 0;
};

// arithmetic of the two receivers
struct FixedMath {
    using Value = int64_t;
    static constexpr bool kFixed = true;
};
struct FloatMath {
    using Value = double;
    static constexpr bool kFixed = false;
};

template <class Math> using SymbolOf = std::array<typename Math::Value, kSamples>;

struct AcqResult {
    bool detected = false;
    int q = 0;
    int p = 0;
    int64_t block_end = 0;
    double peak = 0.0;
    double sum = 0.0;
};

template <class Math> class Correlator {
public:
    using Value = typename Math::Value;
    using Table = std::array<std::array<Value, kSamples>, kCodeLength>;

    void start(int64_t first_symbol);
    void stop() { active_ = false; }
    // false: every symbol enters the correlator, the rule of release 1.1
    void set_gated(bool gated) { gated_ = gated; }
    bool gated() const { return gated_; }
    bool active() const { return active_; }
    // returns true when the block ends at this symbol
    bool push(int64_t n, const SymbolOf<Math> &symbol, int factor, AcqResult &result);
    const Table &table() const { return table_; }

private:
    std::array<SymbolOf<Math>, kCodeLength> history_{};
    Table table_{};
    std::array<Value, kSamples> max_{}, sum_{};
    std::array<int, kSamples> q_{};
    int64_t n0_ = 0;
    bool active_ = false;
    bool gated_ = true;
};

// S(L) for L = -32..31 at index L + 32
using AlignScores = std::array<int64_t, 64>;
AlignScores alignment_scores(const Correlator<FixedMath>::Table &table);
// d = L* + 1, with L* over -32..30, or over -31..30 when narrow
int alignment_lag(const AlignScores &scores, bool narrow = false);
int alignment_lag(const Correlator<FixedMath>::Table &table, bool narrow = false);

// the pair rule over every lag (release), or over the four d from D - 1 to D + 2, where D is the distance
// between the leading edges of the B and A profile magnitudes, clamped to -30..29
enum AlignRule : int { kAlignPair = 0, kAlignEdge = 1 };
constexpr int kEdgeBefore = 10;
constexpr int kEdgeSpan = 30;
constexpr int kEdgeFraction = 5;
constexpr int kEdgeFloorShift = 8;
int alignment_edge(const std::array<int64_t, 10 * kCodeLength> &profile);
int alignment_edge_distance(const Correlator<FixedMath>::Table &table);
int alignment_lag_edge(const Correlator<FixedMath>::Table &table);

struct FrontConfig {
    int factor = kAcqFactorReset;
    // skip interleave alignment: fixed B delay, search from symbol 0
    bool aligned_start = false;
    int b_delay = 32;
    // pair search over L = -31..30 only, the earlier rule
    bool narrow_alignment = false;
    // the detection after a start whose table is used for alignment; 1 is the earlier rule
    int align_detection = 2;
    int align_rule = kAlignEdge;
    // false: the correlator takes every symbol, including those before a block, the rule of release 1.1
    bool gated_blocks = true;
};

template <class Math> struct FrontOutput {
    int64_t n = 0;
    SymbolOf<Math> sym{};
    int c31 = 0;
    bool det_valid = false;
    int det_q = 0, det_p = 0;
    double det_peak = 0.0;
    bool aligned = false;
    int b_delay = 32;
};

template <class Math> class Front {
public:
    using Value = typename Math::Value;

    explicit Front(const FrontConfig &config);
    // Takes one word of ten samples from each ADC, earliest first. search_start is the back's
    // output with the previous bus symbol.
    FrontOutput<Math> step(const Value *a_word, const Value *b_word, bool search_start);

    int64_t detections() const { return detections_; }
    bool alignment_done() const { return alignment_done_; }
    int alignment_lag_found() const { return lag_; }
    const AcqResult &last_block() const { return last_; }
    const Correlator<Math> &correlator() const { return correlator_; }
    int blocks() const { return blocks_; }

private:
    FrontConfig config_;
    std::array<Value, 128> a_line_{}, b_line_{};
    int64_t n_ = 0;
    int b_delay_ = 32;
    int next_b_delay_ = 32;
    int64_t b_delay_from_ = -1;
    int64_t search_from_ = -1;
    bool checking_ = false;
    int64_t aligned_from_ = -1;
    int64_t det_at_ = -1;
    bool aligned_ = false;
    bool alignment_done_ = false;
    int lag_ = 0;
    int align_hits_ = 0;
    Correlator<Math> correlator_;
    AcqResult pending_, last_;
    int64_t detections_ = 0;
    int blocks_ = 0;
};

template <class Math> struct BackOutput {
    int64_t n = 0;
    int state = kAlign;
    bool search_start = false;
    bool dec_valid = false;
    int dec_bit = 0;
    bool dec_start = false;
    bool dec_abort = false;
    bool trace_valid = false;
    typename Math::Value z = 0;
    int bit = 0;
    std::array<int, kFingers> taps{};
    std::array<typename Math::Value, kFingers> weights{};
    int tap_moves = 0;
    // windowed rule: Af after this symbol's update, and at a window end the sum and the limit it was tested against
    bool window_end = false;
    std::array<typename Math::Value, kFingers> amplitudes{};
    std::array<typename Math::Value, kFingers> sums{};
    std::array<double, kFingers> limits{};
    // running rule: at a centroid test, the span centroid against its reference in samples
    bool centroid_test = false;
    std::array<double, kFingers> centroids{};
    // at a centroid test: which fingers were tested, their span energy and the part on even bus positions, and
    // the energy floor
    std::array<bool, kFingers> tested{};
    std::array<typename Math::Value, kFingers> span_energy{};
    std::array<typename Math::Value, kFingers> even_energy{};
    typename Math::Value energy_floor = 0;
};

struct FingerReport {
    std::array<int, kFingers> energy{};
    std::array<int, kFingers> offset{};
};

struct EstimateReport {
    int q = 0, p = 0, delta = 0, shift = 0, weight_shift = 0;
    int64_t n_s = 0, n_t = 0;
    int active = 0;
    std::array<int, kFingers> window{};
    std::array<double, kSamples> h{};
    std::array<double, kFingers> a0{};
};

// early-late tracking
enum TrackMode : int {
    // acc against theta on every symbol
    kTrackAbsolute = 0,
    // acc against a limit that follows Af, at the end of every window, then cleared
    kTrackWindow = 1,
    // running template per finger, tap from the energy centroids of its A and B samples
    kTrackRunning = 2,
};

// tap tests of the running rule
enum TapTest : int {
    // energy centroids of the A and B samples of the span, each against its own value at the end of TRAIN
    kTapHalves = 0,
    // one centroid over both halves of the span against its value at the end of TRAIN
    kTapSingle = 1,
    // one centroid over the test span, no move below the floor, a reversal needs reverse_threshold
    kTapFollow = 2,
    // centroids per half and per tap parity on the widened span, each taken once its half holds energy
    kTapParity = 3,
    // the kTapFollow centroid less the shift that a B delay error gives it, the error fitted per finger
    kTapImage = 4,
};

struct Tracking {
    int mode = kTrackWindow;
    int64_t threshold = kElWindowThresholdReset;
    int window = kElWindow;
    // Af is taken after the update of the symbol this many symbols before the window end
    int lead = kElLead;
    int floor_shift = kElFloorShift;
    int reverse_shift = kElReverseShift;

    // analysis variants, neither in the specification nor in the RTL
    // a reversal is refused until this many windows have ended since the finger's last move decision
    int dwell = 0;
    // a move against the known clock offset is refused
    bool one_way = false;
    // taps follow the known clock offset from the estimate centre instead of the early-late test
    bool genie = false;
    double genie_drift = 0.0;

    // running template: R moves 2^-shift of the way to d H per symbol and keeps fraction bits below the sample LSB
    int running_shift = 7;
    int running_fraction = 10;
    // centroid test once per window, on R after the update of the symbol lead symbols before the window end,
    // against a threshold in sixteenths of a sample
    int centroid_window = 32;
    int centroid_lead = 16;
    int centroid_threshold = 4;
    // span energy from R^2 or from |R|, and a floor under the span energy from finger 0 at the end of TRAIN
    bool centroid_magnitude = false;
    int centroid_floor_shift = 3;
    // the entry that enters R at a tap move starts from the sample of that symbol instead of zero
    bool edge_sample = false;
    // a finger below the floor at the end of TRAIN takes its reference later, once its span energy reaches the
    // floor
    bool freeze_weak = false;
    // analysis variants: no move brings two taps closer than 2, and the reference energies shift with the tap
    // like R with the reference centroids taken again from them
    bool spacing = false;
    bool shift_reference = false;
    // a move needs the span one sample on to lie nearer the reference by more than the hysteresis (sixteenths)
    bool centroid_compare = true;
    int centroid_hysteresis = 2;
    // both moments of the comparison taken over the energy of the span as it is, so the test has no division;
    // false divides each moment by its own energy
    bool centroid_common = true;
    // the first window whose snapshot is tested (the RTL's shared unit needs 1)
    int centroid_first_window = 0;
    // a finger holds its tap while its prompt energy is below its reference energy >> fade_shift (-1: never)
    int fade_shift = -1;
    // analysis variant: the pilot chip goes on as the known chip until the delimiter is found
    bool pilot_until_delimiter = false;
    // the channel estimate starts this many samples earlier, so the path selection sees 17 + before windows
    int estimate_before = 0;
    // the tap test runs on its own running template over the span widened by this many samples on each side
    int test_margin = 0;
    // tap test of the running rule (TapTest); kTapHalves is the rule of the specification
    int tap_test = 0;
    // kTapFollow: a finger that was below the floor at the end of TRAIN never moves
    bool floor_hold = false;
    // kTapFollow to kTapImage: a move against the finger's last move needs an offset of reverse_threshold
    // sixteenths, and its first move first_threshold (0: centroid_threshold)
    int reverse_threshold = 16;
    int first_threshold = 0;
    // kTapParity and kTapImage: no test for hold_windows windows after a move
    int hold_windows = 8;
    // kTapParity: a half takes part once it holds 2^-share_shift of the span energy
    int share_shift = 2;
    // kTapImage: the fitted B delay error lies within image_reach, and one other than 0 is taken only when it
    // leaves at most 1 / (1 + image_gain) of the spread of the moment changes
    int image_reach = 5;
    int image_gain = 1;
    // analysis variant: a detection is dropped, and search restarts as after a frame end, when more than this many
    // decisions of the first code period of TRAIN differ from the known chips (0: never)
    int train_check = 0;
    // analysis variant of kTapHalves: a half holding less than 2^-weak_half of the span energy at the end of TRAIN
    // takes the centroid of the whole span as its reference (-1: never)
    int weak_half = -1;
};

inline Tracking windowed_tracking() { return Tracking{}; }

inline Tracking running_tracking()
{
    Tracking tracking;
    tracking.mode = kTrackRunning;
    tracking.centroid_lead = 24;
    tracking.centroid_first_window = 1;
    return tracking;
}

// the running rule with one centroid over a span widened by 4 samples on each side for the tap test, the floor
// held, and a reversal needing a whole sample; not in the specification
inline Tracking follow_tracking()
{
    Tracking tracking = running_tracking();
    tracking.tap_test = kTapFollow;
    tracking.test_margin = 4;
    tracking.floor_hold = true;
    return tracking;
}

// the rule of the present RTL
inline Tracking absolute_tracking(int64_t threshold = kElThresholdReset)
{
    Tracking tracking;
    tracking.mode = kTrackAbsolute;
    tracking.threshold = threshold;
    return tracking;
}

template <class Math> class Back {
public:
    using Value = typename Math::Value;

    Back();
    // a bare register value selects the absolute rule, which is the one the RTL implements
    explicit Back(int64_t threshold);
    explicit Back(const Tracking &tracking);
    BackOutput<Math> step(const FrontOutput<Math> &front);
    // deframer result for the decision of the last step
    void feedback(bool sfd, bool end);

    int state() const { return state_; }
    const EstimateReport &estimate() const { return report_; }
    const FingerReport &fingers() const { return finger_report_; }
    int64_t tap_moves() const { return tap_moves_; }
    const std::array<int, kFingers> &finger_moves() const { return finger_moves_; }
    int min_tap() const { return min_tap_; }
    int max_tap() const { return max_tap_; }
    void reset_tap_range() { min_tap_ = kTapMax; max_tap_ = 0; }
    // running rule: R of every finger, with Tracking::running_fraction bits below the sample LSB in the fixed receiver
    const std::array<std::array<Value, 6>, kFingers> &running_template() const { return running_; }
    // running rule with a widened test span: the test's own running template
    const std::array<std::array<Value, kTestSpanMax>, kFingers> &test_template() const { return wide_; }
    // running rule, fixed receiver: record writes whose template entry or weight was saturated
    int64_t template_saturations() const { return template_saturations_; }
    int64_t weight_saturations() const { return weight_saturations_; }
    // detections dropped by Tracking::train_check
    int64_t train_drops() const { return train_drops_; }

private:
    struct FingerSet {
        std::array<int, kFingers> tap{};
        std::array<std::array<Value, kSegment>, kFingers> segment{};
        std::array<Value, kFingers> weight{};
    };

    void select_paths();
    void update(int64_t n, int d, const std::array<Value, kFingers> &early,
                const std::array<Value, kFingers> &prompt, const std::array<Value, kFingers> &late);
    void follow_drift(int64_t n, int i);
    void update_running(int64_t n, int d, const FingerSet &record, const std::array<Value, kFingers> &prompt);
    Value span_energy(Value running) const;
    double centroid_offset(int i) const;
    Value centroid_measure(int i, int shift) const;
    Value centroid_moment(int i, int shift, Value &total) const;
    bool faded(int i) const;
    void centroid_reference(int i);
    void centroid_centres(int i);
    Value template_entry(Value running);
    void update_wide(int i, int moved, int tap, int d);
    void wide_reference(int i);
    int wide_test(int i);
    int follow_test(int i);
    int parity_test(int i);
    int image_test(int i);
    Value image_moment(int i, int shift, Value &total, Value &odd) const;
    Value divide(Value numerator, Value denominator);
    Value wide_moment(int i, int shift, Value &total) const;

    Tracking tracking_;
    double float_threshold_ = 0.0;
    int state_ = kAlign;
    int64_t n_ = -1;
    std::array<SymbolOf<Math>, 3> history_{};

    int q_ = 0, p_ = 0, e_ = 0, delta_ = 0, shift_ = 0, weight_shift_ = 0;
    int64_t n_det_ = 0, n_s_ = -1, n_t_ = -1, n_f_ = -1, n_e_ = -1;
    bool sfd_seen_ = false;
    int active_ = 0;
    std::array<Value, kSamples + kEstimateBeforeMax> h_{};

    // tap store: two banks, an update pipeline feeding the shadow bank
    std::array<FingerSet, 2> bank_{};
    int select_ = 0;
    std::array<FingerSet, kUpdateLag> pipeline_{};
    std::array<bool, kUpdateLag> pipeline_valid_{};

    // update state
    FingerSet live_{};
    std::array<Value, kFingers> amplitude_{}, accumulator_{}, bias_sum_{}, bias_{};
    std::array<double, kFingers> window_limit_{}, tested_limit_{};
    std::array<Value, kFingers> tested_sum_{};
    bool window_end_ = false;
    Value amplitude_floor_ = 0;

    // running template and centroid references, A then B
    std::array<std::array<Value, 6>, kFingers> running_{};
    std::array<int, kFingers> running_tap_{};
    std::array<std::array<Value, 2>, kFingers> centre_{};
    std::array<int, kFingers> pending_move_{};
    std::array<double, kFingers> centroid_{};
    bool centroid_test_ = false;
    std::array<bool, kFingers> tested_{};
    std::array<Value, kFingers> tested_energy_{}, tested_even_{};
    Value energy_floor_ = 0;
    std::array<Value, kFingers> reference_energy_{};
    std::array<bool, kFingers> armed_{};
    // moment and divisor of the test at the snapshot of this window, reported at its end
    std::array<Value, kFingers> test_moment_{};
    std::array<Value, kFingers> test_divisor_{};
    std::array<std::array<Value, 6>, kFingers> reference_profile_{};
    // running template of the widened test span and its reference centroids
    std::array<std::array<Value, kTestSpanMax>, kFingers> wide_{};
    std::array<std::array<Value, 2>, kFingers> wide_centre_{};
    // kTapParity: centroid per half and tap parity in sixteenths, whether it is taken, the windows still held
    // after a move, and the offset that decided the last move
    std::array<std::array<std::array<Value, 2>, 2>, kFingers> parity_centre_{};
    std::array<std::array<std::array<bool, 2>, 2>, kFingers> parity_valid_{};
    std::array<int, kFingers> parity_hold_{};
    std::array<bool, kFingers> parity_capture_{};
    std::array<Value, kFingers> parity_offset_{};
    // kTapImage: span and B energy at the end of TRAIN, the last test, and the fit of the centroid against the
    // B share
    struct ImageFit {
        double energy = 0, odd = 0;
        bool last_valid = false;
        double last_moment = 0, last_energy = 0, last_odd = 0;
        double count = 0, sum_moment = 0, sum_share = 0, sum_product = 0, sum_square = 0, sum_moment_square = 0;
        int error = 0;
    };
    std::array<ImageFit, kFingers> image_{};
    int64_t template_saturations_ = 0, weight_saturations_ = 0;
    int train_misses_ = 0;
    int64_t train_drops_ = 0;
    std::array<int, kFingers> initial_tap_{}, last_move_{}, windows_since_move_{};
    std::array<int, kFingers> finger_moves_{};
    int64_t tap_moves_ = 0;
    int min_tap_ = kTapMax, max_tap_ = 0;
    bool search_request_ = false;
    bool end_pending_ = false;
    bool abort_pending_ = false;

    EstimateReport report_;
    FingerReport finger_report_;
};

// deframer
enum FrameStatus : int { kFrameGood = 0, kFrameHeaderError = 1, kFrameCrcError = 2, kFrameNoDelimiter = 3 };
const char *frame_status_name(int status);

struct Frame {
    int status = kFrameGood;
    int length = 0;
    std::vector<uint8_t> payload;
    int64_t sfd_symbol = -1;
    int64_t end_symbol = -1;
};

struct DeframerEvent {
    bool sfd = false;
    bool end = false;
    bool frame_valid = false;
    Frame frame;
};

class Deframer {
public:
    DeframerEvent push(int64_t n, bool dec_valid, int bit, bool start, bool abort);

private:
    enum Phase { kIdle, kHunt, kFields };
    Phase phase_ = kIdle;
    uint32_t window_ = 0;
    int seen_ = 0;
    std::vector<int> bits_;
    int length_ = 0;
    int64_t sfd_symbol_ = -1;
};

// front, back and deframer chained as in the core
template <class Math> class Receiver {
public:
    Receiver(const FrontConfig &front_config, int64_t threshold);
    Receiver(const FrontConfig &front_config, const Tracking &tracking);
    // returns true when a frame left the deframer at this symbol
    bool step(const typename Math::Value *a_word, const typename Math::Value *b_word, Frame &frame);

    Front<Math> front;
    Back<Math> back;
    Deframer deframer;
    FrontOutput<Math> last_front;
    BackOutput<Math> last_back;

private:
    bool search_start_ = false;
};

using FixedFront = Front<FixedMath>;
using FixedBack = Back<FixedMath>;
using FixedReceiver = Receiver<FixedMath>;
using FloatReceiver = Receiver<FloatMath>;

// a stream of frames with gaps, as one burst
struct StreamFrame {
    std::vector<uint8_t> payload;
    FrameFaults faults;
    int gap_chips = 200;
};
Burst stream_burst(const std::vector<StreamFrame> &frames, double start, int lead_chips);

std::vector<uint8_t> random_payload(Random &random, int length);

// receiver runs over ADC streams
struct FrameInfo {
    Frame frame;
    EstimateReport estimate;
    int min_tap = 0, max_tap = 0;
    int64_t tap_moves = 0;
    std::array<int, kFingers> finger_moves{};
};

struct RunOptions {
    FrontConfig front;
    Tracking tracking;
    bool auto_trim = false;
    int trim_a = 0, trim_b = 0;
    long start = 0;
};

template <class Math> using Observer = void (*)(void *context, const FrontOutput<Math> &, const BackOutput<Math> &);

template <class Math> struct RunHooks {
    Observer<Math> observer = nullptr;
    void *context = nullptr;
};

std::vector<FrameInfo> run_fixed(const AdcStreams &streams, const RunOptions &options,
                                 const RunHooks<FixedMath> &hooks = {}, int64_t *detections = nullptr);
std::vector<FrameInfo> run_float(const AdcStreams &streams, const RunOptions &options,
                                 const RunHooks<FloatMath> &hooks = {}, int64_t *detections = nullptr);

// one frame through both receivers, as the FER tool runs it
struct TrialSpec {
    const Response *response = nullptr;
    double ebn0_db = 12.0;
    double ppm = 0.0;
    int length = 1500;
    uint64_t seed = 1;
    Tracking tracking;
    int factor = kAcqFactorReset;
    bool fixed = true;
    bool floating = true;
    double gain_spread = 0.03;
    double offset_spread = 3.0;
    // align on an earlier preamble as after a start, and run the frame again with the B delay found
    bool self_align = false;
    FrontConfig front;
};

struct TrialResult {
    bool fixed_good = false, float_good = false;
    FrameInfo fixed_info, float_info;
    int fixed_frames = 0, float_frames = 0;

    // self_align only; found_offset is kNoAlignment when no preamble was detected
    static constexpr int kNoAlignment = 99;
    int true_offset = 0, found_offset = 0;
    bool fixed_self_good = false, float_self_good = false;
    FrameInfo fixed_self_info, float_self_info;
    int fixed_self_frames = 0, float_self_frames = 0;
    bool resynthesized = false;
};

TrialResult run_trial(const TrialSpec &spec);

// runs work(0 .. jobs-1) on a pool of threads
void parallel_for(int jobs, int threads, const std::function<void(int)> &work);
int default_threads();

}  // namespace uwb
