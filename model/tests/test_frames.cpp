// Frame detection, capture and replay
#include <optional>
#include <string>
#include <vector>

#include "expected.hpp"
#include "harness.hpp"

namespace {

// Capture traces

constexpr uint64_t kFirstTimestamp = 0x100000;

struct Trace {
    std::vector<bool> trigger;
    std::vector<rts::Sample> samples;
};

rts::Sample sample_at(int cycle) {
    return rts::Sample{static_cast<int16_t>(cycle % 8191), static_cast<int16_t>(-(cycle % 7919))};
}

Trace trace(int length, const std::vector<int>& triggers) {
    Trace result;
    result.trigger.assign(length, false);
    for (int cycle : triggers)
        result.trigger[cycle] = true;
    for (int cycle = 0; cycle < length; ++cycle)
        result.samples.push_back(sample_at(cycle));
    return result;
}

rts::CaptureResult run_capture(const rts::CaptureSettings& settings, const Trace& input,
                               uint64_t first = kFirstTimestamp) {
    return rts::capture(settings, first, input.trigger, input.samples);
}

// A frame is as expected when it has the latched shape and, for each trigger
// cycle, the timestamp, the offset from the first trigger and the window's samples
void expect_frame(const rts::Frame& frame, const rts::CaptureSettings& settings, const std::vector<int>& triggers,
                  uint64_t first = kFirstTimestamp) {
    EXPECT_EQ(frame.samples_per_chirp, settings.samples_per_chirp);
    EXPECT_EQ(frame.chirps_per_frame, settings.chirps_per_frame);
    EXPECT_EQ(frame.capture_offset, settings.capture_offset);
    if (!EXPECT_EQ(frame.chirps.size(), triggers.size()))
        return;
    for (size_t index = 0; index < triggers.size(); ++index) {
        const rts::Chirp& chirp = frame.chirps[index];
        EXPECT_EQ(chirp.timestamp, (first + static_cast<uint64_t>(triggers[index])) & expected::mask(48));
        EXPECT_EQ(chirp.offset, static_cast<uint32_t>(triggers[index] - triggers[0]));
        std::vector<rts::Sample> window;
        for (int n = 0; n < settings.samples_per_chirp; ++n)
            window.push_back(sample_at(triggers[index] + settings.capture_offset + n));
        EXPECT_SAMPLES(chirp.samples, window, "chirp " + std::to_string(index));
    }
}

void expect_counts(const rts::CaptureResult& result, size_t frames, int early, int incomplete, int extra) {
    EXPECT_EQ(result.frames.size(), frames);
    EXPECT_EQ(result.early_triggers, early);
    EXPECT_EQ(result.incomplete_frames, incomplete);
    EXPECT_EQ(result.extra_triggers, extra);
}

// N = 8, C = 3, CAPTURE_OFFSET 3 and FRAME_GAP 20 unless a test says otherwise
const rts::CaptureSettings kCapture{8, 3, 3, 20};

// The sample counter starts at zero after reset, so a trigger at cycle 20 has
// 20 quiet samples before it and starts a frame, and one at cycle 19 does not
TEST(capture_frame_start) {
    const rts::CaptureResult first = run_capture(kCapture, trace(100, {20, 40, 60}));
    expect_counts(first, 1, 0, 0, 0);
    if (first.frames.size() == 1)
        expect_frame(first.frames[0], kCapture, {20, 40, 60});

    const rts::CaptureResult late = run_capture(kCapture, trace(120, {19, 40, 60, 80}));
    expect_counts(late, 1, 0, 0, 0);
    if (late.frames.size() == 1)
        expect_frame(late.frames[0], kCapture, {40, 60, 80});

    // The next frame needs 20 quiet samples after the last trigger, and a
    // trigger after the C chirps (cycle 80) restarts that count
    const rts::CaptureResult next = run_capture(kCapture, trace(200, {20, 40, 60, 80, 101, 121, 141}));
    expect_counts(next, 2, 0, 0, 1);
    if (next.frames.size() == 2) {
        expect_frame(next.frames[0], kCapture, {20, 40, 60});
        expect_frame(next.frames[1], kCapture, {101, 121, 141});
    }
}

TEST(capture_window_offset) {
    for (int offset : {0, 1, 7, 31}) {
        const rts::CaptureSettings settings{5, 3, offset, 50};
        const rts::CaptureResult result = run_capture(settings, trace(250, {60, 100, 140}));
        expect_counts(result, 1, 0, 0, 0);
        if (result.frames.size() == 1)
            expect_frame(result.frames[0], settings, {60, 100, 140});
    }

    // Offsets run on across the 48-bit timestamp wrap
    const uint64_t first = (1ull << 48) - 50;
    const rts::CaptureResult wrapped = run_capture(kCapture, trace(120, {30, 50, 70}), first);
    expect_counts(wrapped, 1, 0, 0, 0);
    if (wrapped.frames.size() == 1)
        expect_frame(wrapped.frames[0], kCapture, {30, 50, 70}, first);
}

// The window of a chirp triggered at 20 is cycles 23 to 30, so a trigger at
// 30 is early and one at 31 is not
TEST(capture_early_trigger) {
    const rts::CaptureResult early = run_capture(kCapture, trace(200, {20, 30, 100, 120, 140}));
    expect_counts(early, 1, 1, 0, 0);
    if (early.frames.size() == 1)
        expect_frame(early.frames[0], kCapture, {100, 120, 140});

    const rts::CaptureResult in_time = run_capture(kCapture, trace(100, {20, 31, 42}));
    expect_counts(in_time, 1, 0, 0, 0);
    if (in_time.frames.size() == 1)
        expect_frame(in_time.frames[0], kCapture, {20, 31, 42});

    // Early against the second chirp's window (43 to 50)
    const rts::CaptureResult second = run_capture(kCapture, trace(100, {20, 40, 50}));
    expect_counts(second, 0, 1, 0, 0);
}

// After the early trigger at 30 the triggers at 35, 45 and 60 count nowhere
// and start nothing. The quiet count restarts at each of them, so the next
// frame starts at 81, the first trigger with 20 quiet samples before it.
TEST(capture_after_early_trigger) {
    const rts::CaptureResult result = run_capture(kCapture, trace(200, {20, 30, 35, 45, 60, 80, 81, 101, 121}));
    expect_counts(result, 0, 1, 0, 0);

    const rts::CaptureResult later = run_capture(kCapture, trace(200, {20, 30, 35, 45, 60, 81, 101, 121}));
    expect_counts(later, 1, 1, 0, 0);
    if (later.frames.size() == 1)
        expect_frame(later.frames[0], kCapture, {81, 101, 121});
}

// Chirps at 20 and 40, then 20 quiet samples (41 to 60): the frame is
// incomplete and the trigger at 61 starts the next one. With 19 quiet
// samples the trigger at 60 is the third chirp.
TEST(capture_incomplete_frame) {
    const rts::CaptureResult gap = run_capture(kCapture, trace(200, {20, 40, 61, 81, 101}));
    expect_counts(gap, 1, 0, 1, 0);
    if (gap.frames.size() == 1)
        expect_frame(gap.frames[0], kCapture, {61, 81, 101});

    const rts::CaptureResult no_gap = run_capture(kCapture, trace(200, {20, 40, 60}));
    expect_counts(no_gap, 1, 0, 0, 0);

    const rts::CaptureResult alone = run_capture(kCapture, trace(200, {20, 40}));
    expect_counts(alone, 0, 0, 1, 0);
}

// C = 2: the trigger at 36 lies inside the last chirp's window (35 to 42) and
// the one at 50 after it. Both are counted and ignored, and the window is whole.
TEST(capture_extra_triggers) {
    const rts::CaptureSettings settings{8, 2, 3, 20};
    const rts::CaptureResult result = run_capture(settings, trace(150, {20, 32, 36, 50, 80, 92}));
    expect_counts(result, 2, 0, 0, 2);
    if (result.frames.size() == 2) {
        expect_frame(result.frames[0], settings, {20, 32});
        expect_frame(result.frames[1], settings, {80, 92});
    }
}

// FRAME_GAP 5 is shorter than CAPTURE_OFFSET + N = 11. With C = 1 the window
// of the chirp at 20 is 23 to 30. A trigger inside it follows a full gap but
// is an extra trigger, and the frame is still whole. A trigger after it with
// a full gap before it starts the next frame at once.
TEST(capture_short_frame_gap) {
    const rts::CaptureSettings settings{8, 1, 3, 5};

    const rts::CaptureResult inside = run_capture(settings, trace(60, {20, 28, 34}));
    expect_counts(inside, 2, 0, 0, 1);
    if (inside.frames.size() == 2) {
        expect_frame(inside.frames[0], settings, {20});
        expect_frame(inside.frames[1], settings, {34});
    }

    const rts::CaptureResult last_sample = run_capture(settings, trace(60, {20, 30}));
    expect_counts(last_sample, 1, 0, 0, 1);
    if (last_sample.frames.size() == 1)
        expect_frame(last_sample.frames[0], settings, {20});

    const rts::CaptureResult after = run_capture(settings, trace(60, {20, 31}));
    expect_counts(after, 2, 0, 0, 0);
    if (after.frames.size() == 2) {
        expect_frame(after.frames[0], settings, {20});
        expect_frame(after.frames[1], settings, {31});
    }
}

// Every frame carries the N, C and CAPTURE_OFFSET that it was captured with
TEST(capture_frame_shape) {
    const rts::CaptureSettings settings{2400, 2, 150, 3000};
    const rts::CaptureResult result = run_capture(settings, trace(9000, {3000, 5600}));
    expect_counts(result, 1, 0, 0, 0);
    if (result.frames.size() == 1)
        expect_frame(result.frames[0], settings, {3000, 5600});

    const rts::CaptureSettings one{1, 1, 0, 5};
    const rts::CaptureResult single = run_capture(one, trace(30, {5, 11, 17}));
    expect_counts(single, 3, 0, 0, 0);
}

// With N = 2 the tokens keep up with chirps 3 + ceil(N / 2) = 4 cycles apart.
// With N = 1 and CAPTURE_OFFSET 0 a trigger one cycle after the last is not
// early, but it comes while the last chirp's header tokens still wait, so
// the frame overruns and is given up.
TEST(capture_close_chirps) {
    const rts::CaptureSettings two{2, 4, 0, 10};
    const rts::CaptureResult fits = run_capture(two, trace(60, {20, 24, 28, 32}));
    expect_counts(fits, 1, 0, 0, 0);
    EXPECT_EQ(fits.capture_overruns, 0);
    if (fits.frames.size() == 1)
        expect_frame(fits.frames[0], two, {20, 24, 28, 32});

    const rts::CaptureSettings one{1, 2, 0, 10};
    const rts::CaptureResult overrun = run_capture(one, trace(60, {20, 21}));
    EXPECT_EQ(overrun.frames.size(), size_t{0});
    EXPECT_EQ(overrun.early_triggers, 0);
    EXPECT_EQ(overrun.capture_overruns, 1);
}

// Every shape that is not early, with 1 to 16 evenly spaced chirps. At
// 3 + ceil(N / 2) cycles or more apart the tokens keep up and the frame is
// whole. Closer chirps either fit or overrun, and five or more always
// overrun. A shape that goes wrong is reported once, with its chirp counts.
TEST(capture_token_limit) {
    constexpr int kGap = 64;
    for (int samples = 1; samples <= 24; ++samples) {
        const int limit = 3 + (samples + 1) / 2;
        for (int spacing = 2; spacing <= samples + 8; ++spacing) {
            for (int offset = 0; offset + samples <= spacing; ++offset) {
                std::string wrong;
                for (int chirps = 1; chirps <= 16; ++chirps) {
                    const rts::CaptureSettings settings{samples, chirps, offset, kGap};
                    std::vector<int> triggers;
                    for (int chirp = 0; chirp < chirps; ++chirp)
                        triggers.push_back(kGap + chirp * spacing);
                    const rts::CaptureResult result =
                        run_capture(settings, trace(triggers.back() + offset + samples + 8, triggers));

                    const bool rules = result.early_triggers == 0 && result.incomplete_frames == 0 &&
                                       result.extra_triggers == 0;
                    const int outcomes = static_cast<int>(result.frames.size()) + result.capture_overruns;
                    bool right = rules && outcomes == 1;
                    if (spacing >= limit)
                        right = right && result.capture_overruns == 0;
                    else if (chirps >= 5)
                        right = right && result.capture_overruns == 1;
                    if (!right)
                        wrong += " " + std::to_string(chirps);
                    else if (result.frames.size() == 1)
                        expect_frame(result.frames[0], settings, triggers);
                }
                if (!wrong.empty())
                    harness::fail("N " + std::to_string(samples) + ", CAPTURE_OFFSET " + std::to_string(offset) +
                                  ", chirps " + std::to_string(spacing) + " cycles apart (limit " +
                                  std::to_string(limit) + "): wrong outcome with C =" + wrong);
            }
        }
    }
}

// Settings that change during the trace

rts::CaptureResult run_capture(const std::vector<rts::CaptureChange>& changes, const Trace& input) {
    return rts::capture(changes, kFirstTimestamp, input.trigger, input.samples);
}

rts::CaptureSettings disabled(rts::CaptureSettings settings) {
    settings.enable = false;
    return settings;
}

// N, C and CAPTURE_OFFSET change to 4, 2 and 1 at cycle 30, inside the frame
// that starts at 20. That frame keeps 8, 3 and 3, so the trigger at 50 is
// early against the window of the chirp at 40 (43 to 50). The frame at 100
// takes the new shape, so its chirp at 105 is in time (1 + 4 = 5).
TEST(capture_settings_latched) {
    const rts::CaptureSettings next{4, 2, 1, 20};
    const std::vector<rts::CaptureChange> changes = {{0, kCapture}, {30, next}};

    const rts::CaptureResult result = run_capture(changes, trace(200, {20, 40, 60, 100, 105}));
    expect_counts(result, 2, 0, 0, 0);
    if (result.frames.size() == 2) {
        expect_frame(result.frames[0], kCapture, {20, 40, 60});
        expect_frame(result.frames[1], next, {100, 105});
    }

    const rts::CaptureResult early = run_capture(changes, trace(200, {20, 40, 50}));
    expect_counts(early, 0, 1, 0, 0);

    // A change in the frame start's own cycle holds for that frame
    const rts::CaptureResult same_cycle =
        run_capture({{0, kCapture}, {100, next}}, trace(200, {20, 40, 60, 100, 105}));
    expect_counts(same_cycle, 2, 0, 0, 0);
    if (same_cycle.frames.size() == 2) {
        expect_frame(same_cycle.frames[0], kCapture, {20, 40, 60});
        expect_frame(same_cycle.frames[1], next, {100, 105});
    }
}

// FRAME_GAP takes effect at once. Raised to 40 at cycle 50, it turns the
// trigger at 61 (20 quiet samples) into the third chirp, and 81 is extra.
// Lowered from 40 to 20 at cycle 50, the gap after 60 ends the frame at 80
// and 81 starts the next one.
TEST(capture_frame_gap_at_once) {
    rts::CaptureSettings longer = kCapture;
    longer.frame_gap = 40;

    const rts::CaptureResult raised = run_capture({{0, kCapture}, {50, longer}}, trace(200, {20, 40, 61, 81}));
    expect_counts(raised, 1, 0, 0, 1);
    if (raised.frames.size() == 1)
        expect_frame(raised.frames[0], kCapture, {20, 40, 61});

    const rts::CaptureResult lowered =
        run_capture({{0, longer}, {50, kCapture}}, trace(200, {40, 60, 81, 101, 121}));
    expect_counts(lowered, 1, 0, 1, 0);
    if (lowered.frames.size() == 1)
        expect_frame(lowered.frames[0], kCapture, {81, 101, 121});
}

// No frame is detected before the settings first arrive, but the quiet count
// runs from reset. With the settings at 25 the trigger at 20 starts nothing
// and the frame starts at 41. With the settings at 10 it starts at 20.
TEST(capture_settings_arrive) {
    const rts::CaptureResult late = run_capture({{25, kCapture}}, trace(200, {20, 41, 61, 81}));
    expect_counts(late, 1, 0, 0, 0);
    if (late.frames.size() == 1)
        expect_frame(late.frames[0], kCapture, {41, 61, 81});

    const rts::CaptureResult early = run_capture({{10, kCapture}}, trace(200, {20, 40, 60}));
    expect_counts(early, 1, 0, 0, 0);
    if (early.frames.size() == 1)
        expect_frame(early.frames[0], kCapture, {20, 40, 60});
}

// CONTROL[0] falls at 30 and rises at 150. The frame under way at 30 is
// completed, the one starting at 100 is not captured, and the one at 181 is.
TEST(capture_enable_at_frame_start) {
    const std::vector<rts::CaptureChange> changes = {{0, kCapture}, {30, disabled(kCapture)}, {150, kCapture}};
    const rts::CaptureResult result = run_capture(changes, trace(300, {20, 40, 60, 100, 120, 140, 181, 201, 221}));
    expect_counts(result, 2, 0, 0, 0);
    if (result.frames.size() == 2) {
        expect_frame(result.frames[0], kCapture, {20, 40, 60});
        expect_frame(result.frames[1], kCapture, {181, 201, 221});
    }
}

// Random traces against the frame rules worked out in expected::capture. The
// settings change at random cycles, keeping FRAME_GAP above CAPTURE_OFFSET + N,
// and the gaps between triggers fall near the window length and near FRAME_GAP.
TEST(capture_random_against_spec) {
    expected::Random random(11);
    for (int run = 0; run < 400; ++run) {
        std::vector<rts::CaptureChange> changes;
        const int settings_count = static_cast<int>(random.between(1, 3));
        size_t cycle = static_cast<size_t>(random.between(0, 30));
        for (int index = 0; index < settings_count; ++index) {
            rts::CaptureSettings settings;
            settings.samples_per_chirp = static_cast<int>(random.between(6, 12));
            settings.chirps_per_frame = static_cast<int>(random.between(1, 4));
            settings.capture_offset = static_cast<int>(random.between(0, 5));
            settings.frame_gap = static_cast<int>(random.between(18, 30));
            changes.push_back({cycle, settings});
            cycle += static_cast<size_t>(random.between(50, 400));
        }

        std::vector<int> cycles;
        int trigger = static_cast<int>(random.between(0, 40));
        while (trigger < 900) {
            cycles.push_back(trigger);
            const int kind = static_cast<int>(random.between(0, 9));
            if (kind == 0)
                trigger += static_cast<int>(random.between(1, 17));
            else if (kind < 6)
                trigger += static_cast<int>(random.between(15, 22));
            else if (kind < 9)
                trigger += static_cast<int>(random.between(16, 32));
            else
                trigger += static_cast<int>(random.between(30, 80));
        }
        const Trace input = trace(1000, cycles);
        const uint64_t first = random.between(0, 1) ? kFirstTimestamp : (1ull << 48) - 300;

        const rts::CaptureResult want = expected::capture(changes, first, input.trigger, input.samples);
        const rts::CaptureResult got = rts::capture(changes, first, input.trigger, input.samples);
        const std::string where = "run " + std::to_string(run);
        if (!EXPECT_EQ(got.frames.size(), want.frames.size()) || !EXPECT_EQ(got.early_triggers, want.early_triggers) ||
            !EXPECT_EQ(got.incomplete_frames, want.incomplete_frames) ||
            !EXPECT_EQ(got.extra_triggers, want.extra_triggers) || !EXPECT_EQ(got.capture_overruns, 0)) {
            harness::fail(where);
            return;
        }
        for (size_t index = 0; index < want.frames.size(); ++index) {
            const rts::Frame& frame = got.frames[index];
            const rts::Frame& reference = want.frames[index];
            EXPECT_EQ(frame.samples_per_chirp, reference.samples_per_chirp);
            EXPECT_EQ(frame.chirps_per_frame, reference.chirps_per_frame);
            EXPECT_EQ(frame.capture_offset, reference.capture_offset);
            if (!EXPECT_EQ(frame.chirps.size(), reference.chirps.size()))
                continue;
            for (size_t chirp = 0; chirp < frame.chirps.size(); ++chirp) {
                EXPECT_EQ(frame.chirps[chirp].timestamp, reference.chirps[chirp].timestamp);
                EXPECT_EQ(frame.chirps[chirp].offset, reference.chirps[chirp].offset);
                EXPECT_SAMPLES(frame.chirps[chirp].samples, reference.chirps[chirp].samples,
                               where + ", frame " + std::to_string(index) + ", chirp " + std::to_string(chirp));
            }
        }
    }
}

// Replay

rts::ReplayFrame replay_frame(int number, int samples, const std::vector<uint32_t>& offsets) {
    rts::ReplayFrame frame;
    frame.frame_number = number;
    frame.samples_per_chirp = samples;
    frame.offsets = offsets;
    for (size_t chirp = 0; chirp < offsets.size(); ++chirp) {
        std::vector<rts::Sample> echo;
        for (int n = 0; n < samples; ++n) {
            const int value = (number * 37 + static_cast<int>(chirp) * 500 + n + 1) % 8000;
            echo.push_back(rts::Sample{static_cast<int16_t>(value), static_cast<int16_t>(-value)});
        }
        frame.echo.push_back(echo);
    }
    return frame;
}

std::vector<uint32_t> evenly(int chirps, int spacing) {
    std::vector<uint32_t> offsets;
    for (int chirp = 0; chirp < chirps; ++chirp)
        offsets.push_back(static_cast<uint32_t>(chirp * spacing));
    return offsets;
}

std::vector<bool> triggers(int length, const std::vector<int>& cycles) {
    std::vector<bool> result(length, false);
    for (int cycle : cycles)
        result[cycle] = true;
    return result;
}

// A chirp's first sample sits at its trigger plus REPLAY_LATENCY in the output
void place(std::vector<rts::Sample>& output, const rts::ReplayFrame& frame, int chirp, int start) {
    for (size_t n = 0; n < frame.echo[chirp].size(); ++n)
        output[start + n] = frame.echo[chirp][n];
}

// SKIPPED_CHIRPS, the frame numbers reported, and the requests to the reader
void expect_outcome(const rts::ReplayResult& result, int skipped, const std::vector<int>& replayed, int skips,
                    int ends) {
    EXPECT_EQ(result.skipped_chirps, skipped);
    if (EXPECT_EQ(result.frames_replayed.size(), replayed.size()))
        for (size_t index = 0; index < replayed.size(); ++index)
            EXPECT_EQ(result.frames_replayed[index], replayed[index]);
    EXPECT_EQ(result.skip_requests, skips);
    EXPECT_EQ(result.end_requests, ends);
}

std::vector<std::optional<rts::ReplayFrame>> echoes_of(const std::vector<rts::ReplayFrame>& frames) {
    return std::vector<std::optional<rts::ReplayFrame>>(frames.begin(), frames.end());
}

rts::ReplaySettings replay_disabled(rts::ReplaySettings settings) {
    settings.enable = false;
    return settings;
}

// FRAME_GAP 20 and REPLAY_LATENCY 5, chirps of 6 samples every 15
const rts::ReplaySettings kReplay{20, 5};

TEST(replay_match) {
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30});

    const rts::ReplayResult exact = rts::replay(kReplay, triggers(100, {30, 45, 60}), {frame});
    std::vector<rts::Sample> output(100);
    place(output, frame, 0, 35);
    place(output, frame, 1, 50);
    place(output, frame, 2, 65);
    EXPECT_SAMPLES(exact.output, output, "on time");
    expect_outcome(exact, 0, {1}, 0, 0);

    // Offsets within less than half of N = 6 still match
    const rts::ReplayResult jitter = rts::replay(kReplay, triggers(100, {30, 47, 58}), {frame});
    output.assign(100, rts::Sample{});
    place(output, frame, 0, 35);
    place(output, frame, 1, 52);
    place(output, frame, 2, 63);
    EXPECT_SAMPLES(jitter.output, output, "jitter of 2");
    expect_outcome(jitter, 0, {1}, 0, 0);

    // With N = 7, half is 3.5, so a difference of 3 matches
    const rts::ReplayFrame odd = replay_frame(2, 7, {0, 15, 30});
    const rts::ReplayResult three = rts::replay(kReplay, triggers(100, {30, 48, 57}), {odd});
    output.assign(100, rts::Sample{});
    place(output, odd, 0, 35);
    place(output, odd, 1, 53);
    place(output, odd, 2, 62);
    EXPECT_SAMPLES(three.output, output, "N 7, jitter of 3");
    expect_outcome(three, 0, {2}, 0, 0);
}

