// Echo lanes and combiner
#include "bits.hpp"
#include "rts_model.hpp"

namespace rts {

ChirpEcho echo_chirp(const Scenario& scenario, const Chirp& chirp) {
    const int samples = static_cast<int>(chirp.samples.size());
    const auto params = kinematics_all(scenario, chirp.timestamp);
    std::vector<int64_t> sum_i(samples, 0);
    std::vector<int64_t> sum_q(samples, 0);

    for (const ScattererParams& scatterer : params) {
        // A zero weight adds exactly zero, so the term can be left out.
        if (scatterer.weight == 0)
            continue;

        int64_t coefficient[4];
        for (int tap = 0; tap < 4; ++tap)
            coefficient[tap] = interpolation_coefficient(tap, scatterer.fraction);

        for (int n = 0; n < samples; ++n) {
            // Gather and interpolation
            const int m = n - scatterer.delay - 1;
            int64_t acc_i = 0;
            int64_t acc_q = 0;
            for (int tap = 0; tap < 4; ++tap) {
                const int index = m - 1 + tap;
                if (index < 0 || index >= samples)
                    continue;
                acc_i += coefficient[tap] * chirp.samples[index].i;
                acc_q += coefficient[tap] * chirp.samples[index].q;
            }
            const int64_t u_i = floor_shift(acc_i + (1 << 15), 16);
            const int64_t u_q = floor_shift(acc_q + (1 << 15), 16);

            // Rotation
            const uint32_t phase = scatterer.phase0 + static_cast<uint32_t>(n) * scatterer.step;
            int32_t sine = 0;
            int32_t cosine = 0;
            sine_cosine(phase, sine, cosine);
            const int64_t r_i = floor_shift(u_i * cosine - u_q * sine + (1 << 16), 17);
            const int64_t r_q = floor_shift(u_i * sine + u_q * cosine + (1 << 16), 17);

            // Weight and sum
            sum_i[n] += r_i * scatterer.weight;
            sum_q[n] += r_q * scatterer.weight;
        }
    }

    // Combiner
    ChirpEcho echo;
    echo.samples.resize(samples);
    const int gain_shift = scenario.gain_shift & 63;
    const int64_t half = gain_shift > 0 ? int64_t{1} << (gain_shift - 1) : 0;
    for (int n = 0; n < samples; ++n) {
        const int64_t scaled_i = floor_shift(sum_i[n] + half, gain_shift);
        const int64_t scaled_q = floor_shift(sum_q[n] + half, gain_shift);
        const int64_t out_i = saturate(scaled_i, -8192, 8191);
        const int64_t out_q = saturate(scaled_q, -8192, 8191);
        if (out_i != scaled_i || out_q != scaled_q)
            ++echo.saturated;
        echo.samples[n].i = static_cast<int16_t>(out_i);
        echo.samples[n].q = static_cast<int16_t>(out_q);
    }
    return echo;
}

std::vector<ChirpEcho> echo_frame(const Scenario& scenario, const Frame& frame) {
    std::vector<ChirpEcho> echoes;
    echoes.reserve(frame.chirps.size());
    for (const Chirp& chirp : frame.chirps)
        echoes.push_back(echo_chirp(scenario, chirp));
    return echoes;
}

}  // namespace rts
