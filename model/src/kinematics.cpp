// Per-chirp evaluation of the scatterers
#include <algorithm>

#include "bits.hpp"
#include "rts_model.hpp"

namespace rts {

ScattererParams kinematics(const Scenario& scenario, uint64_t timestamp, int scatterer) {
    using Wide = __int128;
    const ObjectSettings& object = scenario.objects[scatterer / kScatterersPerObject];
    const auto& table = scenario.tables[scatterer];

    const int64_t dt = sign_extend(timestamp - scenario.t0, 48);

    // Products of up to 80 bits, of which only the low bits survive the modulus
    const uint64_t theta =
        (object.theta0 + static_cast<uint64_t>(static_cast<Wide>(object.f) * dt)) & low_mask(40);
    const uint64_t range =
        (object.r0 + static_cast<uint64_t>(static_cast<Wide>(object.v) * dt)) & low_mask(56);

    const int i = static_cast<int>(theta >> 32);
    const int j = (i + 1) % kTableEntries;
    const int64_t frac = static_cast<int64_t>((theta >> 16) & 0xffff);

    const int64_t disp_i = sign_extend(static_cast<uint32_t>(table[i].disp), 18);
    const int64_t disp_j = sign_extend(static_cast<uint32_t>(table[j].disp), 18);
    const int64_t amp_i = sign_extend(static_cast<uint32_t>(table[i].amp), 18);
    const int64_t amp_j = sign_extend(static_cast<uint32_t>(table[j].amp), 18);

    const int64_t dd = disp_j - disp_i;
    const int64_t disp = disp_i * 65536 + dd * frac;
    const int64_t amp = floor_shift(amp_i * 65536 + (amp_j - amp_i) * frac, 16);

    const uint64_t rs = (range + static_cast<uint64_t>(disp * 256)) & low_mask(56);
    uint64_t delayq = static_cast<uint64_t>(
        (static_cast<unsigned __int128>(rs >> 16) * (scenario.rate_ratio & low_mask(24))) >> 44);
    delayq = std::min<uint64_t>(delayq, static_cast<uint64_t>(kMaxDelay) * 64);

    const uint32_t rate =
        static_cast<uint32_t>(static_cast<int64_t>(object.v) + floor_shift(dd * object.f, 8));

    ScattererParams params;
    params.delay = static_cast<int>(delayq >> 6);
    params.fraction = static_cast<int>(delayq & 63);
    params.phase0 = static_cast<uint32_t>(0 - rs);
    params.step = 0u - rate;
    params.weight = object.enable ? static_cast<int32_t>(amp) : 0;
    return params;
}

std::array<ScattererParams, kScatterers> kinematics_all(const Scenario& scenario, uint64_t timestamp) {
    std::array<ScattererParams, kScatterers> all;
    for (int scatterer = 0; scatterer < kScatterers; ++scatterer)
        all[scatterer] = kinematics(scenario, timestamp, scatterer);
    return all;
}

}  // namespace rts
