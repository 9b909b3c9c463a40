// Scenarios and chirps shared by the tests
#pragma once

#include <cstdint>
#include <vector>

#include "expected.hpp"
#include "rts_model.hpp"

namespace builders {

constexpr uint64_t kT0 = 0x000004000000;

struct Lane {
    int delay = 0;
    int fraction = 0;
    uint32_t phase0 = 0;
    uint32_t step = 0;
    int32_t weight = 0;
};

// Object o, evaluated at kT0, hands scatterer 16o the lane values given. With
// RATE_RATIO 2^22 the delay in 1/64 samples is rs >> 38, so the integer range
// sets D and f, the range's 32 fraction bits set phase0, and V sets the step.
inline void set_lane(rts::Scenario& scenario, int object, const Lane& lane) {
    scenario.rate_ratio = 1u << 22;
    scenario.t0 = kT0;
    rts::ObjectSettings& settings = scenario.objects[object];
    settings.enable = true;
    settings.r0 = (static_cast<uint64_t>(lane.delay * 64 + lane.fraction) << 38) | (0u - lane.phase0);
    settings.v = static_cast<int32_t>(0u - lane.step);
    settings.theta0 = 0;
    settings.f = 0;
    for (rts::TableEntry& entry : scenario.tables[object * 16])
        entry = rts::TableEntry{0, lane.weight};
}

inline rts::Scenario one_lane(const Lane& lane, int gain_shift) {
    rts::Scenario scenario;
    scenario.gain_shift = gain_shift;
    set_lane(scenario, 0, lane);
    return scenario;
}

inline rts::Chirp chirp_of(const std::vector<rts::Sample>& samples) {
    rts::Chirp chirp;
    chirp.timestamp = kT0;
    chirp.samples = samples;
    return chirp;
}

// I only, so the rotation at phase 0 passes I through and leaves Q at zero
inline rts::Chirp real_chirp(const std::vector<int>& values) {
    std::vector<rts::Sample> samples;
    for (int value : values)
        samples.push_back(rts::Sample{static_cast<int16_t>(value), 0});
    return chirp_of(samples);
}

inline std::vector<rts::Sample> real_samples(const std::vector<int>& values) {
    return real_chirp(values).samples;
}

inline std::vector<rts::Sample> random_samples(expected::Random& random, int count, int low, int high) {
    std::vector<rts::Sample> samples(count);
    for (rts::Sample& sample : samples) {
        sample.i = static_cast<int16_t>(random.between(low, high));
        sample.q = static_cast<int16_t>(random.between(low, high));
    }
    return samples;
}

}  // namespace builders
