// Frame detection, capture and replay, cycle by cycle
#include <algorithm>
#include <cstdlib>
#include <deque>
#include <utility>

#include "rts_model.hpp"

namespace rts {

namespace {

constexpr uint64_t kTimestampMask = 0xffffffffffffull;

// Capture tokens
constexpr int kWordDepth = 4;

// DAC side
constexpr int kTriggerDepth = 32;
constexpr int kOutputDepth = 16;
constexpr long long kDueSlack = 10;
constexpr long long kLead = 4;

// Settings in force in each cycle, visited in increasing order
template <typename Change>
class SettingsTrack {
public:
    using Settings = decltype(Change::settings);

    explicit SettingsTrack(std::vector<Change> changes) : changes_(std::move(changes)) {
        std::stable_sort(changes_.begin(), changes_.end(),
                         [](const Change& a, const Change& b) { return a.cycle < b.cycle; });
    }

    const Settings* at(size_t cycle) {
        while (next_ < changes_.size() && changes_[next_].cycle <= cycle)
            current_ = &changes_[next_++].settings;
        return current_;
    }

private:
    std::vector<Change> changes_;
    size_t next_ = 0;
    const Settings* current_ = nullptr;
};

long long words_of(long long samples) { return (samples + 1) / 2; }

}  // namespace

CaptureResult capture(const std::vector<CaptureChange>& changes, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples) {
    CaptureResult result;
    SettingsTrack<CaptureChange> track(changes);
    const size_t cycles = std::min(trigger.size(), samples.size());

    // Frame rules
    long long quiet = 0;
    bool active = false;
    bool dead = false;
    int chirps_seen = 0;
    CaptureSettings latched;
    uint64_t frame_first = 0;
    bool have_window = false;
    size_t window_start = 0;
    size_t window_end = 0;

    // Capture and its token line
    bool capturing = false;
    Frame frame;
    bool header_pending = false;
    int header_step = 0;
    int words = 0;
    int older_words = 0;
    bool half_full = false;

    for (size_t cycle = 0; cycle < cycles; ++cycle) {
        const CaptureSettings* settings = track.at(cycle);
        const long long gap = settings ? settings->frame_gap : 0;
        const bool seen = trigger[cycle];
        const uint64_t timestamp = (first_timestamp + cycle) & kTimestampMask;

        // A whole frame holds on until its gap has passed and its last window has ended
        const bool whole = active && !dead && chirps_seen == latched.chirps_per_frame;
        const bool held = whole && (seen ? cycle < window_end : cycle + 1 < window_end);
        const bool gap_event = active && !held && (seen ? quiet >= gap : quiet + 1 >= gap);
        const bool frame_start = seen && settings && quiet >= gap && !held;

        bool accept = false;
        bool early = false;
        if (seen && !frame_start && active && !gap_event && !dead) {
            if (chirps_seen == latched.chirps_per_frame) {
                ++result.extra_triggers;
            } else if (cycle < window_end) {
                ++result.early_triggers;
                early = true;
            } else {
                accept = true;
            }
        }
        const bool incomplete = gap_event && !dead && chirps_seen != latched.chirps_per_frame;
        if (incomplete)
            ++result.incomplete_frames;
        const bool chirp_accept = frame_start || accept;

        // Token line, from the registers at the start of the cycle. The sample of
        // cycle k reaches the packer in cycle k + 1.
        const bool window_sample = capturing && have_window && cycle > window_start && cycle <= window_end;
        const bool window_last = window_sample && cycle == window_end;
        const bool word_push = window_sample && (half_full || window_last);
        const bool emit_word = words != 0 && (older_words != 0 || !header_pending);
        const bool emit_header = capturing && header_pending && older_words == 0;
        const bool word_overrun = word_push && words == kWordDepth && !emit_word;
        const bool header_overrun = accept && capturing && header_pending && !(emit_header && header_step == 2);
        const bool overrun = capturing && (word_overrun || header_overrun);

        if (window_sample)
            frame.chirps.back().samples.push_back(samples[cycle - 1]);
        if (overrun)
            ++result.capture_overruns;

        // Header tokens and the word buffer
        const int old_step = header_step;
        if (emit_header)
            header_step = header_step == 2 ? 0 : header_step + 1;
        if (chirp_accept && !header_overrun) {
            header_pending = true;
            header_step = 0;
        } else if (emit_header && old_step == 2) {
            header_pending = false;
        }
        const int words_next = words + (word_push && !word_overrun ? 1 : 0) - (emit_word ? 1 : 0);
        if (chirp_accept && capturing)
            older_words = words_next;
        else if (emit_word && older_words != 0)
            --older_words;
        words = words_next;
        if (window_sample)
            half_full = !(half_full || window_last);

        // An aborted frame is dropped, and the last sample of the last chirp leaves a frame whole
        if (overrun || early || incomplete) {
            capturing = false;
        } else if (window_last && chirps_seen == latched.chirps_per_frame) {
            result.frames.push_back(frame);
            capturing = false;
        }

        // Every frame start with the capture enabled begins a frame with an empty token line
        if (frame_start) {
            capturing = settings->enable;
            header_pending = true;
            header_step = 0;
            words = 0;
            older_words = 0;
            half_full = false;
            frame = Frame{};
            frame.samples_per_chirp = settings->samples_per_chirp;
            frame.chirps_per_frame = settings->chirps_per_frame;
            frame.capture_offset = settings->capture_offset;
        }

        // Frame rules, registered
        quiet = seen ? 0 : quiet + 1;
        if (gap_event)
            active = false;
        if (early)
            dead = true;
        if (frame_start) {
            active = true;
            dead = false;
            chirps_seen = 1;
            latched = *settings;
            frame_first = timestamp;
        } else if (accept) {
            ++chirps_seen;
        }
        if (chirp_accept) {
            have_window = true;
            window_start = cycle + static_cast<size_t>(latched.capture_offset);
            window_end = window_start + static_cast<size_t>(latched.samples_per_chirp);
            if (capturing) {
                Chirp chirp;
                chirp.timestamp = timestamp;
                chirp.offset = static_cast<uint32_t>((timestamp - frame_first) & kTimestampMask);
                frame.chirps.push_back(chirp);
            }
        }
    }
    return result;
}

CaptureResult capture(const CaptureSettings& settings, uint64_t first_timestamp,
                      const std::vector<bool>& trigger, const std::vector<Sample>& samples) {
    return capture(std::vector<CaptureChange>{CaptureChange{0, settings}}, first_timestamp, trigger, samples);
}

namespace {

struct WaitingTrigger {
    int frame = 0;
    bool first = false;
    bool mute = false;
    long long offset = 0;
    long long due = 0;
};

struct MatchedChirp {
    const std::vector<Sample>* samples = nullptr;
    long long length = 0;
    bool mute = false;
    long long due = 0;
};

enum class Stream { head, push, seek, drop };

}  // namespace

ReplayResult replay(const std::vector<ReplayChange>& changes, const std::vector<bool>& trigger,
                    const std::vector<std::optional<ReplayFrame>>& echoes) {
    ReplayResult result;
    result.output.assign(trigger.size(), Sample{});
    SettingsTrack<ReplayChange> track(changes);

    // Frame rules
    long long quiet = 0;
    bool active = false;
    int frame = -1;
    long long frame_first = 0;
    long long frame_latency = 0;
    bool frame_mute = false;

    // Stream side
    std::deque<WaitingTrigger> waiting;
    Stream stream = Stream::head;
    const ReplayFrame* echo = nullptr;
    int echo_frame = -1;
    size_t head = 0;
    bool exhausted = false;
    long long push_words = 0;
    long long push_samples = 0;
    long long seek_offset = 0;
    long long seek_words = 0;

    // Output side
    std::deque<MatchedChirp> matched;
    MatchedChirp emitting;
    long long emitted = 0;
    bool busy = false;
    long long busy_until = 0;
    long long queued_samples = 0;

    // The output lags the due cycles by the slack, so the loop runs that much longer
    for (size_t index = 0; index < trigger.size() + kDueSlack; ++index) {
        const long long cycle = static_cast<long long>(index);
        const ReplaySettings* settings = track.at(index);
        const long long gap = settings ? settings->frame_gap : 0;
        const bool seen = index < trigger.size() && trigger[index];

        // Frame rules and the trigger queue
        const bool frame_start = seen && settings && quiet >= gap;
        const bool gap_event = active && (seen ? quiet >= gap : quiet + 1 >= gap);
        std::optional<WaitingTrigger> incoming;
        if (seen && (frame_start || (active && !gap_event))) {
            WaitingTrigger entry;
            entry.frame = frame_start ? frame + 1 : frame;
            entry.first = frame_start;
            entry.mute = frame_start ? !settings->enable : frame_mute;
            entry.offset = frame_start ? 0 : cycle - frame_first;
            entry.due = cycle + kDueSlack + (frame_start ? settings->replay_latency : frame_latency);
            if (waiting.size() == static_cast<size_t>(kTriggerDepth))
                ++result.skipped_chirps;
            else
                incoming = entry;
        }

        // Stream side, one decision a cycle
        const bool frame_over = !active || frame != echo_frame;
        const bool close = echo && (stream == Stream::head || stream == Stream::seek) &&
                           (waiting.empty() ? frame_over : waiting.front().frame != echo_frame);
        bool play = false;
        MatchedChirp chirp;
        long long pushed = 0;

        if (close) {
            if (!exhausted) {
                ++result.end_requests;
                stream = Stream::drop;
            } else {
                stream = Stream::head;
            }
            echo = nullptr;
            exhausted = false;
        } else if (stream == Stream::head) {
            if (!waiting.empty() && matched.size() < 2) {
                const WaitingTrigger& entry = waiting.front();
                const bool late = entry.due - cycle < kLead;
                if (!echo) {
                    const bool has_echo = entry.first && !late && entry.frame < static_cast<int>(echoes.size()) &&
                                          echoes[entry.frame].has_value();
                    if (has_echo) {
                        echo = &*echoes[entry.frame];
                        echo_frame = entry.frame;
                        head = 0;
                        exhausted = echo->offsets.empty();
                        if (!entry.mute)
                            result.frames_replayed.push_back(echo->frame_number & 0xffff);
                    } else if (!entry.first || late) {
                        waiting.pop_front();
                    }
                } else if (exhausted) {
                    if (!entry.mute)
                        ++result.skipped_chirps;
                    waiting.pop_front();
                } else {
                    const long long samples = echo->samples_per_chirp;
                    const long long twice = 2 * (entry.offset - static_cast<long long>(echo->offsets[head]));
                    const bool match = std::llabs(twice) < samples;
                    const bool after = !busy || entry.due > busy_until;
                    if (match && !late && after) {
                        play = true;
                        chirp.samples = head < echo->echo.size() ? &echo->echo[head] : nullptr;
                        chirp.length = samples;
                        chirp.mute = entry.mute;
                        chirp.due = entry.due;
                        busy = true;
                        busy_until = entry.due + samples - 1;
                        if (++head == echo->offsets.size())
                            exhausted = true;
                        stream = Stream::push;
                        push_words = words_of(samples);
                        push_samples = samples;
                    } else {
                        if (!entry.mute)
                            ++result.skipped_chirps;
                        if (-twice < samples) {
                            ++result.skip_requests;
                            stream = Stream::seek;
                            seek_offset = entry.offset;
                            seek_words = 0;
                        }
                    }
                    waiting.pop_front();
                }
            }
        } else if (stream == Stream::push) {
            if (queued_samples <= kOutputDepth - 2) {
                pushed = push_samples == 1 ? 1 : 2;
                push_samples -= pushed;
                if (--push_words == 0)
                    stream = Stream::head;
            }
        } else if (stream == Stream::seek) {
            // Every chirp with 2 (c - o) < N goes, its header and then its words
            if (seek_words > 0) {
                --seek_words;
            } else if (head < echo->offsets.size() &&
                       2 * (static_cast<long long>(echo->offsets[head]) - seek_offset) < echo->samples_per_chirp) {
                seek_words = words_of(echo->samples_per_chirp);
                if (++head == echo->offsets.size())
                    exhausted = true;
            } else {
                stream = Stream::head;
            }
        } else {
            stream = Stream::head;
        }

        // Output side: a matched chirp starts in its due cycle, one sample a cycle
        const bool emit_start = emitted == 0 && !matched.empty() && matched.front().due <= cycle;
        if (emit_start) {
            emitting = matched.front();
            matched.pop_front();
        }
        const bool emit = emit_start || emitted > 0;
        if (emit) {
            const long long position = cycle - kDueSlack;
            if (!emitting.mute && emitting.samples && emitted < static_cast<long long>(emitting.samples->size()) &&
                position >= 0 && position < static_cast<long long>(result.output.size()))
                result.output[position] = (*emitting.samples)[emitted];
            if (queued_samples > 0)
                --queued_samples;
            emitted = emitted + 1 == emitting.length ? 0 : emitted + 1;
        }
        queued_samples += pushed;
        if (play)
            matched.push_back(chirp);

        // Registered frame state
        if (incoming)
            waiting.push_back(*incoming);
        quiet = seen ? 0 : quiet + 1;
        if (frame_start) {
            active = true;
            ++frame;
            frame_first = cycle;
            frame_latency = settings->replay_latency;
            frame_mute = !settings->enable;
        } else if (gap_event) {
            active = false;
        }
    }
    return result;
}

ReplayResult replay(const ReplaySettings& settings, const std::vector<bool>& trigger,
                    const std::vector<ReplayFrame>& frames) {
    std::vector<std::optional<ReplayFrame>> echoes(frames.begin(), frames.end());
    return replay(std::vector<ReplayChange>{ReplayChange{0, settings}}, trigger, echoes);
}

}  // namespace rts