// With trigger 1 missed, trigger 2 (offset 30) finds chirp 1 at the head. It
// gets zero, every chirp with 2 (c - 30) < 6 is dropped, so chirp 3 is next,
// and the reader is asked to skip. FRAME_GAP is 40 here, so the missing
// trigger does not end the frame.
//
// A trigger at offset 18 finds chirp 1 (offset 15) at the head, 3 = N/2
// earlier, which is no match. It gets zero and drops chirp 1 only.
TEST(replay_missing_trigger) {
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30, 45});

    const rts::ReplayResult missed = rts::replay(rts::ReplaySettings{40, 5}, triggers(150, {40, 70, 85}), {frame});
    std::vector<rts::Sample> output(150);
    place(output, frame, 0, 45);
    place(output, frame, 3, 90);
    EXPECT_SAMPLES(missed.output, output, "trigger 1 missed");
    expect_outcome(missed, 1, {1}, 1, 0);

    const rts::ReplayResult boundary = rts::replay(kReplay, triggers(150, {30, 48, 60, 75}), {frame});
    output.assign(150, rts::Sample{});
    place(output, frame, 0, 35);
    place(output, frame, 2, 65);
    place(output, frame, 3, 80);
    EXPECT_SAMPLES(boundary.output, output, "difference of N/2");
    expect_outcome(boundary, 1, {1}, 1, 0);

    // Trigger 1 missed and trigger 2 three samples early (offset 27): chirp 2
    // at offset 30 is exactly N/2 later and stays. Trigger 3 (offset 45) then
    // finds chirp 2 earlier, gets zero too and drops chirps 2 and 3, and
    // trigger 4 plays chirp 4.
    const rts::ReplayFrame five = replay_frame(1, 6, {0, 15, 30, 45, 60});
    const rts::ReplayResult restart =
        rts::replay(rts::ReplaySettings{40, 5}, triggers(200, {40, 67, 85, 100}), {five});
    output.assign(200, rts::Sample{});
    place(output, five, 0, 45);
    place(output, five, 4, 105);
    EXPECT_SAMPLES(restart.output, output, "restart exactly N/2 on");
    expect_outcome(restart, 2, {1}, 2, 0);
}

