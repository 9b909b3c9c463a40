// Echo lanes and combiner
#include "builders.hpp"
#include "expected.hpp"
#include "harness.hpp"

namespace {

using builders::Lane;

// With weight -1.0 (-131,072), phase 0 and GAIN_SHIFT 17, an I-only
// interpolated value u with |u| <= 648 comes out as (-u, 0) exactly. Phase 0
// reads cos = T[1023] = 131,071 and sin = T[0] = 101, so ri = u and rq = 0.
constexpr int32_t kMinusOne = -131072;

rts::ChirpEcho run_lane(const Lane& lane, int gain_shift, const rts::Chirp& chirp) {
    return rts::echo_chirp(builders::one_lane(lane, gain_shift), chirp);
}

std::vector<int> zeros(int count) { return std::vector<int>(count, 0); }

TEST(interpolation_fraction_zero) {
    expected::Random random(3);
    std::vector<int> input(64);
    for (int& value : input)
        value = static_cast<int>(random.between(-600, 600));

    std::vector<int> output = zeros(64);
    for (int n = 7; n < 64; ++n)
        output[n] = -input[n - 7];
    const rts::ChirpEcho echo = run_lane(Lane{7, 0, 0, 0, kMinusOne}, 17, builders::real_chirp(input));
    EXPECT_SAMPLES(echo.samples, builders::real_samples(output), "D 7, f 0");
    EXPECT_EQ(echo.saturated, 0);
}

// f = 32 is t = 1/2, taps (-1, 9, 9, -1)/16. An impulse of 160 at x[10] with
// D = 5 reaches tap k at n = 17 - k, giving u = -10, 90, 90, -10. An impulse
// of 8 gives -0.5, 4.5, 4.5, -0.5, which round half up to 0, 5, 5, 0, and one
// of -8 gives 0.5, -4.5, -4.5, 0.5, so 1, -4, -4, 1.
TEST(interpolation_fraction_half) {
    std::vector<int> input = zeros(64);
    input[10] = 160;
    input[30] = 8;
    input[50] = -8;

    std::vector<int> output = zeros(64);
    const int impulse[3] = {10, 30, 50};
    const int u[3][4] = {{-10, 90, 90, -10}, {0, 5, 5, 0}, {1, -4, -4, 1}};
    for (int pulse = 0; pulse < 3; ++pulse)
        for (int tap = 0; tap < 4; ++tap)
            output[impulse[pulse] + 7 - tap] = -u[pulse][tap];
    EXPECT_SAMPLES(run_lane(Lane{5, 32, 0, 0, kMinusOne}, 17, builders::real_chirp(input)).samples,
                   builders::real_samples(output), "D 5, f 32");
}

// f = 63 has taps (-333, 65,008, 1,032, -171). An impulse of 160 at x[100]
// with D = 0 gives u = -0.81, 158.71, 2.52, -0.42 at n = 102, 101, 100, 99,
// which round to -1, 159, 3, 0.
TEST(interpolation_fraction_63) {
    std::vector<int> input = zeros(128);
    input[100] = 160;
    std::vector<int> output = zeros(128);
    output[99] = 0;
    output[100] = -3;
    output[101] = -159;
    output[102] = 1;
    EXPECT_SAMPLES(run_lane(Lane{0, 63, 0, 0, kMinusOne}, 17, builders::real_chirp(input)).samples,
                   builders::real_samples(output), "D 0, f 63");
}

// x[0] and x[N-1] of 160 with D = 0 and f = 32, where the taps of sample n are
// x[n-2] to x[n+1]. Only x[0] and x[N-1] may contribute, so a tap that read
// x[-1] or x[N] from an earlier position of a 2,048-word ring would show.
TEST(window_edges) {
    for (int count : {10, 2047, 2048, 2049, 2400}) {
        std::vector<int> input = zeros(count);
        input[0] = 160;
        input[count - 1] = 160;
        std::vector<int> output = zeros(count);
        output[0] = -90;
        output[1] = -90;
        output[2] = 10;
        output[count - 2] = 10;
        output[count - 1] = -90;
        EXPECT_SAMPLES(run_lane(Lane{0, 32, 0, 0, kMinusOne}, 17, builders::real_chirp(input)).samples,
                       builders::real_samples(output), "N " + std::to_string(count));
    }
}

TEST(long_chirp_largest_delay) {
    expected::Random random(5);
    std::vector<int> input(2400);
    for (int& value : input)
        value = static_cast<int>(random.between(-600, 600));

    // D = 2040, f = 0: zero up to n = 2039, then x[n - 2040]
    std::vector<int> output = zeros(2400);
    for (int n = 2040; n < 2400; ++n)
        output[n] = -input[n - 2040];
    EXPECT_SAMPLES(run_lane(Lane{2040, 0, 0, 0, kMinusOne}, 17, builders::real_chirp(input)).samples,
                   builders::real_samples(output), "D 2040, f 0");

    // Full-scale input at the largest delays, against the spec's arithmetic
    const rts::Chirp loud = builders::chirp_of(builders::random_samples(random, 2400, -8192, 8191));
    const Lane lanes[] = {{2040, 0, 0x10000000u, 0x00123456u, 100000},
                          {2039, 63, 0xabcdef01u, 0xfff00000u, -90000},
                          {2040, 17, 0x7fffffffu, 0x01000000u, 131071},
                          {2000, 40, 0, 0x3fffffffu, -131072}};
    for (const Lane& lane : lanes) {
        const rts::Scenario scenario = builders::one_lane(lane, 17);
        const rts::ChirpEcho want = expected::echo(scenario, loud);
        const rts::ChirpEcho echo = rts::echo_chirp(scenario, loud);
        EXPECT_SAMPLES(echo.samples, want.samples, "D " + std::to_string(lane.delay) + ", f " + std::to_string(lane.fraction));
        EXPECT_EQ(echo.saturated, want.saturated);
        for (int n = 0; n < lane.delay - 1; ++n)
            if (!EXPECT_EQ(echo.samples[n], rts::Sample{}))
                break;
    }
}

// Echo of a frame is the echo of each chirp alone, so nothing of chirp 0
// reaches chirp 1 even at the largest delay
TEST(chirps_do_not_leak) {
    expected::Random random(6);
    rts::Scenario scenario;
    scenario.gain_shift = 17;
    builders::set_lane(scenario, 0, Lane{2040, 0, 0, 0x00200000u, 120000});
    builders::set_lane(scenario, 3, Lane{1, 45, 0x40000000u, 0, -120000});

    rts::Frame frame;
    frame.samples_per_chirp = 2400;
    frame.chirps_per_frame = 2;
    for (int index = 0; index < 2; ++index) {
        rts::Chirp chirp = builders::chirp_of(builders::random_samples(random, 2400, -8192, 8191));
        chirp.offset = static_cast<uint32_t>(2500 * index);
        frame.chirps.push_back(chirp);
    }
    const std::vector<rts::ChirpEcho> echoes = rts::echo_frame(scenario, frame);
    if (!EXPECT_EQ(echoes.size(), size_t{2}))
        return;
    for (int index = 0; index < 2; ++index) {
        const rts::ChirpEcho want = expected::echo(scenario, frame.chirps[index]);
        EXPECT_SAMPLES(echoes[index].samples, want.samples, "chirp " + std::to_string(index));
        EXPECT_EQ(echoes[index].saturated, want.saturated);
    }
}

// Input (4000, 0), weight 0.5 (65,536), GAIN_SHIFT 17, D = 0, f = 0.
// Phase 0: ri = (4000 x 131,071 + 2^16) >>> 17 = 4,000 and rq = (4000 x 101 + 2^16) >>> 17 = 3,
// then y = ((4000 x 2^16 + 2^16) >>> 17, (3 x 2^16 + 2^16) >>> 17) = (2000, 2).
// A step of a quarter turn (2^30) walks through sin and cos of (131,071, -101),
// (-101, -131,071) and (-131,071, 101), giving (-1, 2000), (-2000, -1) and
// (2, -2000), where 1.5 rounds half up to 2 and -1.5 to -1. The phase turns
// counterclockwise.
TEST(rotation_worked_example) {
    const rts::Chirp chirp = builders::chirp_of(std::vector<rts::Sample>(8, rts::Sample{4000, 0}));
    const std::vector<rts::Sample> turn = {{2000, 2}, {-1, 2000}, {-2000, -1}, {2, -2000}};

    EXPECT_SAMPLES(run_lane(Lane{0, 0, 0, 0, 65536}, 17, chirp).samples, std::vector<rts::Sample>(8, turn[0]),
                   "phase 0");
    EXPECT_SAMPLES(run_lane(Lane{0, 0, 0x40000000u, 0, 65536}, 17, chirp).samples,
                   std::vector<rts::Sample>(8, turn[1]), "phase a quarter turn");

    std::vector<rts::Sample> stepping;
    for (int n = 0; n < 8; ++n)
        stepping.push_back(turn[n % 4]);
    EXPECT_SAMPLES(run_lane(Lane{0, 0, 0, 0x40000000u, 65536}, 17, chirp).samples, stepping, "step a quarter turn");

    // Started a quarter turn on, with the step's low bits below the table address
    std::vector<rts::Sample> shifted;
    for (int n = 0; n < 8; ++n)
        shifted.push_back(turn[(n + 1) % 4]);
    EXPECT_SAMPLES(run_lane(Lane{0, 0, 0x40000000u, 0x40000001u, 65536}, 17, chirp).samples, shifted,
                   "phase0 and step");
}

// GAIN_SHIFT 0 and weight 2 double the input: 2 x 4,096 clamps to 8,191 and
// 2 x -4,097 to -8,192, while -8,192 itself fits. rq is (x x 101 + 2^16) >>> 17.
TEST(combiner_saturation) {
    const rts::Chirp chirp = builders::real_chirp({4095, 4096, -4096, -4097, 0});
    const rts::ChirpEcho echo = run_lane(Lane{0, 0, 0, 0, 2}, 0, chirp);
    const std::vector<rts::Sample> output = {{8190, 6}, {8191, 6}, {-8192, -6}, {-8192, -6}, {0, 0}};
    EXPECT_SAMPLES(echo.samples, output, "weight 2");
    EXPECT_EQ(echo.saturated, 2);

    // A sample clamped in I and Q counts once
    std::vector<rts::Sample> loud(3, rts::Sample{8191, 8191});
    loud.push_back(rts::Sample{0, 0});
    loud.push_back(rts::Sample{-8192, -8192});
    const rts::ChirpEcho both = run_lane(Lane{0, 0, 0, 0, 131071}, 0, builders::chirp_of(loud));
    const std::vector<rts::Sample> clamped = {{8191, 8191}, {8191, 8191}, {8191, 8191}, {0, 0}, {-8192, -8192}};
    EXPECT_SAMPLES(both.samples, clamped, "both clamped");
    EXPECT_EQ(both.saturated, 4);

    // Saturation at GAIN_SHIFT 17 from 16 scatterers of one object
    rts::Scenario scenario = builders::one_lane(Lane{0, 0, 0, 0, 131071}, 17);
    for (int scatterer = 1; scatterer < 16; ++scatterer)
        scenario.tables[scatterer] = scenario.tables[0];
    const rts::ChirpEcho sixteen = rts::echo_chirp(scenario, builders::real_chirp({600, 511, 512, -513, -512}));
    // 16 x ri x 131,071 / 2^17 rounds to 16 x ri, which clamps above 8,191 and below -8,192
    const std::vector<rts::Sample> sums = {{8191, 0}, {8176, 0}, {8191, 0}, {-8192, 0}, {-8192, 0}};
    EXPECT_SAMPLES(sixteen.samples, sums, "sixteen scatterers");
    EXPECT_EQ(sixteen.saturated, 3);
}

// GAIN_SHIFT 1 and weight 1: y = (x + 1) >>> 1, so 1.5 gives 2, -1.5 gives -1,
// 0.5 gives 1 and -0.5 gives 0
TEST(combiner_rounds_half_up) {
    const rts::ChirpEcho echo = run_lane(Lane{0, 0, 0, 0, 1}, 1, builders::real_chirp({3, -3, 1, -1, 2, 0}));
    EXPECT_SAMPLES(echo.samples, builders::real_samples({2, -1, 1, 0, 1, 0}), "GAIN_SHIFT 1");

    // Two equal terms are summed before the one rounding: (1 + 1 + 1) >>> 1 = 1,
    // where rounding each term would give 2
    rts::Scenario scenario = builders::one_lane(Lane{0, 0, 0, 0, 1}, 1);
    builders::set_lane(scenario, 1, Lane{0, 0, 0, 0, 1});
    EXPECT_SAMPLES(rts::echo_chirp(scenario, builders::real_chirp({1, 3, -1})).samples,
                   builders::real_samples({1, 3, -1}), "two terms");
}

// GAIN_SHIFT 0 and weight 1 pass ri = x through for every input value
TEST(combiner_gain_shift_zero) {
    std::vector<rts::Sample> input;
    std::vector<rts::Sample> output;
    for (int value = -8192; value <= 8191; value += 3) {
        input.push_back(rts::Sample{static_cast<int16_t>(value), 0});
        output.push_back(rts::Sample{static_cast<int16_t>(value),
                                     static_cast<int16_t>(expected::floor_shift(value * 101 + 65536, 17))});
    }
    const rts::ChirpEcho echo = run_lane(Lane{0, 0, 0, 0, 1}, 0, builders::chirp_of(input));
    EXPECT_SAMPLES(echo.samples, output, "GAIN_SHIFT 0");
    EXPECT_EQ(echo.saturated, 0);

    // Beyond 41 bits of shift every sum rounds to zero
    const rts::ChirpEcho quiet = run_lane(Lane{0, 0, 0, 0, -131072}, 63, builders::real_chirp({8191, -8192, 5}));
    EXPECT_SAMPLES(quiet.samples, std::vector<rts::Sample>(3), "GAIN_SHIFT 63");
}

// Moving objects with motion tables over whole frames, against the spec's arithmetic
TEST(echo_random_against_spec) {
    expected::Random random(77);
    for (int round = 0; round < 6; ++round) {
        rts::Scenario scenario;
        scenario.rate_ratio = 0xcc449f;
        scenario.t0 = random.bits(48);
        const int gains[6] = {17, 14, 20, 0, 19, 16};
        scenario.gain_shift = gains[round];
        for (rts::ObjectSettings& object : scenario.objects) {
            // Up to 2.6 M units (5 km) and 40 m/s either way
            object.r0 = (static_cast<uint64_t>(random.between(0, 2600000)) << 32) | random.bits(32);
            object.v = static_cast<int32_t>(random.between(-1500000, 1500000));
            object.theta0 = random.bits(40);
            object.f = static_cast<uint32_t>(random.between(0, 400000));
            object.enable = random.bits(3) != 0;
        }
        for (auto& table : scenario.tables)
            for (rts::TableEntry& entry : table)
                entry = rts::TableEntry{static_cast<int32_t>(random.between(-131072, 131071)),
                                        static_cast<int32_t>(random.between(-131072, 131071))};

        rts::Frame frame;
        frame.samples_per_chirp = round == 0 ? 2400 : static_cast<int>(random.between(1, 700));
        frame.chirps_per_frame = 2;
        for (int index = 0; index < 2; ++index) {
            rts::Chirp chirp;
            chirp.timestamp = (scenario.t0 + random.bits(26) - (1ull << 25)) & expected::mask(48);
            chirp.samples = builders::random_samples(random, frame.samples_per_chirp, -8192, 8191);
            frame.chirps.push_back(chirp);
        }

        const std::vector<rts::ChirpEcho> echoes = rts::echo_frame(scenario, frame);
        if (!EXPECT_EQ(echoes.size(), frame.chirps.size()))
            return;
        for (size_t index = 0; index < echoes.size(); ++index) {
            const rts::ChirpEcho want = expected::echo(scenario, frame.chirps[index]);
            if (!EXPECT_SAMPLES(echoes[index].samples, want.samples, "round " + std::to_string(round)) ||
                !EXPECT_EQ(echoes[index].saturated, want.saturated))
                return;
        }
    }
}

}  // namespace
