// Echo for the behavioural stand-in of fpga_top, from the settings it received over USB
#include <cstdint>

#include "rts_model.hpp"

namespace {

rts::Scenario received;
rts::Chirp chirp;
rts::ChirpEcho echo;

int32_t sign_extend(int64_t value, int bits) {
    const int64_t mask = (int64_t{1} << bits) - 1;
    value &= mask;
    if (value & (int64_t{1} << (bits - 1))) value -= int64_t{1} << bits;
    return static_cast<int32_t>(value);
}

}  // namespace

extern "C" {

void stub_set_globals(long long t0, int rate_ratio, int gain_shift, int object_enable) {
    received.t0 = static_cast<uint64_t>(t0) & 0xffffffffffffull;
    received.rate_ratio = static_cast<uint32_t>(rate_ratio) & 0xffffff;
    received.gain_shift = gain_shift & 63;
    for (int o = 0; o < rts::kObjects; o++) received.objects[o].enable = (object_enable >> o) & 1;
}

void stub_set_object(int object, long long r0, int v, long long theta0, int f) {
    rts::ObjectSettings& settings = received.objects[object & 7];
    settings.r0 = static_cast<uint64_t>(r0) & 0xffffffffffffffull;
    settings.v = v;
    settings.theta0 = static_cast<uint64_t>(theta0) & 0xffffffffffull;
    settings.f = static_cast<uint32_t>(f);
}

void stub_set_entry(int scatterer, int entry, int disp, int amp) {
    received.tables[scatterer & 127][entry & 255].disp = sign_extend(disp, 18);
    received.tables[scatterer & 127][entry & 255].amp = sign_extend(amp, 18);
}

void stub_echo_begin(long long timestamp, int samples) {
    chirp = rts::Chirp{};
    chirp.timestamp = static_cast<uint64_t>(timestamp) & 0xffffffffffffull;
    chirp.samples.assign(samples, rts::Sample{});
}

void stub_echo_input(int index, int i, int q) {
    chirp.samples[index].i = static_cast<int16_t>(sign_extend(i, 14));
    chirp.samples[index].q = static_cast<int16_t>(sign_extend(q, 14));
}

int stub_echo_run() {
    echo = rts::echo_chirp(received, chirp);
    return echo.saturated;
}

void stub_echo_output(int index, int* i, int* q) {
    *i = echo.samples[index].i;
    *q = echo.samples[index].q;
}

}  // extern "C"