// The radar's last trigger is missing. The gap closes the echo with chirp 3
// left and asks the reader to end it, and the next radar frame plays the next
// echo from its first chirp.
TEST(replay_missing_last_trigger) {
    const std::vector<rts::ReplayFrame> frames = {replay_frame(1, 6, {0, 15, 30, 45}),
                                                  replay_frame(2, 6, {0, 15, 30, 45})};
    const rts::ReplayResult result = rts::replay(kReplay, triggers(250, {30, 45, 60, 100, 115, 130, 145}), frames);
    std::vector<rts::Sample> output(250);
    for (int chirp = 0; chirp < 3; ++chirp)
        place(output, frames[0], chirp, 35 + 15 * chirp);
    for (int chirp = 0; chirp < 4; ++chirp)
        place(output, frames[1], chirp, 105 + 15 * chirp);
    EXPECT_SAMPLES(result.output, output, "last trigger missing");
    expect_outcome(result, 0, {1, 2}, 0, 1);
}

// A trigger at offset 7 or 12 finds chirp 1 (offset 15) later at the head,
// so it gets zero and the stream is left alone. A trigger after the last
// chirp has nothing to match. All three count as skipped.
TEST(replay_extra_trigger) {
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayResult extra = rts::replay(kReplay, triggers(250, {30, 37, 42, 45, 60, 75}), {frame});
    std::vector<rts::Sample> output(250);
    place(output, frame, 0, 35);
    place(output, frame, 1, 50);
    place(output, frame, 2, 65);
    EXPECT_SAMPLES(extra.output, output, "extra triggers");
    expect_outcome(extra, 3, {1}, 0, 0);

    // With the next echo's FRAME token at the head, the trigger at 75 still
    // finds no chirps left, and the next frame (at 120) plays that echo whole
    const rts::ReplayFrame second = replay_frame(2, 6, {0, 15, 30});
    const rts::ReplayResult next =
        rts::replay(kReplay, triggers(250, {30, 37, 42, 45, 60, 75, 120, 135, 150}), {frame, second});
    for (int chirp = 0; chirp < 3; ++chirp)
        place(output, second, chirp, 125 + 15 * chirp);
    EXPECT_SAMPLES(next.output, output, "extra triggers before the next echo");
    expect_outcome(next, 3, {1, 2}, 0, 0);
}

