// Frame detection, capture and replay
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
    EXPECT_EQ(late.frames.size(), size_t{1});
    EXPECT_EQ(late.early_triggers, 0);
    EXPECT_EQ(late.incomplete_frames, 0);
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

std::vector<bool> triggers(int length, const std::vector<int>& cycles) {
    std::vector<bool> result(length, false);
    for (int cycle : cycles)
        result[cycle] = true;
    return result;
}

void place(std::vector<rts::Sample>& output, const rts::ReplayFrame& frame, int chirp, int due) {
    for (size_t n = 0; n < frame.echo[chirp].size(); ++n)
        output[due + n] = frame.echo[chirp][n];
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
    EXPECT_EQ(exact.skipped_chirps, 0);

    // Offsets within less than half of N = 6 still match
    const rts::ReplayResult jitter = rts::replay(kReplay, triggers(100, {30, 47, 58}), {frame});
    output.assign(100, rts::Sample{});
    place(output, frame, 0, 35);
    place(output, frame, 1, 52);
    place(output, frame, 2, 63);
    EXPECT_SAMPLES(jitter.output, output, "jitter of 2");
    EXPECT_EQ(jitter.skipped_chirps, 0);

    // With N = 7, half is 3.5, so a difference of 3 matches
    const rts::ReplayFrame odd = replay_frame(2, 7, {0, 15, 30});
    const rts::ReplayResult three = rts::replay(kReplay, triggers(100, {30, 48, 57}), {odd});
    output.assign(100, rts::Sample{});
    place(output, odd, 0, 35);
    place(output, odd, 1, 53);
    place(output, odd, 2, 62);
    EXPECT_SAMPLES(three.output, output, "N 7, jitter of 3");
    EXPECT_EQ(three.skipped_chirps, 0);
}

// With trigger 1 missed, trigger 2 (offset 30) finds chirp 1 at the head. It
// gets zero, and the replay restarts at the first chirp at offset 33 or more
// (chirp 3). FRAME_GAP is 40 here, so the missing trigger does not end the frame.
//
// A trigger at offset 18 finds chirp 1 (offset 15) at the head, 3 = N/2
// earlier, so it counts as a missed trigger too, and the replay restarts at
// the first chirp at offset 21 or more (chirp 2)
TEST(replay_missing_trigger) {
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30, 45});

    const rts::ReplayResult missed = rts::replay(rts::ReplaySettings{40, 5}, triggers(100, {40, 70, 85}), {frame});
    std::vector<rts::Sample> output(100);
    place(output, frame, 0, 45);
    place(output, frame, 3, 90);
    EXPECT_SAMPLES(missed.output, output, "trigger 1 missed");
    EXPECT_EQ(missed.skipped_chirps, 1);

    const rts::ReplayResult boundary = rts::replay(kReplay, triggers(100, {30, 48, 60, 75}), {frame});
    output.assign(100, rts::Sample{});
    place(output, frame, 0, 35);
    place(output, frame, 2, 65);
    place(output, frame, 3, 80);
    EXPECT_SAMPLES(boundary.output, output, "difference of N/2");
    EXPECT_EQ(boundary.skipped_chirps, 1);

    // Trigger 1 missed and trigger 2 three samples early (offset 27): chirp 2
    // at offset 30 is exactly N/2 later, so the replay restarts at chirp 2
    // itself. Trigger 3 (offset 45) then finds chirp 2 earlier and gets zero
    // too, restarting at chirp 4, which trigger 4 plays.
    const rts::ReplayFrame five = replay_frame(1, 6, {0, 15, 30, 45, 60});
    const rts::ReplayResult restart =
        rts::replay(rts::ReplaySettings{40, 5}, triggers(120, {40, 67, 85, 100}), {five});
    output.assign(120, rts::Sample{});
    place(output, five, 0, 45);
    place(output, five, 4, 105);
    EXPECT_SAMPLES(restart.output, output, "restart exactly N/2 on");
    EXPECT_EQ(restart.skipped_chirps, 2);
}

