// Floating-point reference of the echo generator
#pragma once

#include <complex>
#include <vector>

#include "rts_model.hpp"

namespace rts {

// The same kinematics and echo without quantization: the continuous table
// fraction, the exact delay, exact Lagrange interpolation, exact sine and
// cosine, no rounding and no saturation. The result is on the scale of the
// combiner output. With exact_table_fraction false the motion table is read
// at the model's 16-bit fraction, which shows how much of the error that
// fraction causes.
std::vector<std::complex<double>> reference_chirp(const Scenario& scenario, const Chirp& chirp,
                                                  bool exact_table_fraction = true);

// 10 log10 of the error power over the reference power, over every chirp given
double quantization_error_db(const Scenario& scenario, const std::vector<Frame>& frames,
                             bool exact_table_fraction = true);

}  // namespace rts