// REPLAY_LATENCY 10: chirp 0 plays at 40 to 45, and a trigger at 33 arrives
// before it starts. The trigger finds chirp 1 later, gets zero, and chirp 0
// still plays in full.
TEST(replay_early_trigger) {
    const rts::ReplaySettings settings{20, 10};
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayResult early = rts::replay(settings, triggers(150, {30, 33, 45, 60}), {frame});
    std::vector<rts::Sample> output(150);
    place(output, frame, 0, 40);
    place(output, frame, 1, 55);
    place(output, frame, 2, 70);
    EXPECT_SAMPLES(early.output, output, "early trigger");
    expect_outcome(early, 1, {1}, 0, 0);
}

// N = 7 with chirps at offsets 0, 8 and 16. Chirp 0 (trigger 30) plays its
// last sample 6 cycles after its due cycle. A trigger at 36 matches chirp 1
// by offset, but its due cycle falls on that last sample, so it gets zero and
// chirp 1 is dropped (2 (8 - 6) < 7). Chirp 0 plays in full and the trigger
// at 46 plays chirp 2. A trigger at 37 is due one cycle later and plays.
TEST(replay_overlap) {
    const rts::ReplayFrame frame = replay_frame(1, 7, {0, 8, 16});

    const rts::ReplayResult overlap = rts::replay(kReplay, triggers(150, {30, 36, 46}), {frame});
    std::vector<rts::Sample> output(150);
    place(output, frame, 0, 35);
    place(output, frame, 2, 51);
    EXPECT_SAMPLES(overlap.output, output, "due on the last sample");
    expect_outcome(overlap, 1, {1}, 1, 0);

    const rts::ReplayResult after = rts::replay(kReplay, triggers(150, {30, 37, 45}), {frame});
    output.assign(150, rts::Sample{});
    place(output, frame, 0, 35);
    place(output, frame, 1, 42);
    place(output, frame, 2, 50);
    EXPECT_SAMPLES(after.output, output, "due after the last sample");
    expect_outcome(after, 0, {1}, 0, 0);
}

