// DPI-C calls from the testbenches into the model
#include <cstdio>
#include <exception>

#include "rts_dpi.h"
#include "rts_model.hpp"

namespace {

rts::Scenario loaded_scenario;
rts::Chirp pending_chirp;
rts::ChirpEcho last_echo;

}  // namespace

extern "C" {

int rts_dpi_load_scenario(const char* path) {
    try {
        loaded_scenario = rts::read_scenario(path);
        return 0;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "rts_dpi_load_scenario: %s\n", error.what());
        return 1;
    }
}

void rts_dpi_kinematics(long long timestamp, int scatterer, int* delay, int* fraction, int* phase0,
                        int* step, int* weight) {
    if (scatterer < 0 || scatterer >= rts::kScatterers) {
        std::fprintf(stderr, "rts_dpi_kinematics: no scatterer %d\n", scatterer);
        *delay = *fraction = *phase0 = *step = *weight = 0;
        return;
    }
    const rts::ScattererParams params =
        rts::kinematics(loaded_scenario, static_cast<uint64_t>(timestamp), scatterer);
    *delay = params.delay;
    *fraction = params.fraction;
    *phase0 = static_cast<int>(params.phase0);
    *step = static_cast<int>(params.step);
    *weight = params.weight;
}

void rts_dpi_echo_begin(long long timestamp, int samples) {
    pending_chirp = rts::Chirp{};
    pending_chirp.timestamp = static_cast<uint64_t>(timestamp) & 0xffffffffffffull;
    pending_chirp.samples.assign(samples > 0 ? samples : 0, rts::Sample{});
}

// I and Q arrive as 14-bit fields, so they are sign-extended here.
void rts_dpi_echo_input(int index, int i, int q) {
    if (index < 0 || index >= static_cast<int>(pending_chirp.samples.size())) {
        std::fprintf(stderr, "rts_dpi_echo_input: index %d outside the chirp\n", index);
        return;
    }
    auto extend = [](int value) { return static_cast<int16_t>(((value & 0x3fff) ^ 0x2000) - 0x2000); };
    pending_chirp.samples[index].i = extend(i);
    pending_chirp.samples[index].q = extend(q);
}

int rts_dpi_echo_run() {
    last_echo = rts::echo_chirp(loaded_scenario, pending_chirp);
    return last_echo.saturated;
}

void rts_dpi_echo_output(int index, int* i, int* q) {
    if (index < 0 || index >= static_cast<int>(last_echo.samples.size())) {
        std::fprintf(stderr, "rts_dpi_echo_output: index %d outside the chirp\n", index);
        *i = 0;
        *q = 0;
        return;
    }
    *i = last_echo.samples[index].i;
    *q = last_echo.samples[index].q;
}

}  // extern "C"
