#pragma once

#include "uwb_model.hpp"

#include <cstdlib>
#include <string>

// the tap test of follow_tracking() on top of the running options given so far
inline void follow_options(uwb::Tracking &tracking)
{
    const uwb::Tracking follow = uwb::follow_tracking();
    tracking.tap_test = follow.tap_test;
    tracking.test_margin = follow.test_margin;
    tracking.floor_hold = follow.floor_hold;
}

// options of the running rule shared by the tools; returns false when arg is not one of them
inline bool running_option(const std::string &arg, int &i, int argc, char **argv, uwb::Tracking &tracking)
{
    const bool more = i + 1 < argc;
    auto number = [&] { return std::atoi(argv[++i]); };
    if (arg == "--running-shift" && more)
        tracking.running_shift = number();
    else if (arg == "--running-fraction" && more)
        tracking.running_fraction = number();
    else if (arg == "--centroid-window" && more)
        tracking.centroid_window = number();
    else if (arg == "--centroid-lead" && more)
        tracking.centroid_lead = number();
    else if (arg == "--first-window" && more)
        tracking.centroid_first_window = number();
    else if (arg == "--centroid-threshold" && more)
        tracking.centroid_threshold = number();
    else if (arg == "--centroid-hysteresis" && more)
        tracking.centroid_hysteresis = number();
    else if (arg == "--centroid-floor" && more)
        tracking.centroid_floor_shift = number();
    else if (arg == "--fade-shift" && more)
        tracking.fade_shift = number();
    else if (arg == "--estimate-before" && more)
        tracking.estimate_before = number();
    else if (arg == "--tap-test" && more) {
        const std::string name = argv[++i];
        const char *const names[] = {"halves", "single", "follow", "parity", "image"};
        tracking.tap_test = -1;
        for (int k = 0; k < 5; ++k)
            if (name == names[k])
                tracking.tap_test = k;
    } else if (arg == "--test-margin" && more)
        tracking.test_margin = number();
    else if (arg == "--floor-hold")
        tracking.floor_hold = true;
    else if (arg == "--reverse-threshold" && more)
        tracking.reverse_threshold = number();
    else if (arg == "--first-threshold" && more)
        tracking.first_threshold = number();
    else if (arg == "--hold-windows" && more)
        tracking.hold_windows = number();
    else if (arg == "--share-shift" && more)
        tracking.share_shift = number();
    else if (arg == "--image-reach" && more)
        tracking.image_reach = number();
    else if (arg == "--image-gain" && more)
        tracking.image_gain = number();
    else if (arg == "--genie")
        tracking.genie = true;
    else if (arg == "--train-check" && more)
        tracking.train_check = number();
    else if (arg == "--weak-half" && more)
        tracking.weak_half = number();
    else if (arg == "--centroid-magnitude")
        tracking.centroid_magnitude = true;
    else if (arg == "--edge-sample")
        tracking.edge_sample = true;
    else if (arg == "--no-freeze")
        tracking.freeze_weak = false;
    else if (arg == "--no-compare")
        tracking.centroid_compare = false;
    else if (arg == "--divided")
        tracking.centroid_common = false;
    else if (arg == "--spacing")
        tracking.spacing = true;
    else if (arg == "--shift-reference")
        tracking.shift_reference = true;
    else
        return false;
    return true;
}

inline bool running_options_valid(const uwb::Tracking &tracking)
{
    return tracking.running_shift >= 1 && tracking.running_fraction >= 8 && tracking.running_fraction <= 18 &&
           tracking.centroid_lead >= 0 && tracking.centroid_lead < tracking.centroid_window &&
           tracking.estimate_before >= 0 && tracking.estimate_before <= uwb::kEstimateBeforeMax &&
           tracking.centroid_floor_shift >= 0 && tracking.centroid_floor_shift < 30 &&
           tracking.test_margin >= 0 && 6 + 2 * tracking.test_margin <= uwb::kTestSpanMax && tracking.tap_test >= 0 &&
           (tracking.test_margin > 0 || (tracking.tap_test != uwb::kTapParity && tracking.tap_test != uwb::kTapImage)) &&
           tracking.share_shift >= 0 && tracking.share_shift < 8 && tracking.hold_windows >= 0 &&
           tracking.image_reach >= 0 && tracking.image_gain >= 0 && tracking.train_check >= 0 &&
           tracking.train_check < uwb::kCodeLength && tracking.weak_half >= -1 && tracking.weak_half < 16;
}

constexpr const char *kRunningUsage =
    "           running rule: [--running-shift M] [--running-fraction F] [--centroid-window W]\n"
    "           [--centroid-lead K] [--first-window N] [--centroid-threshold T] [--centroid-hysteresis H] [--centroid-floor S]\n"
    "           [--fade-shift S] [--estimate-before B] [--centroid-magnitude] [--edge-sample] [--no-freeze]\n"
    "           [--no-compare] [--spacing] [--shift-reference] [--divided]\n"
    "           [--tap-test halves|single|follow|parity|image] [--test-margin L] [--floor-hold] [--reverse-threshold T]\n"
    "           [--first-threshold T] [--hold-windows N] [--share-shift S] [--image-reach E] [--image-gain G] [--genie]\n"
    "           [--train-check N] [--weak-half S]\n";