// The radar drops from 8 to 4 chirps a frame while 8-chirp echoes are
// replayed. The frame gap closes echo 2 with 4 chirps left, and the next
// frames replay from their first chirp.
TEST(replay_frame_gap_with_chirps_left) {
    const rts::ReplaySettings settings{40, 3};
    const std::vector<uint32_t> eight = evenly(8, 10);
    const std::vector<uint32_t> four = evenly(4, 10);
    const std::vector<rts::ReplayFrame> frames = {replay_frame(1, 4, eight), replay_frame(2, 4, eight),
                                                  replay_frame(3, 4, four), replay_frame(4, 4, four)};
    std::vector<int> cycles;
    for (int cycle = 50; cycle <= 120; cycle += 10)
        cycles.push_back(cycle);
    for (int start : {200, 300, 400})
        for (int chirp = 0; chirp < 4; ++chirp)
            cycles.push_back(start + 10 * chirp);

    const rts::ReplayResult result = rts::replay(settings, triggers(500, cycles), frames);
    std::vector<rts::Sample> output(500);
    for (int chirp = 0; chirp < 8; ++chirp)
        place(output, frames[0], chirp, 53 + 10 * chirp);
    for (int frame = 1; frame < 4; ++frame)
        for (int chirp = 0; chirp < 4; ++chirp)
            place(output, frames[frame], chirp, 100 * (frame + 1) + 10 * chirp + 3);
    EXPECT_SAMPLES(result.output, output, "8 then 4 chirps a frame");
    expect_outcome(result, 0, {1, 2, 3, 4}, 0, 1);
}

