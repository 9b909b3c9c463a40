// Fixed-width helpers shared by the model sources
#pragma once

#include <cstdint>

namespace rts {

constexpr uint64_t low_mask(int bits) { return bits >= 64 ? ~0ull : (1ull << bits) - 1; }

// Reads the low bits of value as a two's complement number.
constexpr int64_t sign_extend(uint64_t value, int bits) {
    const uint64_t sign = 1ull << (bits - 1);
    return static_cast<int64_t>(((value & low_mask(bits)) ^ sign) - sign);
}

// Arithmetic shift, rounding toward minus infinity. GCC shifts signed values
// arithmetically, and C++20 requires it.
constexpr int64_t floor_shift(int64_t value, int bits) { return value >> bits; }
static_assert(floor_shift(-3, 1) == -2, "signed right shift must be arithmetic");

constexpr int64_t saturate(int64_t value, int64_t low, int64_t high) {
    return value < low ? low : (value > high ? high : value);
}

}  // namespace rts
