// Bit-exact model of the echo generator
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace rts {

constexpr int kObjects = 8;
constexpr int kScatterersPerObject = 16;
constexpr int kScatterers = kObjects * kScatterersPerObject;
constexpr int kTableEntries = 256;
constexpr int kRingDepth = 2048;
constexpr int kMaxDelay = 2040;
constexpr int kMaxSamplesPerChirp = 2400;
constexpr int kMaxChirpsPerFrame = 128;

struct Sample {
    int16_t i = 0;  // 14-bit two's complement value
    int16_t q = 0;
    bool operator==(const Sample& other) const { return i == other.i && q == other.q; }
};

struct TableEntry {
    int32_t disp = 0;  // signed 18 bits, Q10.8 half-wavelengths
    int32_t amp = 0;   // signed 18 bits, Q1.17
};

struct ObjectSettings {
    uint64_t r0 = 0;      // unsigned Q24.32 (56 bits)
    int32_t v = 0;        // Q0.32 half-wavelengths per sample
    uint64_t theta0 = 0;  // 40 bits
    uint32_t f = 0;       // cycles x 2^40 per sample
    bool enable = false;
};

struct Scenario {
    std::array<ObjectSettings, kObjects> objects{};
    std::array<std::array<TableEntry, kTableEntries>, kScatterers> tables{};
    uint64_t t0 = 0;          // 48 bits
    uint32_t rate_ratio = 0;  // 24 bits, fs/f0 x 2^34
    int gain_shift = 17;      // 0 to 63
};

struct ScattererParams {
    int delay = 0;         // integer delay, 0 to 2040
    int fraction = 0;      // 1/64 samples, 0 to 63
    uint32_t phase0 = 0;
    uint32_t step = 0;
    int32_t weight = 0;    // signed 18 bits
    bool operator==(const ScattererParams& other) const {
        return delay == other.delay && fraction == other.fraction && phase0 == other.phase0 &&
               step == other.step && weight == other.weight;
    }
};

struct Chirp {
    uint64_t timestamp = 0;  // 48 bits
    uint32_t offset = 0;     // from the frame's first trigger, samples
    std::vector<Sample> samples;
};

struct Frame {
    int samples_per_chirp = 0;
    int chirps_per_frame = 0;
    int capture_offset = 0;
    std::vector<Chirp> chirps;
};

struct ChirpEcho {
    std::vector<Sample> samples;
    int saturated = 0;
};

// Kinematics
ScattererParams kinematics(const Scenario& scenario, uint64_t timestamp, int scatterer);
std::array<ScattererParams, kScatterers> kinematics_all(const Scenario& scenario, uint64_t timestamp);

// Echo of one chirp and of a frame
ChirpEcho echo_chirp(const Scenario& scenario, const Chirp& chirp);
std::vector<ChirpEcho> echo_frame(const Scenario& scenario, const Frame& frame);

// Generated tables
int32_t interpolation_coefficient(int tap, int fraction);  // Q2.16
int32_t quarter_sine(int index);                           // 0 to 1023
void sine_cosine(uint32_t phase, int32_t& sine, int32_t& cosine);

// Capture rules: triggers and samples seen in the adc domain, one entry per cycle
struct CaptureSettings {
    int samples_per_chirp = 0;
    int chirps_per_frame = 0;
    int capture_offset = 0;
    int frame_gap = 0;
};

struct CaptureResult {
    std::vector<Frame> frames;  // complete frames in order
    int early_triggers = 0;
    int incomplete_frames = 0;
    int extra_triggers = 0;
};

// trigger[k] is true in the cycle whose timestamp is first_timestamp + k and in
// which the synchronized trigger's rising edge is seen; samples[k] is the sample
// of that cycle. Capture is armed from cycle 0 on.
CaptureResult capture(const CaptureSettings& settings, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples);

// Replay rules in the dac domain. Each trigger cycle is a dac cycle with a
// synchronized rising edge. The echo frames are replayed in the order given,
// one per radar frame, each starting at a frame start.
struct ReplayFrame {
    int frame_number = 0;
    int samples_per_chirp = 0;
    std::vector<uint32_t> offsets;          // captured offset of each chirp
    std::vector<std::vector<Sample>> echo;  // echo of each chirp
};

struct ReplaySettings {
    int frame_gap = 0;
    int replay_latency = 0;
};

struct ReplayResult {
    std::vector<Sample> output;  // one per dac cycle, at the DAC pins less the fixed pipeline
    int skipped_chirps = 0;      // triggers answered with zero, as SKIPPED_CHIRPS counts them
};

ReplayResult replay(const ReplaySettings& settings, const std::vector<bool>& trigger,
                    const std::vector<ReplayFrame>& frames);

// File formats used by the command line and the testbench (see the spec's model files section)
Scenario read_scenario(const std::string& path);
void write_scenario(const Scenario& scenario, const std::string& path);
std::vector<Frame> read_frames(const std::string& path);
void write_frames(const std::vector<Frame>& frames, const std::string& path);

// Echo file: the frames' shape, timestamps and offsets with the echo samples
// and each chirp's saturated count in place of the captured samples
void write_echo(const std::vector<Frame>& frames, const std::vector<std::vector<ChirpEcho>>& echoes,
                const std::string& path);

}  // namespace rts