// 2,400-sample chirps every 2,500 samples with REPLAY_LATENCY 150: each
// trigger comes 50 samples before the previous chirp has finished playing,
// and every chirp plays in full
TEST(replay_back_to_back) {
    const rts::ReplaySettings settings{3000, 150};
    const rts::ReplayFrame frame = replay_frame(1, 2400, evenly(4, 2500));
    for (const std::vector<int>& cycles : {std::vector<int>{3000, 5500, 8000, 10500},
                                           std::vector<int>{3000, 5501, 7999, 10501},
                                           std::vector<int>{3000, 5500, 7900, 10500}}) {
        const rts::ReplayResult result = rts::replay(settings, triggers(16000, cycles), {frame});
        std::vector<rts::Sample> output(16000);
        for (int chirp = 0; chirp < 4; ++chirp)
            place(output, frame, chirp, cycles[chirp] + 150);
        EXPECT_SAMPLES(result.output, output, "triggers " + std::to_string(cycles[1]) + ", " +
                                                  std::to_string(cycles[2]));
        expect_outcome(result, 0, {1}, 0, 0);
    }

    // A trigger at 7899 is due on chirp 1's last sample. It gets zero and
    // drops chirp 2, and the trigger at 10500 plays chirp 3.
    const rts::ReplayResult jitter = rts::replay(settings, triggers(16000, {3000, 5500, 7899, 10500}), {frame});
    std::vector<rts::Sample> output(16000);
    place(output, frame, 0, 3150);
    place(output, frame, 1, 5650);
    place(output, frame, 3, 10650);
    EXPECT_SAMPLES(jitter.output, output, "trigger 2399 after the last");
    expect_outcome(jitter, 1, {1}, 1, 0);
}

// Frames start only after FRAME_GAP quiet samples, counted from reset, and
// take the echoes in order, one a radar frame. A trigger outside a frame and
// the triggers of a frame without an echo get zero and are not skipped.
TEST(replay_frame_start) {
    const rts::ReplayFrame first = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayFrame second = replay_frame(2, 6, {0, 15, 30});

    const rts::ReplayResult late = rts::replay(kReplay, triggers(150, {10, 31, 46, 61}), {first});
    std::vector<rts::Sample> output(150);
    place(output, first, 0, 36);
    place(output, first, 1, 51);
    place(output, first, 2, 66);
    EXPECT_SAMPLES(late.output, output, "start after reset");
    expect_outcome(late, 0, {1}, 0, 0);

    const rts::ReplayResult three = rts::replay(kReplay, triggers(300, {30, 45, 60, 100, 115, 130, 170, 185, 200}),
                                                {first, second});
    output.assign(300, rts::Sample{});
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, first, chirp, 35 + 15 * chirp);
        place(output, second, chirp, 105 + 15 * chirp);
    }
    EXPECT_SAMPLES(three.output, output, "two echoes, three radar frames");
    expect_outcome(three, 0, {1, 2}, 0, 0);

    const rts::ReplayResult none = rts::replay(kReplay, triggers(150, {30, 45, 60}), {});
    EXPECT_SAMPLES(none.output, std::vector<rts::Sample>(150), "no echo");
    expect_outcome(none, 0, {}, 0, 0);
}

// REPLAY_LATENCY 100 is longer than FRAME_GAP 20, so the next frame starts
// (81) before the last trigger of this one (60) has been decided. The echo
// of 4 chirps is closed with chirp 3 left when the next frame's first trigger
// comes up, and the next echo plays from its first chirp. Its own chirp 3 is
// left at its gap too, so two end requests go to the reader.
TEST(replay_latency_longer_than_gap) {
    const rts::ReplaySettings settings{20, 100};
    const std::vector<rts::ReplayFrame> frames = {replay_frame(1, 6, {0, 15, 30, 45}),
                                                  replay_frame(2, 6, {0, 15, 30, 45})};
    const rts::ReplayResult result = rts::replay(settings, triggers(400, {30, 45, 60, 81, 96, 111}), frames);
    std::vector<rts::Sample> output(400);
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, frames[0], chirp, 130 + 15 * chirp);
        place(output, frames[1], chirp, 181 + 15 * chirp);
    }
    EXPECT_SAMPLES(result.output, output, "latency 100, gap 20");
    expect_outcome(result, 0, {1, 2}, 0, 2);
}

