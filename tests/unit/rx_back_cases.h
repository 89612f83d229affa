#pragma once

#include "core_case.h"

namespace tb {

void cases_stimulus(CoreCase &stimulus);
void cases_receiver(uwb::FrontConfig &config, uwb::Tracking &tracking);
void cases_model(const uwb::BackOutput<uwb::FixedMath> &out, const uwb::FixedBack &back,
                 const uwb::DeframerEvent &event);
void cases_trace(int symbol, int z, const std::array<int, uwb::kFingers> &taps,
                 const std::array<int, uwb::kFingers> &weights,
                 const std::array<std::array<int64_t, 6>, uwb::kFingers> &running);

} // namespace tb
