#pragma once

#include "core_case.h"

#include <string>

namespace tb {

// every error belongs to one named check of the case, so a known miss can name the check that fails
void check_declare(const std::string &check);
void check_error(const std::string &check, const std::string &text);

void cases_stimulus(CoreCase &stimulus);
void cases_receiver(uwb::FrontConfig &config, uwb::Tracking &tracking);
void cases_model(const uwb::BackOutput<uwb::FixedMath> &out, const uwb::FixedBack &back,
                 const uwb::DeframerEvent &event);
void cases_trace(int symbol, int z, const std::array<int, uwb::kFingers> &taps,
                 const std::array<int, uwb::kFingers> &weights,
                 const std::array<std::array<int64_t, 6>, uwb::kFingers> &running);

} // namespace tb
