#pragma once

#include "link.h"

#include <cstdio>
#include <string>
#include <vector>

namespace tb {

struct TrainSettings {
    size_t bytes = 1500;
    int min_frames = 20;
    double gap_ps = 2.0e6;
    double chip_ps = 10000.0;
    double rate_limit_bps = 90.0e6;
    double latency_limit_ps = 10.0e6;
    int captures = 0;
    bool cut_capture = false;
};

// a train frame as sent on air and as found at the RGMII pins
struct TrainFrame {
    int index = 0;
    double first_ps = 0;
    double end_ps = 0;
    double rgmii_ps = -1;
    int parts = 0;
};

// a capture read out while the train runs
struct TrainCapture {
    int number = 0;
    int packets = 0;
    int recorded = 0;
    double start_ps = 0;
    double end_ps = 0;
    int frames_during = 0;
    double worst_latency_ps = 0;
    bool whole = false;
};

struct TrainResult {
    std::vector<TrainFrame> frames;
    std::vector<TrainCapture> captures;
    int delivered = 0;
    double rate_bps = 0;
    double span_ps = 0;
    double worst_latency_ps = 0;
    double mean_latency_ps = 0;
    double shortest_gap_ps = 0;
    double longest_gap_ps = 0;
    std::vector<std::string> failures;
};

// the train is every frame whose first pulse comes after ready_ps and whose RGMII deadline is inside the run
std::vector<size_t> select_train(const std::vector<double> &first_ps, const std::vector<double> &end_ps, double ready_ps,
                                 double run_end_ps, double latency_limit_ps);

TrainResult check_train(const std::vector<ExpectedFrame> &expected, const std::vector<double> &first_ps,
                        const std::vector<size_t> &train, const std::vector<ReceivedFrame> &received,
                        const TrainSettings &settings);

// every capture must hold the whole buffer and be read out between the first and last train frame at the pins
void check_train_captures(const std::vector<ReceivedCapture> &received, const TrainSettings &settings,
                          TrainResult &result);

void print_train(const TrainResult &result, FILE *out);

} // namespace tb