// Chirps of 4 samples every 20 cycles with REPLAY_LATENCY 800, so trigger k
// (at 100 + 20k) is due at 910 + 20k. Triggers 0 and 1 are decided at once.
// Trigger 2 must wait until fewer than two matched chirps wait, which is at
// chirp 0's due cycle (910), so triggers 2 to 33 (140 to 760) fill the 32
// places and triggers 34 to 40 (780 to 900) find the queue full. From 910 on
// a place frees every 20 cycles, 10 cycles before the next trigger. Trigger
// 41 then finds chirp 34 at the head, earlier, and drops chirps 34 to 41.
TEST(replay_trigger_queue_full) {
    const rts::ReplaySettings settings{50, 800};
    const rts::ReplayFrame frame = replay_frame(1, 4, evenly(50, 20));
    std::vector<int> cycles;
    for (int chirp = 0; chirp < 50; ++chirp)
        cycles.push_back(100 + 20 * chirp);

    const rts::ReplayResult result = rts::replay(settings, triggers(2000, cycles), {frame});
    std::vector<rts::Sample> output(2000);
    for (int chirp = 0; chirp < 50; ++chirp)
        if (chirp <= 33 || chirp >= 42)
            place(output, frame, chirp, cycles[chirp] + 800);
    EXPECT_SAMPLES(result.output, output, "33 triggers waiting");
    expect_outcome(result, 8, {1}, 1, 0);

    // With the replay disabled the frame decides the same way, outputs zero
    // and counts only the seven triggers that find the queue full
    rts::ReplaySettings muted = settings;
    muted.enable = false;
    const rts::ReplayResult disabled = rts::replay({{0, muted}}, triggers(2000, cycles), echoes_of({frame}));
    EXPECT_SAMPLES(disabled.output, std::vector<rts::Sample>(2000), "33 triggers waiting, disabled");
    expect_outcome(disabled, 7, {}, 1, 0);

    // Without an echo trigger 0 waits at the front until four cycles before
    // its due cycle (906), so triggers 1 to 31 fill the queue and the nine
    // from 740 to 900 find it full. Only those count.
    const rts::ReplayResult none = rts::replay(settings, triggers(2000, cycles), {});
    EXPECT_SAMPLES(none.output, std::vector<rts::Sample>(2000), "33 triggers waiting, no echo");
    expect_outcome(none, 9, {}, 0, 0);
}

// Chirps of 4 samples every 5 cycles with REPLAY_LATENCY 800. As above,
// triggers 2 to 33 (110 to 265) wait until 911, and the rest of the first
// frame (270 to 300) find the queue full. So does the next frame's only
// trigger (321), so that frame has no echo and leaves the second echo at the
// head for the third frame (1500). The first echo is closed with chirps 34 to
// 40 left.
TEST(replay_queue_full_at_frame_start) {
    const rts::ReplaySettings settings{20, 800};
    const rts::ReplayFrame first = replay_frame(1, 4, evenly(41, 5));
    const rts::ReplayFrame second = replay_frame(2, 4, evenly(3, 5));
    std::vector<int> cycles;
    for (int chirp = 0; chirp <= 40; ++chirp)
        cycles.push_back(100 + 5 * chirp);
    for (int cycle : {321, 1500, 1505, 1510})
        cycles.push_back(cycle);

    const std::vector<std::optional<rts::ReplayFrame>> echoes = {first, second, second};
    const rts::ReplayResult result = rts::replay({{0, settings}}, triggers(2400, cycles), echoes);
    std::vector<rts::Sample> output(2400);
    for (int chirp = 0; chirp <= 33; ++chirp)
        place(output, first, chirp, 900 + 5 * chirp);
    for (int chirp = 0; chirp < 3; ++chirp)
        place(output, second, chirp, 2300 + 5 * chirp);
    EXPECT_SAMPLES(result.output, output, "frame start with the queue full");
    expect_outcome(result, 8, {1, 2}, 0, 1);
}

// Settings that change during the trace, and echoes given per frame start

// Three radar frames of three chirps every 15 samples, at 30, 100 and 170
const std::vector<int> kThreeFrames = {30, 45, 60, 100, 115, 130, 170, 185, 200};

std::vector<rts::ReplayFrame> three_echoes() {
    return {replay_frame(1, 6, {0, 15, 30}), replay_frame(2, 6, {0, 15, 30}), replay_frame(3, 6, {0, 15, 30})};
}

// REPLAY_LATENCY changes from 5 to 12 at cycle 40, inside the first frame,
// which keeps 5 for every chirp. The frame at 100 plays with 12. A change in
// the frame start's own cycle holds for that frame, one a cycle later does not.
TEST(replay_latency_latched) {
    const std::vector<rts::ReplayFrame> frames = three_echoes();
    const rts::ReplaySettings longer{20, 12};
    const std::vector<bool> input = triggers(300, {30, 45, 60, 100, 115, 130});

    for (size_t change : {size_t{40}, size_t{100}, size_t{101}}) {
        const rts::ReplayResult result = rts::replay({{0, kReplay}, {change, longer}}, input, echoes_of(frames));
        const int latency = change <= 100 ? 12 : 5;
        std::vector<rts::Sample> output(300);
        for (int chirp = 0; chirp < 3; ++chirp) {
            place(output, frames[0], chirp, 35 + 15 * chirp);
            place(output, frames[1], chirp, 100 + latency + 15 * chirp);
        }
        EXPECT_SAMPLES(result.output, output, "latency changed at " + std::to_string(change));
        expect_outcome(result, 0, {1, 2}, 0, 0);
    }
}

