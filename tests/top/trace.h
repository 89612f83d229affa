#pragma once

#include "uwb_model.hpp"

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "svdpi.h"

namespace tb {

struct ModelFrame {
    std::vector<uint8_t> payload;
    double end_ps = 0;
    int sequence = 0;
    std::array<int, uwb::kFingers> energy{};
    std::array<int, uwb::kFingers> offset{};
};

// the bit-exact model run on the words and symbols that the RTL produced
class TraceChecker {
public:
    TraceChecker();
    void configure(int factor, int64_t threshold);
    void core_reset(bool asserted);
    void fifo_words(const svBitVecVal *a_word, const svBitVecVal *b_word);
    void symbol(const svBitVecVal *symbol, int c31, int det_valid, int det_q, int det_p, int det_peak, int aligned,
                int b_delay, double time_ps);
    void rtl_trace(int symbol_number, int z, int bit, const svBitVecVal *taps, const svBitVecVal *weights, int window,
                   const svBitVecVal *sums, const svBitVecVal *limits, const svBitVecVal *running);
    void finish();

    std::vector<std::string> failures;
    std::vector<ModelFrame> model_frames;
    long compared = 0;
    long windows = 0;
    long symbols = 0;
    long tap_moves = 0;
    long model_good = 0;
    long model_header_errors = 0;
    long model_crc_errors = 0;
    int worst_lag = 0;
    int last_b_delay = -1;
    int expected_b_delay = -1;
    bool started = false;

private:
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
    struct Move {
        int64_t n;
        int finger;
        int from;
        int to;
    };

    void restart();
    void fail(const std::string &text);

    int factor_ = uwb::kAcqFactorReset;
    int64_t threshold_ = uwb::kElWindowThresholdReset;
    uwb::FixedFront *front_ = nullptr;
    uwb::FixedBack *back_ = nullptr;
    uwb::Deframer *deframer_ = nullptr;
    bool in_reset_ = false;
    bool search_start_ = false;
    int64_t n_ = 0;
    std::deque<std::array<int64_t, 20>> words_;
    std::deque<Entry> model_;
    std::vector<Move> model_moves_;
    std::array<int, uwb::kFingers> rtl_taps_{};
    std::array<int64_t, uwb::kFingers> rtl_tap_since_{};
    std::array<int, uwb::kFingers> rtl_tap_before_{};
    int64_t rtl_last_ = -1;
    bool rtl_have_taps_ = false;
    int mismatches_ = 0;
};

} // namespace tb
