// Floating-point reference and quantization error
#include <cmath>

#include "bits.hpp"
#include "rts_reference.hpp"

namespace rts {

namespace {

struct ContinuousScatterer {
    double delay = 0;       // samples
    double phase0 = 0;      // cycles
    double rate = 0;        // cycles per sample
    double weight = 0;      // linear
};

ContinuousScatterer continuous_kinematics(const Scenario& scenario, uint64_t timestamp, int scatterer,
                                          bool exact_table_fraction) {
    using Wide = __int128;
    const ObjectSettings& object = scenario.objects[scatterer / kScatterersPerObject];
    const auto& table = scenario.tables[scatterer];

    // Bulk motion is exact in the registers' own formats
    const int64_t dt = sign_extend(timestamp - scenario.t0, 48);
    const uint64_t theta =
        (object.theta0 + static_cast<uint64_t>(static_cast<Wide>(object.f) * dt)) & low_mask(40);
    const uint64_t range =
        (object.r0 + static_cast<uint64_t>(static_cast<Wide>(object.v) * dt)) & low_mask(56);

    const int i = static_cast<int>(theta >> 32);
    const int j = (i + 1) % kTableEntries;
    const double frac = exact_table_fraction ? static_cast<double>(theta & low_mask(32)) / 4294967296.0
                                             : static_cast<double>((theta >> 16) & 0xffff) / 65536.0;

    const double disp_i = static_cast<double>(sign_extend(static_cast<uint32_t>(table[i].disp), 18));
    const double disp_j = static_cast<double>(sign_extend(static_cast<uint32_t>(table[j].disp), 18));
    const double amp_i = static_cast<double>(sign_extend(static_cast<uint32_t>(table[i].amp), 18));
    const double amp_j = static_cast<double>(sign_extend(static_cast<uint32_t>(table[j].amp), 18));

    const double disp = (disp_i + (disp_j - disp_i) * frac) / 256.0;
    const double amp = (amp_i + (amp_j - amp_i) * frac) / 131072.0;

    // Whole and fractional range apart, so the phase keeps its precision
    const double range_whole = static_cast<double>(range >> 32);
    const double range_fraction = static_cast<double>(range & low_mask(32)) / 4294967296.0;
    const double rs = range_whole + range_fraction + disp;

    ContinuousScatterer result;
    result.delay = rs * static_cast<double>(scenario.rate_ratio & low_mask(24)) / 17179869184.0;
    result.phase0 = -(range_fraction + disp);
    result.rate = -(static_cast<double>(object.v) + (disp_j - disp_i) / 256.0 * static_cast<double>(object.f)) /
                  4294967296.0;
    result.weight = object.enable ? amp : 0.0;
    return result;
}

double lagrange(int tap, double t) {
    switch (tap) {
        case 0: return -t * (t - 1) * (t - 2) / 6;
        case 1: return (t + 1) * (t - 1) * (t - 2) / 2;
        case 2: return -(t + 1) * t * (t - 2) / 2;
        default: return (t + 1) * t * (t - 1) / 6;
    }
}

}  // namespace

std::vector<std::complex<double>> reference_chirp(const Scenario& scenario, const Chirp& chirp,
                                                  bool exact_table_fraction) {
    const int samples = static_cast<int>(chirp.samples.size());
    std::vector<std::complex<double>> output(samples);
    const double gain = std::ldexp(1.0, 17 - (scenario.gain_shift & 63));
    const double two_pi = 2 * std::acos(-1.0);

    for (int scatterer = 0; scatterer < kScatterers; ++scatterer) {
        const ContinuousScatterer params =
            continuous_kinematics(scenario, chirp.timestamp, scatterer, exact_table_fraction);
        if (params.weight == 0)
            continue;

        const double whole = std::floor(params.delay);
        const int delay = static_cast<int>(whole);
        const double t = 1.0 - (params.delay - whole);
        double coefficient[4];
        for (int tap = 0; tap < 4; ++tap)
            coefficient[tap] = lagrange(tap, t);

        for (int n = 0; n < samples; ++n) {
            const int m = n - delay - 1;
            std::complex<double> value = 0;
            for (int tap = 0; tap < 4; ++tap) {
                const int index = m - 1 + tap;
                if (index >= 0 && index < samples)
                    value += coefficient[tap] *
                             std::complex<double>(chirp.samples[index].i, chirp.samples[index].q);
            }
            const double phase = params.phase0 + params.rate * n;
            const double cycles = phase - std::floor(phase);
            output[n] += value * std::polar(params.weight * gain, two_pi * cycles);
        }
    }
    return output;
}

double quantization_error_db(const Scenario& scenario, const std::vector<Frame>& frames,
                             bool exact_table_fraction) {
    double error_power = 0;
    double reference_power = 0;
    for (const Frame& frame : frames) {
        for (const Chirp& chirp : frame.chirps) {
            const auto reference = reference_chirp(scenario, chirp, exact_table_fraction);
            const ChirpEcho echo = echo_chirp(scenario, chirp);
            for (size_t n = 0; n < reference.size(); ++n) {
                const std::complex<double> model(echo.samples[n].i, echo.samples[n].q);
                error_power += std::norm(model - reference[n]);
                reference_power += std::norm(reference[n]);
            }
        }
    }
    return 10 * std::log10(error_power / reference_power);
}

}  // namespace rts