// FRAME_GAP rises from 20 to 40 at cycle 65, so the trigger at 85 (24 quiet
// samples) stays in the first frame and plays its chirp 3 (offset 55). The
// next frame starts at 150 and plays the second echo.
TEST(replay_frame_gap_at_once) {
    const std::vector<rts::ReplayFrame> frames = {replay_frame(1, 6, {0, 15, 30, 55}),
                                                  replay_frame(2, 6, {0, 15, 30, 55})};
    const std::vector<int> cycles = {30, 45, 60, 85, 150, 165, 180, 205};
    const rts::ReplayResult result =
        rts::replay({{0, kReplay}, {65, rts::ReplaySettings{40, 5}}}, triggers(300, cycles), echoes_of(frames));
    std::vector<rts::Sample> output(300);
    for (int frame = 0; frame < 2; ++frame)
        for (int chirp = 0; chirp < 4; ++chirp)
            place(output, frames[frame], chirp, cycles[4 * frame + chirp] + 5);
    EXPECT_SAMPLES(result.output, output, "gap raised to 40");
    expect_outcome(result, 0, {1, 2}, 0, 0);
}

// Replay is disabled from 90 to 160, so the frame starting at 100 outputs
// zero. It still takes the second echo, which is not reported, and its
// triggers are not skipped, not even the extra ones at 107 (offset 7) and
// 145 (after the last chirp). The frame at 170 plays the third echo. A change
// inside a frame (40) waits for the next frame start.
TEST(replay_disabled_frame) {
    const std::vector<rts::ReplayFrame> frames = three_echoes();

    const std::vector<int> cycles = {30, 45, 60, 100, 107, 115, 130, 145, 170, 185, 200};
    const rts::ReplayResult gap = rts::replay({{0, kReplay}, {90, replay_disabled(kReplay)}, {160, kReplay}},
                                              triggers(300, cycles), echoes_of(frames));
    std::vector<rts::Sample> output(300);
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, frames[0], chirp, 35 + 15 * chirp);
        place(output, frames[2], chirp, 175 + 15 * chirp);
    }
    EXPECT_SAMPLES(gap.output, output, "second frame disabled");
    expect_outcome(gap, 0, {1, 3}, 0, 0);

    const rts::ReplayResult inside =
        rts::replay({{0, kReplay}, {40, replay_disabled(kReplay)}}, triggers(300, kThreeFrames), echoes_of(frames));
    output.assign(300, rts::Sample{});
    for (int chirp = 0; chirp < 3; ++chirp)
        place(output, frames[0], chirp, 35 + 15 * chirp);
    EXPECT_SAMPLES(inside.output, output, "disabled inside the first frame");
    expect_outcome(inside, 0, {1}, 0, 0);

    // A disabled frame's chirps still occupy their output cycles. The first
    // frame (REPLAY_LATENCY 100, disabled) has chirp 2 due at 170 to 175. The
    // second (80, enabled) has its first trigger (81) due at 171, on that
    // chirp, so it gets zero, is skipped and drops chirp 0. Its other two
    // triggers play.
    const rts::ReplayResult occupied =
        rts::replay({{0, replay_disabled(rts::ReplaySettings{20, 100})}, {70, rts::ReplaySettings{20, 80}}},
                    triggers(300, {30, 45, 60, 81, 96, 111}), echoes_of(frames));
    output.assign(300, rts::Sample{});
    place(output, frames[1], 1, 176);
    place(output, frames[1], 2, 191);
    EXPECT_SAMPLES(occupied.output, output, "disabled chirps before an enabled frame");
    expect_outcome(occupied, 1, {2}, 1, 0);
}

// The second frame start finds no echo. Its triggers get zero and are not
// skipped, and the third frame takes the next echo.
TEST(replay_frame_without_echo) {
    const std::vector<rts::ReplayFrame> frames = three_echoes();
    const std::vector<std::optional<rts::ReplayFrame>> echoes = {frames[0], std::nullopt, frames[2]};
    const rts::ReplayResult result = rts::replay({{0, kReplay}}, triggers(300, kThreeFrames), echoes);
    std::vector<rts::Sample> output(300);
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, frames[0], chirp, 35 + 15 * chirp);
        place(output, frames[2], chirp, 175 + 15 * chirp);
    }
    EXPECT_SAMPLES(result.output, output, "no echo for the second frame");
    expect_outcome(result, 0, {1, 3}, 0, 0);
}

// The first frame plays with REPLAY_LATENCY 200, and the setting drops to 0
// at cycle 50, so the second frame's first trigger (81) is due at 91. It
// waits behind trigger 60, which is decided only after chirp 0's due cycle
// (240), so the first echo is closed, with chirp 3 left, long after 87. No
// FRAME token has come to the head four cycles before 91, so the second frame
// has no echo, and its triggers get zero without being counted. The second
// echo stays at the head, and the third frame (300) plays it.
TEST(replay_late_first_trigger) {
    const std::vector<rts::ReplayFrame> frames = {replay_frame(1, 6, {0, 15, 30, 45}),
                                                  replay_frame(2, 6, {0, 15, 30})};
    const std::vector<std::optional<rts::ReplayFrame>> echoes = {frames[0], frames[1], frames[1]};
    const rts::ReplayResult result =
        rts::replay({{0, rts::ReplaySettings{20, 200}}, {50, rts::ReplaySettings{20, 0}}},
                    triggers(400, {30, 45, 60, 81, 96, 111, 300, 315, 330}), echoes);
    std::vector<rts::Sample> output(400);
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, frames[0], chirp, 230 + 15 * chirp);
        place(output, frames[1], chirp, 300 + 15 * chirp);
    }
    EXPECT_SAMPLES(result.output, output, "second frame too late for its echo");
    expect_outcome(result, 0, {1, 2}, 0, 1);
}

// With the settings arriving at 25, the trigger at 20 starts no frame and the
// frame starts at 41, 20 quiet samples later
TEST(replay_settings_arrive) {
    const std::vector<rts::ReplayFrame> frames = three_echoes();
    const rts::ReplayResult result =
        rts::replay({{25, kReplay}}, triggers(150, {20, 41, 56, 71}), echoes_of({frames[0]}));
    std::vector<rts::Sample> output(150);
    for (int chirp = 0; chirp < 3; ++chirp)
        place(output, frames[0], chirp, 46 + 15 * chirp);
    EXPECT_SAMPLES(result.output, output, "settings at 25");
    expect_outcome(result, 0, {1}, 0, 0);
}

}  // namespace
