#include "rates.h"

#include <algorithm>
#include <cmath>

namespace tb {

std::vector<size_t> select_train(const std::vector<double> &first_ps, const std::vector<double> &end_ps, double ready_ps,
                                 double run_end_ps, double latency_limit_ps)
{
    std::vector<size_t> train;
    if (ready_ps < 0)
        return train;
    for (size_t i = 0; i < first_ps.size() && i < end_ps.size(); i++)
        if (first_ps[i] >= ready_ps && end_ps[i] + latency_limit_ps <= run_end_ps)
            train.push_back(i);
    return train;
}

TrainResult check_train(const std::vector<ExpectedFrame> &expected, const std::vector<double> &first_ps,
                        const std::vector<size_t> &train, const std::vector<ReceivedFrame> &received,
                        const TrainSettings &settings)
{
    TrainResult result;
    char text[256];
    auto fail = [&result](const char *message) { result.failures.push_back(message); };

    if (int(train.size()) < settings.min_frames) {
        snprintf(text, sizeof text, "train of %zu frames, at least %d needed", train.size(), settings.min_frames);
        fail(text);
    }

    // stimulus: maximum good frames, each gap exactly the nominal one
    result.shortest_gap_ps = 1e18;
    result.longest_gap_ps = 0;
    for (size_t k = 0; k < train.size(); k++) {
        const ExpectedFrame &want = expected[train[k]];
        if (!want.good || want.payload.size() != settings.bytes) {
            snprintf(text, sizeof text, "train frame %d has %zu bytes%s, the train needs good frames of %zu", want.index,
                     want.payload.size(), want.good ? "" : " and a fault", settings.bytes);
            fail(text);
        }
        if (k > 0 && train[k] != train[k - 1] + 1) {
            snprintf(text, sizeof text, "train frames %d and %d are not consecutive", expected[train[k - 1]].index,
                     want.index);
            fail(text);
        }
        if (k + 1 < train.size()) {
            const double gap = first_ps[train[k + 1]] - want.end_ps - settings.chip_ps;
            result.shortest_gap_ps = std::min(result.shortest_gap_ps, gap);
            result.longest_gap_ps = std::max(result.longest_gap_ps, gap);
            if (std::fabs(gap - settings.gap_ps) > 500.0) {
                snprintf(text, sizeof text, "gap after train frame %d is %.3f us, the train needs %.3f us", want.index,
                         gap * 1e-6, settings.gap_ps * 1e-6);
                fail(text);
            }
        }
    }
    if (train.size() < 2)
        result.shortest_gap_ps = 0;

    // each train frame at the pins, once
    std::vector<bool> used(received.size(), false);
    double latency_sum = 0;
    for (size_t k = 0; k < train.size(); k++) {
        const ExpectedFrame &want = expected[train[k]];
        TrainFrame frame;
        frame.index = want.index;
        frame.first_ps = first_ps[train[k]];
        frame.end_ps = want.end_ps;
        for (size_t r = 0; r < received.size(); r++)
            if (!used[r] && received[r].payload == want.payload) {
                used[r] = true;
                frame.rgmii_ps = received[r].start_ps;
                frame.parts = received[r].parts;
                break;
            }
        if (frame.rgmii_ps < 0) {
            snprintf(text, sizeof text, "train frame %d ending at %.3f us never reached RGMII", want.index,
                     want.end_ps * 1e-6);
            fail(text);
        } else {
            const double latency = frame.rgmii_ps - frame.end_ps;
            result.delivered++;
            latency_sum += latency;
            result.worst_latency_ps = std::max(result.worst_latency_ps, latency);
            if (latency > settings.latency_limit_ps) {
                snprintf(text, sizeof text, "train frame %d started on RGMII %.3f us after its last pulse", want.index,
                         latency * 1e-6);
                fail(text);
            }
        }
        result.frames.push_back(frame);
    }
    if (result.delivered > 0)
        result.mean_latency_ps = latency_sum / result.delivered;

    // payload rate from the first to the last delivered train frame, start to start
    std::vector<const TrainFrame *> arrived;
    for (const TrainFrame &frame : result.frames)
        if (frame.rgmii_ps >= 0)
            arrived.push_back(&frame);
    if (arrived.size() < 2) {
        fail("fewer than two train frames at the pins, so no rate");
        return result;
    }
    std::sort(arrived.begin(), arrived.end(),
              [](const TrainFrame *a, const TrainFrame *b) { return a->rgmii_ps < b->rgmii_ps; });
    result.span_ps = arrived.back()->rgmii_ps - arrived.front()->rgmii_ps;
    const double bits = 8.0 * double(settings.bytes) * double(arrived.size() - 1);
    result.rate_bps = result.span_ps > 0 ? bits / (result.span_ps * 1e-12) : 0;
    if (result.rate_bps < settings.rate_limit_bps) {
        snprintf(text, sizeof text, "payload rate %.3f Mb/s over %.3f us at RGMII, below %.1f Mb/s",
                 result.rate_bps * 1e-6, result.span_ps * 1e-6, settings.rate_limit_bps * 1e-6);
        fail(text);
    }
    return result;
}

void check_train_captures(const std::vector<ReceivedCapture> &received, const TrainSettings &settings,
                          TrainResult &result)
{
    char text[256];
    auto fail = [&result](const char *message) { result.failures.push_back(message); };

    // the train at the pins, first to last delivered frame
    double train_first_ps = -1;
    double train_last_ps = -1;
    for (const TrainFrame &frame : result.frames)
        if (frame.rgmii_ps >= 0) {
            if (train_first_ps < 0 || frame.rgmii_ps < train_first_ps)
                train_first_ps = frame.rgmii_ps;
            train_last_ps = std::max(train_last_ps, frame.rgmii_ps);
        }

    int whole = 0;
    for (size_t i = 0; i < received.size(); i++) {
        ReceivedCapture capture = received[i];

        // planted: the first capture one packet and one symbol short, and ending after the train
        if (settings.cut_capture && i == 0) {
            capture.packets--;
            capture.recorded--;
            capture.end_ps = train_last_ps + 1.0e6;
            printf("planted: capture %d cut by one packet and one symbol, its end moved past the train\n",
                   capture.number);
        }

        TrainCapture summary;
        summary.number = capture.number;
        summary.packets = capture.packets;
        summary.recorded = capture.recorded;
        summary.start_ps = capture.start_ps;
        summary.end_ps = capture.end_ps;
        for (const TrainFrame &frame : result.frames)
            if (frame.rgmii_ps >= capture.start_ps && frame.end_ps <= capture.end_ps) {
                summary.frames_during++;
                summary.worst_latency_ps = std::max(summary.worst_latency_ps, frame.rgmii_ps - frame.end_ps);
            }

        bool good = true;
        if (!capture.complete()) {
            snprintf(text, sizeof text, "capture %d not whole, %d of %d packets", capture.number, capture.packets,
                     CAPTURE_PACKETS);
            fail(text);
            good = false;
        }
        if (capture.recorded != CAPTURE_SYMBOLS) {
            snprintf(text, sizeof text, "capture %d holds %d symbols, the train needs %d", capture.number,
                     capture.recorded, CAPTURE_SYMBOLS);
            fail(text);
            good = false;
        }
        if (train_first_ps < 0 || capture.start_ps < train_first_ps || capture.end_ps > train_last_ps) {
            snprintf(text, sizeof text,
                     "capture %d read out from %.3f to %.3f us, not inside the train from %.3f to %.3f us at the pins",
                     capture.number, capture.start_ps * 1e-6, capture.end_ps * 1e-6, train_first_ps * 1e-6,
                     train_last_ps * 1e-6);
            fail(text);
            good = false;
        }
        summary.whole = good;
        whole += good;
        result.captures.push_back(summary);
    }
    if (whole < settings.captures) {
        snprintf(text, sizeof text, "%d whole captures read out during the train, %d needed", whole,
                 settings.captures);
        fail(text);
    }
}

void print_train(const TrainResult &result, FILE *out)
{
    fprintf(out, "train frame  first pulse us  last pulse us  RGMII start us  latency us  parts\n");
    for (const TrainFrame &frame : result.frames) {
        if (frame.rgmii_ps < 0)
            fprintf(out, "%11d  %14.3f  %13.3f  %14s  %10s  %5s\n", frame.index, frame.first_ps * 1e-6,
                    frame.end_ps * 1e-6, "lost", "-", "-");
        else
            fprintf(out, "%11d  %14.3f  %13.3f  %14.3f  %10.3f  %5d\n", frame.index, frame.first_ps * 1e-6,
                    frame.end_ps * 1e-6, frame.rgmii_ps * 1e-6, (frame.rgmii_ps - frame.end_ps) * 1e-6, frame.parts);
    }
    fprintf(out,
            "train: %zu frames, %d delivered, payload rate %.3f Mb/s over %.3f us, latency worst %.3f us mean %.3f us, "
            "gaps %.3f to %.3f us\n",
            result.frames.size(), result.delivered, result.rate_bps * 1e-6, result.span_ps * 1e-6,
            result.worst_latency_ps * 1e-6, result.mean_latency_ps * 1e-6, result.shortest_gap_ps * 1e-6,
            result.longest_gap_ps * 1e-6);
    for (const TrainCapture &capture : result.captures)
        fprintf(out,
                "train capture %d: %d packets, %d symbols, read out from %.3f to %.3f us, %d train frames meanwhile, "
                "their latency worst %.3f us\n",
                capture.number, capture.packets, capture.recorded, capture.start_ps * 1e-6, capture.end_ps * 1e-6,
                capture.frames_during, capture.worst_latency_ps * 1e-6);
}

} // namespace tb
