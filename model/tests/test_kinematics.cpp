// Kinematics engine
#include "builders.hpp"
#include "expected.hpp"
#include "harness.hpp"

namespace {

using builders::kT0;

rts::ScattererParams params(int delay, int fraction, uint32_t phase0, uint32_t step, int32_t weight) {
    rts::ScattererParams result;
    result.delay = delay;
    result.fraction = fraction;
    result.phase0 = phase0;
    result.step = step;
    result.weight = weight;
    return result;
}

// A point 15 m away closing at 5 m/s, seen by a 77 GHz radar sampled at 60 MS/s.
//
// Half a wavelength is c / (2 x 77 GHz) = 1.946704 mm, so 15 m is 7705.330599
// units and R0 = round(7705.330599 x 2^32) = 33,094,142,927,905 (0x1e1954a22421).
// RATE_RATIO = round(60e6 / 77e9 x 2^34) = 13,386,911 (0xcc449f).
// delayq = ((R0 >> 16) x RATE_RATIO) >> 44 = (504,976,546 x 13,386,911) >> 44
//        = 6,760,076,078,389,406 >> 44 = 384 (384.27), so D = 6 and f = 0.
// The exact delay is 15 m / 2.498 m = 6.0042 samples, and 0.27/64 sample is lost to truncation.
// phase0 = -R0 mod 2^32 = 2^32 - 1,419,912,225 = 2,875,055,071.
// V = -round(5 / 1.946704e-3 / 60e6 x 2^32) = -183,856, so step = 183,856, which
// is 183,856 / 2^32 x 60 MHz = 2,568.4 Hz, the Doppler shift 2 v f0 / c.
constexpr uint64_t kFifteenMetres = 0x1e1954a22421ull;
constexpr int32_t kClosingFiveMetresPerSecond = -183856;

rts::Scenario fifteen_metre_scenario() {
    rts::Scenario scenario;
    scenario.rate_ratio = 0xcc449f;
    scenario.t0 = kT0;
    scenario.objects[0] = rts::ObjectSettings{kFifteenMetres, kClosingFiveMetresPerSecond, 0, 0, true};
    for (rts::TableEntry& entry : scenario.tables[0])
        entry = rts::TableEntry{0, 100000};
    return scenario;
}

TEST(kinematics_worked_example) {
    const rts::Scenario scenario = fifteen_metre_scenario();
    EXPECT_EQ(rts::kinematics(scenario, kT0, 0), params(6, 0, 2875055071u, 183856u, 100000));

    // Its neighbours share the object but have all-zero tables
    EXPECT_EQ(rts::kinematics(scenario, kT0, 1), params(6, 0, 2875055071u, 183856u, 0));
}

// 0.1 s later (dt = 6,000,000) the point is at R0 - 183,856 x 6e6 =
// 31,991,006,927,905 (14.5 m). delayq = 371 (371.457), so D = 5 and f = 51,
// and phase0 = -range mod 2^32 = 2,204,459,999.
TEST(kinematics_later_chirp) {
    const rts::Scenario scenario = fifteen_metre_scenario();
    EXPECT_EQ(rts::kinematics(scenario, kT0 + 6000000, 0), params(5, 51, 2204459999u, 183856u, 100000));
}

// Object 2 at 7,000 units, THETA0 in entry 10 of table 35 half way to entry 11.
// DISP goes from 256 (1 unit) to 768 (3 units), so dd = 512 and
// disp = 256 x 2^16 + 512 x 32,768 = 2^25 (2 units in Q10.24), rs = 7,002 x 2^32,
// delayq = (7,002 x 2^16 x 13,386,911) >> 44 = 349 (349.19), D = 5, f = 29.
// amp = (1,000 x 2^16 + 2,001 x 32,768) >>> 16 = 2,000 (2,000.5 rounded down).
// rate = V + (dd x F) >>> 8 = -500 + 512,000 / 256 = 1,500, so step = 2^32 - 1,500.
rts::Scenario table_scenario(uint64_t theta0) {
    rts::Scenario scenario;
    scenario.rate_ratio = 0xcc449f;
    scenario.t0 = kT0;
    scenario.objects[2] = rts::ObjectSettings{7000ull << 32, -500, theta0, 1000, true};
    scenario.tables[35][10] = rts::TableEntry{256, 1000};
    scenario.tables[35][11] = rts::TableEntry{768, 3001};
    return scenario;
}

TEST(kinematics_table_interpolation) {
    const rts::Scenario half = table_scenario((10ull << 32) | (0x8000ull << 16));
    EXPECT_EQ(rts::kinematics(half, kT0, 35), params(5, 29, 0, 0u - 1500u, 2000));

    // At frac = 1 the displacement moves rs by 2^32 + 512 x 256, so
    // phase0 = -131,072 mod 2^32. A table fraction of fewer than 16 bits would
    // see frac = 0 here. The 16 bits of theta below the fraction are dropped.
    const rts::Scenario one = table_scenario((10ull << 32) | (1ull << 16) | 0xffff);
    EXPECT_EQ(rts::kinematics(one, kT0, 35), params(5, 29, 0u - 131072u, 0u - 1500u, 1000));

    // Exactly on entry 10
    const rts::Scenario on_entry = table_scenario(10ull << 32);
    EXPECT_EQ(rts::kinematics(on_entry, kT0, 35), params(5, 29, 0, 0u - 1500u, 1000));
}

// Entry 255 (DISP -512, AMP -50,000) interpolates towards entry 0 (DISP 512,
// AMP 50,000). At frac = 3/4, dd = 1,024 and disp = -512 x 2^16 + 1,024 x 49,152 = 2^24
// (1 unit), so rs = 7,001 x 2^32 and D = 5, f = 29 as above. amp = 25,000 and
// rate = V + 1,024 x 256 / 256 = V + 1,024.
TEST(kinematics_table_wrap) {
    rts::Scenario scenario;
    scenario.rate_ratio = 0xcc449f;
    scenario.t0 = kT0;
    scenario.objects[1] = rts::ObjectSettings{7000ull << 32, 0, (255ull << 32) | (0xc000ull << 16), 256, true};
    scenario.tables[16][255] = rts::TableEntry{-512, -50000};
    scenario.tables[16][0] = rts::TableEntry{512, 50000};
    EXPECT_EQ(rts::kinematics(scenario, kT0, 16), params(5, 29, 0, 0u - 1024u, 25000));

    // theta wraps mod 2^40: THETA0 on entry 255 and F a quarter entry a
    // sample, so 6 samples on theta = 2^40 + 2^31, entry 0 half way to entry 1
    scenario.objects[1].theta0 = 255ull << 32;
    scenario.objects[1].f = 0x40000000u;
    // dd = 1, so disp x 2^8 = (512 x 2^16 + 2^15) x 2^8 = 2 x 2^32 + 2^23, amp = 50,001
    // and rate = 2^30 / 2^8 = 2^22
    scenario.tables[16][1] = rts::TableEntry{513, 50002};
    const rts::ScattererParams later = rts::kinematics(scenario, kT0 + 6, 16);
    EXPECT_EQ(later, params(5, 29, 0u - (1u << 23), 0u - (1u << 22), 50001));
}

// Amplitudes round toward minus infinity, and so does (dd x F) >>> 8
TEST(kinematics_floor_rounding) {
    rts::Scenario scenario;
    scenario.rate_ratio = 0xcc449f;
    scenario.t0 = kT0;
    scenario.objects[0] = rts::ObjectSettings{7000ull << 32, 0, 0x8000ull << 16, 100, true};

    // -1 to -2 at one half is -1.5, so -2. dd = -3 gives -300 >>> 8 = -2, step 2.
    scenario.tables[0][0] = rts::TableEntry{3, -1};
    scenario.tables[0][1] = rts::TableEntry{0, -2};
    const rts::ScattererParams down = rts::kinematics(scenario, kT0, 0);
    EXPECT_EQ(down.weight, -2);
    EXPECT_EQ(down.step, 2u);

    // 3 to 4 at one half is 3.5, so 3. dd = 3 gives 300 >>> 8 = 1, step -1.
    scenario.tables[0][0] = rts::TableEntry{0, 3};
    scenario.tables[0][1] = rts::TableEntry{3, 4};
    const rts::ScattererParams up = rts::kinematics(scenario, kT0, 0);
    EXPECT_EQ(up.weight, 3);
    EXPECT_EQ(up.step, 0xffffffffu);
}

TEST(kinematics_disabled_object) {
    rts::Scenario scenario = fifteen_metre_scenario();
    scenario.objects[0].enable = false;
    for (int scatterer = 0; scatterer < 16; ++scatterer)
        EXPECT_EQ(rts::kinematics(scenario, kT0, scatterer), params(6, 0, 2875055071u, 183856u, 0));
}

// T = 2^48 - 500 and T0 = 500, so dt = -1,000. The range grows by 183,856,000
// to 33,094,326,783,905. theta = 5 x 2^32 - 1,000 x 2^24 = 4,697,620,480, which is
// entry 1 with frac = 6,144. dd = 256 gives disp x 2^8 = 256 x 6,144 x 256 =
// 402,653,184, so rs = 33,094,729,437,089, delayq = 384 (D 6, f 0) and
// phase0 = 2,288,545,887. amp = 1,000 + 1,000 x 6,144 / 65,536 = 1,093.75, so 1,093.
// rate = V + 256 x 2^24 / 256 = 16,593,360, so step = 4,278,373,936.
TEST(kinematics_before_t0) {
    rts::Scenario scenario;
    scenario.rate_ratio = 0xcc449f;
    scenario.t0 = 500;
    scenario.objects[0] = rts::ObjectSettings{kFifteenMetres, kClosingFiveMetresPerSecond, 5ull << 32, 1u << 24, true};
    scenario.tables[0][1] = rts::TableEntry{0, 1000};
    scenario.tables[0][2] = rts::TableEntry{256, 2000};
    const uint64_t timestamp = (1ull << 48) - 500;
    EXPECT_EQ(rts::kinematics(scenario, timestamp, 0), params(6, 0, 2288545887u, 4278373936u, 1093));
}

TEST(kinematics_delay_clamp) {
    // With RATE_RATIO 2^22, delayq is rs >> 38
    rts::Scenario scenario;
    scenario.rate_ratio = 1u << 22;
    scenario.t0 = kT0;
    scenario.objects[0].enable = true;
    scenario.tables[0][0] = rts::TableEntry{0, 4000};

    const struct {
        uint64_t delayq;
        int delay;
        int fraction;
    } cases[] = {{2040 * 64 - 1, 2039, 63}, {2040 * 64, 2040, 0}, {2040 * 64 + 1, 2040, 0}, {(1ull << 18) - 1, 2040, 0}};
    for (const auto& entry : cases) {
        scenario.objects[0].r0 = entry.delayq << 38;
        const rts::ScattererParams result = rts::kinematics(scenario, kT0, 0);
        EXPECT_EQ(result.delay, entry.delay);
        EXPECT_EQ(result.fraction, entry.fraction);
    }

    // A displacement of -8 units at 3 units of range wraps rs to 2^56 - 5 x 2^32
    scenario.objects[0].r0 = 3ull << 32;
    scenario.tables[0][0] = rts::TableEntry{-2048, 4000};
    EXPECT_EQ(rts::kinematics(scenario, kT0, 0), params(2040, 0, 0, 0, 4000));
}

// The lane set-up of the echo tests hands over exactly the values asked for
TEST(kinematics_lane_setup) {
    const builders::Lane lanes[] = {
        {0, 0, 0, 0, 1}, {6, 32, 0x12345678u, 0x40000000u, -131072}, {2040, 0, 0xffffffffu, 1, 131071}, {2039, 63, 1, 0xfffff000u, -7}};
    for (const builders::Lane& lane : lanes) {
        const rts::Scenario scenario = builders::one_lane(lane, 17);
        EXPECT_EQ(rts::kinematics(scenario, kT0, 0), params(lane.delay, lane.fraction, lane.phase0, lane.step, lane.weight));
        EXPECT_EQ(rts::kinematics(scenario, kT0, 1).weight, 0);
        EXPECT_EQ(rts::kinematics(scenario, kT0, 16).weight, 0);
    }
}

rts::Scenario random_scenario(expected::Random& random) {
    rts::Scenario scenario;
    scenario.rate_ratio = static_cast<uint32_t>(random.bits(24));
    scenario.t0 = random.bits(48);
    for (rts::ObjectSettings& object : scenario.objects) {
        object.r0 = random.bits(56);
        object.v = static_cast<int32_t>(static_cast<uint32_t>(random.bits(32)));
        object.theta0 = random.bits(40);
        object.f = static_cast<uint32_t>(random.bits(32));
        object.enable = random.bits(2) != 0;
    }
    for (auto& table : scenario.tables)
        for (rts::TableEntry& entry : table)
            entry = rts::TableEntry{static_cast<int32_t>(random.between(-131072, 131071)),
                                    static_cast<int32_t>(random.between(-131072, 131071))};
    return scenario;
}

TEST(kinematics_random_against_spec) {
    expected::Random random(2024);
    for (int round = 0; round < 24; ++round) {
        const rts::Scenario scenario = random_scenario(random);
        const uint64_t timestamps[] = {scenario.t0, (scenario.t0 + random.bits(20)) & expected::mask(48),
                                       (scenario.t0 - random.bits(30)) & expected::mask(48), random.bits(48)};
        for (uint64_t timestamp : timestamps) {
            const auto all = rts::kinematics_all(scenario, timestamp);
            for (int scatterer = 0; scatterer < rts::kScatterers; ++scatterer) {
                const rts::ScattererParams want = expected::kinematics(scenario, timestamp, scatterer);
                if (!EXPECT_EQ(rts::kinematics(scenario, timestamp, scatterer), want) ||
                    !EXPECT_EQ(all[scatterer], want))
                    return;
            }
        }
    }
}

}  // namespace
