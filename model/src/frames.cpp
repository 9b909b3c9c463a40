// Frame detection, capture window and replay matching
#include <algorithm>
#include <cstdlib>

#include "rts_model.hpp"

namespace rts {

CaptureResult capture(const CaptureSettings& settings, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples) {
    enum class State { waiting, capturing, after_frame };

    CaptureResult result;
    State state = State::waiting;
    long long gap = 0;
    Frame frame;
    size_t window_start = 0;
    size_t window_end = 0;
    const size_t cycles = std::min(trigger.size(), samples.size());

    for (size_t cycle = 0; cycle < cycles; ++cycle) {
        const uint64_t timestamp = (first_timestamp + cycle) & 0xffffffffffffull;

        if (trigger[cycle]) {
            bool new_chirp = false;
            if (state == State::capturing) {
                if (static_cast<int>(frame.chirps.size()) == frame.chirps_per_frame) {
                    ++result.extra_triggers;
                } else if (cycle < window_end) {
                    ++result.early_triggers;
                    state = State::waiting;
                } else {
                    new_chirp = true;
                }
            } else if (state == State::after_frame) {
                ++result.extra_triggers;
            } else if (gap >= settings.frame_gap) {
                frame = Frame{};
                frame.samples_per_chirp = settings.samples_per_chirp;
                frame.chirps_per_frame = settings.chirps_per_frame;
                frame.capture_offset = settings.capture_offset;
                state = State::capturing;
                new_chirp = true;
            }

            if (new_chirp) {
                Chirp chirp;
                chirp.timestamp = timestamp;
                chirp.offset = frame.chirps.empty()
                                   ? 0
                                   : static_cast<uint32_t>(timestamp - frame.chirps.front().timestamp);
                frame.chirps.push_back(chirp);
                window_start = cycle + static_cast<size_t>(frame.capture_offset);
                window_end = window_start + static_cast<size_t>(frame.samples_per_chirp);
            }
            gap = 0;
        } else {
            ++gap;
            if (gap >= settings.frame_gap) {
                if (state == State::capturing &&
                    static_cast<int>(frame.chirps.size()) < frame.chirps_per_frame) {
                    ++result.incomplete_frames;
                    state = State::waiting;
                } else if (state == State::after_frame) {
                    state = State::waiting;
                }
            }
        }

        // Window of the newest chirp
        if (state == State::capturing && cycle >= window_start && cycle < window_end) {
            frame.chirps.back().samples.push_back(samples[cycle]);
            if (cycle + 1 == window_end &&
                static_cast<int>(frame.chirps.size()) == frame.chirps_per_frame) {
                result.frames.push_back(frame);
                state = State::after_frame;
            }
        }
    }
    return result;
}

ReplayResult replay(const ReplaySettings& settings, const std::vector<bool>& trigger,
                    const std::vector<ReplayFrame>& frames) {
    ReplayResult result;
    result.output.assign(trigger.size(), Sample{});

    long long gap = 0;
    size_t next_frame = 0;
    const ReplayFrame* current = nullptr;
    size_t head = 0;
    size_t frame_first = 0;

    for (size_t cycle = 0; cycle < trigger.size(); ++cycle) {
        if (!trigger[cycle]) {
            ++gap;
            if (current && gap >= settings.frame_gap)
                current = nullptr;
            continue;
        }

        if (gap >= settings.frame_gap) {
            current = next_frame < frames.size() ? &frames[next_frame++] : nullptr;
            head = 0;
            frame_first = cycle;
        }
        gap = 0;

        bool matched = false;
        if (current && head < current->offsets.size()) {
            const long long samples = current->samples_per_chirp;
            const long long offset = static_cast<long long>(cycle - frame_first);
            const long long difference = offset - static_cast<long long>(current->offsets[head]);

            if (2 * std::llabs(difference) < samples) {
                const auto& echo = current->echo[head];
                const size_t due = cycle + static_cast<size_t>(settings.replay_latency);
                for (size_t n = 0; n < echo.size() && due + n < result.output.size(); ++n)
                    result.output[due + n] = echo[n];
                ++head;
                matched = true;
            } else if (difference > 0) {
                // Missed trigger: drop the head and every chirp up to this trigger's own
                while (head < current->offsets.size() &&
                       2 * (static_cast<long long>(current->offsets[head]) - offset) < samples)
                    ++head;
            }
        }
        if (!matched)
            ++result.skipped_chirps;
    }
    return result;
}

}  // namespace rts
