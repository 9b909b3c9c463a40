// Expected values worked out from the specification's text, apart from the model's code
#pragma once

#include <cstdint>
#include <vector>

#include "rts_model.hpp"

namespace expected {

constexpr uint64_t mask(int bits) { return bits >= 64 ? ~0ull : (1ull << bits) - 1; }

int64_t sign_extend(uint64_t value, int bits);

// value >>> bits, as floor(value / 2^bits)
int64_t floor_shift(int64_t value, int bits);

// h[tap][fraction], Lagrange weights in exact rational arithmetic
int32_t coefficient(int tap, int fraction);

// T[index] in long double, and how far its scaled sine sits from a rounding tie
int32_t quarter_sine(int index);
double quarter_sine_tie_distance(int index);

void sine_cosine(uint32_t phase, int32_t& sine, int32_t& cosine);

rts::ScattererParams kinematics(const rts::Scenario& scenario, uint64_t timestamp, int scatterer);

// Sum of every scatterer's term before the combiner
void lane_sums(const rts::Scenario& scenario, const rts::Chirp& chirp, std::vector<int64_t>& sum_i,
               std::vector<int64_t>& sum_q);

rts::ChirpEcho echo(const rts::Scenario& scenario, const rts::Chirp& chirp);

// Frame rules of the capture for changes sorted by cycle, each with FRAME_GAP
// above CAPTURE_OFFSET + N, N of 6 or more and the capture enabled, where no
// chirp can overrun and a whole frame's last window ends before its gap
rts::CaptureResult capture(const std::vector<rts::CaptureChange>& changes, uint64_t first_timestamp,
                           const std::vector<bool>& trigger, const std::vector<rts::Sample>& samples);

// Deterministic pseudo-random numbers for the sweeps
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed * 0x9e3779b97f4a7c15ull + 1) {}
    uint64_t next();
    uint64_t bits(int count) { return next() & mask(count); }
    int64_t between(int64_t low, int64_t high);

private:
    uint64_t state_;
};

}  // namespace expected
