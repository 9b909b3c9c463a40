// Interpolation coefficients and the quarter-wave table
#include "expected.hpp"
#include "harness.hpp"

namespace {

// Rows worked by hand. At f = 63, t = 1/64 and u = 64 t = 1 gives
// h0 = -u(u-64)(u-128)/24 = -8001/24 = -333.375, h1 = (u+64)(u-64)(u-128)/8 = 65008.125,
// h2 = -(u+64)u(u-128)/8 = 1031.875 and h3 = (u+64)u(u-64)/24 = -170.625.
TEST(coefficients_hand_rows) {
    const int rows[3][5] = {
        {0, 0, 0, 65536, 0},
        {32, -4096, 36864, 36864, -4096},
        {63, -333, 65008, 1032, -171},
    };
    for (const auto& row : rows)
        for (int tap = 0; tap < 4; ++tap)
            EXPECT_EQ(rts::interpolation_coefficient(tap, row[0]), row[1 + tap]);
}

TEST(coefficients_match_lagrange) {
    for (int fraction = 0; fraction < 64; ++fraction)
        for (int tap = 0; tap < 4; ++tap)
            if (!EXPECT_EQ(rts::interpolation_coefficient(tap, fraction), expected::coefficient(tap, fraction)))
                return;

    // Q2.16 in 18 bits
    for (int fraction = 0; fraction < 64; ++fraction)
        for (int tap = 0; tap < 4; ++tap) {
            const int32_t value = rts::interpolation_coefficient(tap, fraction);
            EXPECT_TRUE(value >= -131072 && value <= 131071);
        }
}

// T[0] = round(131071 sin(2 pi 0.5 / 4096)) = round(100.53) and T[1023] = round(131070.96)
TEST(quarter_sine_values) {
    EXPECT_EQ(rts::quarter_sine(0), 101);
    EXPECT_EQ(rts::quarter_sine(1023), 131071);
    for (int index = 0; index < 1024; ++index) {
        EXPECT_TRUE(expected::quarter_sine_tie_distance(index) > 1e-6);
        if (!EXPECT_EQ(rts::quarter_sine(index), expected::quarter_sine(index)))
            return;
    }
    for (int index = 1; index < 1024; ++index)
        EXPECT_TRUE(rts::quarter_sine(index) >= rts::quarter_sine(index - 1));
}

TEST(sine_cosine_quadrants) {
    struct Case {
        uint32_t phase;
        int32_t sine;
        int32_t cosine;
    };
    const Case cases[] = {
        {0x00000000u, 101, 131071},  {0x000fffffu, 101, 131071},   {0x40000000u, 131071, -101},
        {0x80000000u, -101, -131071}, {0xc0000000u, -131071, 101}, {0xffffffffu, -101, 131071},
    };
    for (const Case& entry : cases) {
        int32_t sine = 0;
        int32_t cosine = 0;
        rts::sine_cosine(entry.phase, sine, cosine);
        EXPECT_EQ(sine, entry.sine);
        EXPECT_EQ(cosine, entry.cosine);
    }

    // Every address, with arbitrary low phase bits
    expected::Random random(11);
    for (uint32_t address = 0; address < 4096; ++address) {
        const uint32_t phase = (address << 20) | static_cast<uint32_t>(random.bits(20));
        int32_t sine = 0;
        int32_t cosine = 0;
        int32_t want_sine = 0;
        int32_t want_cosine = 0;
        rts::sine_cosine(phase, sine, cosine);
        expected::sine_cosine(phase, want_sine, want_cosine);
        if (!EXPECT_EQ(sine, want_sine) || !EXPECT_EQ(cosine, want_cosine))
            return;
    }
}

// The half-step offset puts the address centres at (a + 1/2) / 4096 of a
// cycle, so sin(pi - x), cos(-x), sin(x + pi) and sin(x + pi/2) map onto
// addresses 2047 - a, 4095 - a, a + 2048 and a + 1024 exactly.
TEST(quarter_wave_symmetry) {
    auto lookup = [](uint32_t address, int32_t& sine, int32_t& cosine) {
        rts::sine_cosine((address & 4095) << 20, sine, cosine);
    };
    for (uint32_t address = 0; address < 4096; ++address) {
        int32_t sine = 0, cosine = 0, sine_b = 0, cosine_b = 0;
        lookup(address, sine, cosine);

        lookup(2047 - address, sine_b, cosine_b);
        EXPECT_EQ(sine_b, sine);
        EXPECT_EQ(cosine_b, -cosine);

        lookup(4095 - address, sine_b, cosine_b);
        EXPECT_EQ(sine_b, -sine);
        EXPECT_EQ(cosine_b, cosine);

        lookup(address + 2048, sine_b, cosine_b);
        EXPECT_EQ(sine_b, -sine);
        EXPECT_EQ(cosine_b, -cosine);

        lookup(address + 1024, sine_b, cosine_b);
        EXPECT_EQ(sine_b, cosine);

        EXPECT_TRUE(sine != 0 && cosine != 0);
        EXPECT_TRUE(sine < 131072 && sine > -131072 && cosine < 131072 && cosine > -131072);
    }
}

}  // namespace
