// Scenario fields for the echo core testbenches, read through the model's own parser
#include <cstdint>
#include <cstdio>
#include <exception>

#include "rts_model.hpp"

namespace {

rts::Scenario scenario;

}  // namespace

extern "C" {

int core_tb_load(const char* path) {
    try {
        scenario = rts::read_scenario(path);
        return 0;
    } catch (const std::exception& error) {
        std::fprintf(stderr, "core_tb_load: %s\n", error.what());
        return 1;
    }
}

void core_tb_settings(int* gain_shift, int* rate_ratio, long long* t0) {
    *gain_shift = scenario.gain_shift & 63;
    *rate_ratio = static_cast<int>(scenario.rate_ratio & 0xffffff);
    *t0 = static_cast<long long>(scenario.t0 & 0xffffffffffffull);
}

void core_tb_object(int index, int* enable, long long* r0, int* v, long long* theta0, int* f) {
    const rts::ObjectSettings& object = scenario.objects[index & 7];
    *enable = object.enable ? 1 : 0;
    *r0 = static_cast<long long>(object.r0);
    *v = object.v;
    *theta0 = static_cast<long long>(object.theta0);
    *f = static_cast<int>(object.f);
}

// {DISP, AMP} as the motion table stores it
long long core_tb_table_entry(int scatterer, int entry) {
    const rts::TableEntry& value = scenario.tables[scatterer & 127][entry & 255];
    return static_cast<long long>((static_cast<uint64_t>(value.disp & 0x3ffff) << 18) |
                                  static_cast<uint64_t>(value.amp & 0x3ffff));
}

}  // extern "C"
