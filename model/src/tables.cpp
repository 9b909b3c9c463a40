// Interpolation and quarter-wave table lookups
#include "echo_tables.hpp"
#include "rts_model.hpp"

namespace rts {

int32_t interpolation_coefficient(int tap, int fraction) {
    return tables::kInterpolationCoefficient[fraction & 63][tap & 3];
}

int32_t quarter_sine(int index) { return tables::kQuarterSine[index & 1023]; }

void sine_cosine(uint32_t phase, int32_t& sine, int32_t& cosine) {
    const uint32_t address = phase >> 20;
    const int quadrant = static_cast<int>(address >> 10);
    const int index = static_cast<int>(address & 1023);
    const int32_t direct = quarter_sine(index);
    const int32_t mirror = quarter_sine(1023 - index);

    switch (quadrant) {
        case 0: sine = direct; cosine = mirror; break;
        case 1: sine = mirror; cosine = -direct; break;
        case 2: sine = -direct; cosine = -mirror; break;
        default: sine = -mirror; cosine = direct; break;
    }
}

}  // namespace rts
