// Expected values worked out from the specification's text, apart from the model's code
#include "expected.hpp"

#include <algorithm>
#include <cmath>
#include <cstdlib>

namespace expected {

int64_t sign_extend(uint64_t value, int bits) {
    value &= mask(bits);
    if (value >> (bits - 1))
        return static_cast<int64_t>(value) - static_cast<int64_t>(1ull << (bits - 1)) * 2;
    return static_cast<int64_t>(value);
}

int64_t floor_shift(int64_t value, int bits) {
    if (bits >= 63)
        return value < 0 ? -1 : 0;
    const int64_t divisor = int64_t{1} << bits;
    int64_t quotient = value / divisor;
    if (value % divisor != 0 && value < 0)
        --quotient;
    return quotient;
}

// Lagrange weights
int32_t coefficient(int tap, int fraction) {
    static const int nodes[4] = {-1, 0, 1, 2};

    // t = u / 64, so each factor (t - x_j) / (x_k - x_j) is (u - 64 x_j) / (64 (x_k - x_j))
    const int64_t u = 64 - fraction;
    int64_t numerator = 65536;
    int64_t denominator = 1;
    for (int other = 0; other < 4; ++other) {
        if (other == tap)
            continue;
        numerator *= u - 64 * nodes[other];
        denominator *= 64 * (nodes[tap] - nodes[other]);
    }
    if (denominator < 0) {
        numerator = -numerator;
        denominator = -denominator;
    }

    // Round half away from zero
    const int64_t magnitude = (2 * std::llabs(numerator) + denominator) / (2 * denominator);
    return static_cast<int32_t>(numerator < 0 ? -magnitude : magnitude);
}

// Quarter-wave table
namespace {

long double scaled_sine(int index) {
    const long double pi = 3.141592653589793238462643383279502884L;
    return 131071.0L * std::sin(2.0L * pi * (index + 0.5L) / 4096.0L);
}

}  // namespace

int32_t quarter_sine(int index) { return static_cast<int32_t>(std::llround(scaled_sine(index))); }

double quarter_sine_tie_distance(int index) {
    const long double value = scaled_sine(index);
    return static_cast<double>(std::fabs(value - std::floor(value) - 0.5L));
}

void sine_cosine(uint32_t phase, int32_t& sine, int32_t& cosine) {
    const uint32_t address = phase >> 20;
    const int quadrant = static_cast<int>(address >> 10) & 3;
    const int index = static_cast<int>(address & 1023);
    const int32_t direct = expected::quarter_sine(index);
    const int32_t mirror = expected::quarter_sine(1023 - index);
    if (quadrant == 0) {
        sine = direct;
        cosine = mirror;
    } else if (quadrant == 1) {
        sine = mirror;
        cosine = -direct;
    } else if (quadrant == 2) {
        sine = -direct;
        cosine = -mirror;
    } else {
        sine = -mirror;
        cosine = direct;
    }
}

// Kinematics
rts::ScattererParams kinematics(const rts::Scenario& scenario, uint64_t timestamp, int scatterer) {
    const rts::ObjectSettings& object = scenario.objects[scatterer / 16];
    const auto& table = scenario.tables[scatterer];

    // Products are taken mod 2^64, which keeps every lower modulus exact
    const int64_t dt = sign_extend((timestamp - scenario.t0) & mask(48), 48);
    const uint64_t theta = (object.theta0 + static_cast<uint64_t>(object.f) * static_cast<uint64_t>(dt)) & mask(40);
    const uint64_t range =
        (object.r0 + static_cast<uint64_t>(static_cast<int64_t>(object.v)) * static_cast<uint64_t>(dt)) & mask(56);

    const int i = static_cast<int>((theta >> 32) & 255);
    const int j = (i + 1) % 256;
    const int64_t frac = static_cast<int64_t>((theta >> 16) & 0xffff);

    const int64_t disp_i = sign_extend(static_cast<uint64_t>(table[i].disp), 18);
    const int64_t disp_j = sign_extend(static_cast<uint64_t>(table[j].disp), 18);
    const int64_t amp_i = sign_extend(static_cast<uint64_t>(table[i].amp), 18);
    const int64_t amp_j = sign_extend(static_cast<uint64_t>(table[j].amp), 18);

    const int64_t dd = disp_j - disp_i;
    const int64_t disp = disp_i * 65536 + dd * frac;
    const int64_t da = amp_j - amp_i;
    const int64_t amp = floor_shift(amp_i * 65536 + da * frac, 16);

    const uint64_t rs = (range + static_cast<uint64_t>(disp * 256)) & mask(56);
    uint64_t delayq = ((rs >> 16) * (scenario.rate_ratio & mask(24))) >> 44;
    if (delayq > 2040 * 64)
        delayq = 2040 * 64;

    const uint64_t rate = static_cast<uint64_t>(object.v + floor_shift(dd * static_cast<int64_t>(object.f), 8)) & mask(32);

    rts::ScattererParams params;
    params.delay = static_cast<int>(delayq >> 6);
    params.fraction = static_cast<int>(delayq % 64);
    params.phase0 = static_cast<uint32_t>((mask(32) + 1 - (rs & mask(32))) & mask(32));
    params.step = static_cast<uint32_t>((mask(32) + 1 - rate) & mask(32));
    params.weight = object.enable ? static_cast<int32_t>(amp) : 0;
    return params;
}

// Echo lanes
void lane_sums(const rts::Scenario& scenario, const rts::Chirp& chirp, std::vector<int64_t>& sum_i,
               std::vector<int64_t>& sum_q) {
    const int count = static_cast<int>(chirp.samples.size());
    sum_i.assign(count, 0);
    sum_q.assign(count, 0);

    auto input = [&](int index, bool quadrature) -> int64_t {
        if (index < 0 || index >= count)
            return 0;
        return quadrature ? chirp.samples[index].q : chirp.samples[index].i;
    };

    for (int scatterer = 0; scatterer < 128; ++scatterer) {
        const rts::ScattererParams params = expected::kinematics(scenario, chirp.timestamp, scatterer);
        int64_t h[4];
        for (int tap = 0; tap < 4; ++tap)
            h[tap] = expected::coefficient(tap, params.fraction);

        for (int n = 0; n < count; ++n) {
            const int m = n - params.delay - 1;
            const int64_t acc_i = h[0] * input(m - 1, false) + h[1] * input(m, false) + h[2] * input(m + 1, false) +
                                  h[3] * input(m + 2, false);
            const int64_t acc_q = h[0] * input(m - 1, true) + h[1] * input(m, true) + h[2] * input(m + 1, true) +
                                  h[3] * input(m + 2, true);
            const int64_t ui = floor_shift(acc_i + 32768, 16);
            const int64_t uq = floor_shift(acc_q + 32768, 16);

            const uint32_t phase = static_cast<uint32_t>(
                (static_cast<uint64_t>(params.phase0) + static_cast<uint64_t>(n) * params.step) & mask(32));
            int32_t sine = 0;
            int32_t cosine = 0;
            expected::sine_cosine(phase, sine, cosine);
            const int64_t ri = floor_shift(ui * cosine - uq * sine + 65536, 17);
            const int64_t rq = floor_shift(ui * sine + uq * cosine + 65536, 17);

            sum_i[n] += ri * params.weight;
            sum_q[n] += rq * params.weight;
        }
    }
}

rts::ChirpEcho echo(const rts::Scenario& scenario, const rts::Chirp& chirp) {
    std::vector<int64_t> sum_i;
    std::vector<int64_t> sum_q;
    expected::lane_sums(scenario, chirp, sum_i, sum_q);

    const int g = scenario.gain_shift;
    auto scale = [g](int64_t sum) { return g == 0 ? sum : floor_shift(sum + (int64_t{1} << (g - 1)), g); };
    auto clamp = [](int64_t value) -> int64_t { return value < -8192 ? -8192 : (value > 8191 ? 8191 : value); };

    rts::ChirpEcho result;
    for (size_t n = 0; n < sum_i.size(); ++n) {
        const int64_t yi = scale(sum_i[n]);
        const int64_t yq = scale(sum_q[n]);
        if (clamp(yi) != yi || clamp(yq) != yq)
            ++result.saturated;
        rts::Sample sample;
        sample.i = static_cast<int16_t>(clamp(yi));
        sample.q = static_cast<int16_t>(clamp(yq));
        result.samples.push_back(sample);
    }
    return result;
}

rts::CaptureResult capture(const std::vector<rts::CaptureChange>& changes, uint64_t first_timestamp,
                           const std::vector<bool>& trigger, const std::vector<rts::Sample>& samples) {
    rts::CaptureResult result;
    const rts::CaptureSettings* settings = nullptr;
    size_t next_change = 0;
    const long long length = static_cast<long long>(std::min(trigger.size(), samples.size()));

    long long quiet = 0;
    bool active = false;
    bool early = false;
    long long last = 0;
    rts::Frame frame;
    std::vector<long long> accepted;

    // A frame is whole with C chirps and no early trigger once its last window is in the trace
    auto finish = [&]() {
        if (!active || early || static_cast<int>(accepted.size()) != frame.chirps_per_frame)
            return;
        if (accepted.back() + frame.capture_offset + frame.samples_per_chirp > length)
            return;
        for (long long cycle : accepted) {
            rts::Chirp chirp;
            chirp.timestamp = (first_timestamp + static_cast<uint64_t>(cycle)) & mask(48);
            chirp.offset = static_cast<uint32_t>(cycle - accepted.front());
            for (int n = 0; n < frame.samples_per_chirp; ++n)
                chirp.samples.push_back(samples[cycle + frame.capture_offset + n]);
            frame.chirps.push_back(chirp);
        }
        result.frames.push_back(frame);
    };

    for (long long cycle = 0; cycle < length; ++cycle) {
        while (next_change < changes.size() && static_cast<long long>(changes[next_change].cycle) <= cycle)
            settings = &changes[next_change++].settings;

        if (trigger[cycle]) {
            if (settings && quiet >= settings->frame_gap) {
                finish();
                active = true;
                early = false;
                frame = rts::Frame{};
                frame.samples_per_chirp = settings->samples_per_chirp;
                frame.chirps_per_frame = settings->chirps_per_frame;
                frame.capture_offset = settings->capture_offset;
                accepted.assign(1, cycle);
                last = cycle;
            } else if (active && !early) {
                if (static_cast<int>(accepted.size()) == frame.chirps_per_frame) {
                    ++result.extra_triggers;
                } else if (cycle - last < frame.capture_offset + frame.samples_per_chirp) {
                    ++result.early_triggers;
                    early = true;
                } else {
                    accepted.push_back(cycle);
                    last = cycle;
                }
            }
            quiet = 0;
        } else {
            ++quiet;
            if (active && quiet >= settings->frame_gap) {
                if (!early && static_cast<int>(accepted.size()) < frame.chirps_per_frame)
                    ++result.incomplete_frames;
                finish();
                active = false;
            }
        }
    }
    finish();
    return result;
}

// splitmix64
uint64_t Random::next() {
    state_ += 0x9e3779b97f4a7c15ull;
    uint64_t value = state_;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

int64_t Random::between(int64_t low, int64_t high) {
    return low + static_cast<int64_t>(next() % static_cast<uint64_t>(high - low + 1));
}

}  // namespace expected