// A trigger at offset 7 or 12 finds chirp 1 (offset 15) later at the head,
// so it gets zero and the FIFO is left alone. A trigger after the last chirp
// has nothing to match.
TEST(replay_extra_trigger) {
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayResult extra = rts::replay(kReplay, triggers(100, {30, 37, 42, 45, 60, 75}), {frame});
    std::vector<rts::Sample> output(100);
    place(output, frame, 0, 35);
    place(output, frame, 1, 50);
    place(output, frame, 2, 65);
    EXPECT_SAMPLES(extra.output, output, "extra triggers");
    EXPECT_EQ(extra.skipped_chirps, 3);
}

// REPLAY_LATENCY 10: chirp 0 plays at 40 to 45, and a trigger at 33 arrives
// while it is still queued. It matches nothing, and chirp 0 still plays in full.
TEST(replay_early_trigger) {
    const rts::ReplaySettings settings{20, 10};
    const rts::ReplayFrame frame = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayResult early = rts::replay(settings, triggers(100, {30, 33, 45, 60}), {frame});
    std::vector<rts::Sample> output(100);
    place(output, frame, 0, 40);
    place(output, frame, 1, 55);
    place(output, frame, 2, 70);
    EXPECT_SAMPLES(early.output, output, "early trigger");
    EXPECT_EQ(early.skipped_chirps, 1);
}

// The radar drops from 8 to 4 chirps a frame while 8-chirp echoes are
// replayed. FRAME_GAP flushes the 4 chirps left, and the next frames replay.
TEST(replay_frame_gap_with_chirps_left) {
    const rts::ReplaySettings settings{40, 3};
    const std::vector<uint32_t> eight = {0, 10, 20, 30, 40, 50, 60, 70};
    const std::vector<uint32_t> four = {0, 10, 20, 30};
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
    EXPECT_EQ(result.skipped_chirps, 0);
}

// 2,400-sample chirps every 2,500 samples with REPLAY_LATENCY 150: each
// trigger comes 50 samples before the previous chirp has finished playing
TEST(replay_back_to_back) {
    const rts::ReplaySettings settings{3000, 150};
    const rts::ReplayFrame frame = replay_frame(1, 2400, {0, 2500, 5000, 7500});
    for (const std::vector<int>& cycles : {std::vector<int>{3000, 5500, 8000, 10500},
                                           std::vector<int>{3000, 5501, 7999, 10501}}) {
        const rts::ReplayResult result = rts::replay(settings, triggers(13200, cycles), {frame});
        std::vector<rts::Sample> output(13200);
        for (int chirp = 0; chirp < 4; ++chirp)
            place(output, frame, chirp, cycles[chirp] + 150);
        EXPECT_SAMPLES(result.output, output, "triggers " + std::to_string(cycles[1]));
        EXPECT_EQ(result.skipped_chirps, 0);
    }
}

// Frames start only after FRAME_GAP quiet samples, counted from reset, and
// are taken in order, one a radar frame. Without an echo the output is zero.
TEST(replay_frame_start) {
    const rts::ReplayFrame first = replay_frame(1, 6, {0, 15, 30});
    const rts::ReplayFrame second = replay_frame(2, 6, {0, 15, 30});

    const rts::ReplayResult late = rts::replay(kReplay, triggers(100, {10, 31, 46, 61}), {first});
    std::vector<rts::Sample> output(100);
    place(output, first, 0, 36);
    place(output, first, 1, 51);
    place(output, first, 2, 66);
    EXPECT_SAMPLES(late.output, output, "start after reset");

    const rts::ReplayResult three = rts::replay(kReplay, triggers(300, {30, 45, 60, 100, 115, 130, 170, 185, 200}),
                                                {first, second});
    output.assign(300, rts::Sample{});
    for (int chirp = 0; chirp < 3; ++chirp) {
        place(output, first, chirp, 35 + 15 * chirp);
        place(output, second, chirp, 105 + 15 * chirp);
    }
    EXPECT_SAMPLES(three.output, output, "two echoes, three radar frames");
    EXPECT_EQ(three.skipped_chirps, 3);

    const rts::ReplayResult none = rts::replay(kReplay, triggers(100, {30, 45, 60}), {});
    EXPECT_SAMPLES(none.output, std::vector<rts::Sample>(100), "no echo");
    EXPECT_EQ(none.skipped_chirps, 3);
}

}  // namespace
