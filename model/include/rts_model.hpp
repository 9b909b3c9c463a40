// Bit-exact model of the echo generator
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <optional>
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

// Capture rules in the adc domain, one entry per cycle. A settings change holds
// from its cycle on, as the domain's own copy after the crossing. Before the
// first change the domain has no settings and detects no frame.
struct CaptureSettings {
    int samples_per_chirp = 0;
    int chirps_per_frame = 0;
    int capture_offset = 0;
    int frame_gap = 0;
    bool enable = true;  // CONTROL[0]
};

struct CaptureChange {
    size_t cycle = 0;
    CaptureSettings settings;
};

struct CaptureResult {
    std::vector<Frame> frames;  // frames captured whole, in order
    int early_triggers = 0;
    int incomplete_frames = 0;
    int extra_triggers = 0;
    int capture_overruns = 0;
};

// trigger[k] is true in the cycle whose timestamp is first_timestamp + k and in
// which the synchronized trigger's rising edge is seen; samples[k] is the sample
// of that cycle. The capture is taken to hold a buffer at every frame start,
// to stay aligned, and to find the capture FIFO always ready.
CaptureResult capture(const std::vector<CaptureChange>& changes, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples);
CaptureResult capture(const CaptureSettings& settings, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples);

// Replay rules in the dac domain. trigger[k] is true in the dac cycle k in which
// a synchronized rising edge is seen, counted from the end of the domain's reset.
struct ReplayFrame {
    int frame_number = 0;
    int samples_per_chirp = 0;
    std::vector<uint32_t> offsets;          // captured offset of each chirp
    std::vector<std::vector<Sample>> echo;  // echo of each chirp
};

struct ReplaySettings {
    int frame_gap = 0;
    int replay_latency = 0;
    bool enable = true;  // CONTROL[2]
};

struct ReplayChange {
    size_t cycle = 0;
    ReplaySettings settings;
};

struct ReplayResult {
    // One sample per dac cycle: output[k] is on the DAC pins in cycle k + 12,
    // so a chirp whose trigger is seen in cycle t starts at t + REPLAY_LATENCY
    std::vector<Sample> output;
    int skipped_chirps = 0;            // SKIPPED_CHIRPS
    std::vector<int> frames_replayed;  // REPLAY_FRAME at each FRAMES_REPLAYED pulse
    int skip_requests = 0;
    int end_requests = 0;
};

// echoes[k] is the echo that the k-th frame start takes, or none. The model
// cannot see the replay stream's timing, so it takes the stream as always in
// time: the FRAME token of a frame's echo is at the head as soon as the echo
// before it is closed, a frame without one finds the stream empty, and every
// chirp is at the head when its trigger is decided. Dropped chirps cost a
// cycle a token, the leftovers of a closed echo none. The entry of a frame
// that cannot take its echo, because its first trigger finds the trigger
// queue full or reaches the front too late, is not used.
ReplayResult replay(const std::vector<ReplayChange>& changes, const std::vector<bool>& trigger,
                    const std::vector<std::optional<ReplayFrame>>& echoes);

// One setting for the whole trace, and frames[k] taken by the k-th frame start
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
