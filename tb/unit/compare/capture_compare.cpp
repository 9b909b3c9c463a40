// adc_capture against rts::capture on random scenarios, seen at the token port
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vadc_capture.h"
#include "Vadc_capture___024root.h"
#include "rts_model.hpp"
#include "verilated.h"

namespace {

constexpr int kKindData = 0;
constexpr int kKindStart = 1;
constexpr int kKindEnd = 2;
constexpr uint8_t kFramePattern = 0x78;

// The pin rises a third of a cycle after an edge and the capture sees the edge three
// cycles later. A new frame needs a fresh grant after the END of the one before, so
// frame starts keep this many cycles clear of every possible frame end.
constexpr int kSyncCycles = 3;
constexpr int kGrantMargin = 12;
constexpr int kResetCycles = 100;

struct Settings {
    bool enable = true;
    int samples = 0;
    int chirps = 0;
    int offset = 0;
};

struct Scenario {
    int samples = 0;
    int offset = 0;
    int chirps = 0;
    int interval = 0;
    int gap = 0;
    bool short_gap = false;
    bool at_limit = false;
    int in_window = 0;  // full-gap triggers inside the last chirp's window
    std::vector<int> rises;
    std::map<int, Settings> writes;
    int cycles = 0;
};

struct Totals {
    long long frames = 0;
    long long early = 0;
    long long incomplete = 0;
    long long extra = 0;
    long long overruns = 0;
    long long in_window = 0;
    long long at_limit = 0;
};

Scenario make_scenario(int seed, bool with_in_window) {
    std::mt19937 rng(seed);
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); };
    Scenario s;

    // Chirp shape and frame timing. A short gap is below CAPTURE_OFFSET + N.
    s.short_gap = uniform(0, 3) == 0;
    if (s.short_gap) {
        s.samples = uniform(12, 40);
        s.offset = uniform(6, 20);
        s.chirps = uniform(0, 2) == 0 ? uniform(2, 3) : 1;
        s.gap = uniform(1, s.offset + s.samples - kGrantMargin - 4);
    } else {
        s.samples = uniform(0, 2) == 0 ? uniform(1, 6) : uniform(1, 40);
        s.offset = uniform(0, 2) == 0 ? 0 : uniform(0, 20);
        s.chirps = uniform(1, 8);
    }
    const bool tight = uniform(0, 3) == 0;
    s.interval = s.offset + s.samples + (tight ? uniform(0, 4) : uniform(0, 30));

    // Chirps exactly at the token limit, which the draws above rarely give. These come from
    // their own generator so that every other seed keeps the scenario it had before.
    std::mt19937 limit_rng(seed ^ 0x3c3c3c3c);
    auto limit_uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(limit_rng); };
    s.at_limit = !s.short_gap && limit_uniform(0, 3) == 0;
    if (s.at_limit) {
        s.samples = limit_uniform(1, 6);
        const int limit = 3 + (s.samples + 1) / 2;
        s.offset = limit_uniform(0, limit - s.samples);
        s.interval = std::max(s.offset + s.samples, limit);
    }
    if (s.short_gap)
        s.interval += kGrantMargin + 3;
    else
        s.gap = s.offset + s.samples + kGrantMargin + uniform(0, 2 * s.interval);
    const int frames = uniform(2, 6);

    // Register writes while running
    Settings current{true, s.samples, s.chirps, s.offset};
    s.writes[-kResetCycles - 40] = current;
    int samples_low = s.samples, samples_high = s.samples;
    const int writes = uniform(0, 3);
    std::vector<std::pair<int, Settings>> later;
    for (int k = 0; k < writes; ++k) {
        if (uniform(0, 2) == 0) current.enable = !current.enable;
        current.samples = std::max(1, s.samples + uniform(-3, 3));
        current.chirps = std::max(1, s.chirps + uniform(-1, 1));
        samples_low = std::min(samples_low, current.samples);
        samples_high = std::max(samples_high, current.samples);
        later.push_back({0, current});
    }
    const int window_low = s.offset + samples_low;
    const int window_high = s.offset + samples_high;

    // Trigger pin rises, with jitter, missed and extra chirps. A trigger after a full gap
    // either starts a frame well clear of the previous frame's end, or is a deliberate
    // extra trigger inside the last window of a whole frame.
    std::vector<bool> deliberate;
    int start = 200;
    for (int frame = 0; frame < frames; ++frame) {
        int last = start;
        const int chirps = s.chirps + (uniform(0, 6) == 0 ? 1 : 0);
        for (int chirp = 0; chirp < chirps; ++chirp) {
            int rise = start + chirp * s.interval + (uniform(0, 5) == 0 ? uniform(-3, 3) : 0);
            const bool only = s.rises.empty() && frame + 1 == frames && chirp + 1 == chirps;
            if (uniform(0, 15) == 0 && !only) continue;
            if (!s.rises.empty() && rise <= s.rises.back() + 3) rise = s.rises.back() + 4;
            s.rises.push_back(rise);
            deliberate.push_back(false);
            last = rise;
        }
        const int room = window_low - s.gap - kGrantMargin - 1;
        if (with_in_window && s.short_gap && room >= 0 && uniform(0, 1) == 0) {
            s.rises.push_back(last + s.gap + kGrantMargin + uniform(0, room));
            deliberate.push_back(true);
            last = s.rises.back();
        }
        start = last + std::max(s.gap, window_high) + kGrantMargin + uniform(1, 3) + (uniform(0, 3) == 0 ? 40 : 0);
    }
    for (size_t k = 1; k < s.rises.size(); ++k) {
        const int distance = s.rises[k] - s.rises[k - 1];
        const int clear = std::max(s.gap, window_high) + kGrantMargin;
        int wanted = distance;
        if (deliberate[k])
            ++s.in_window;
        else if (deliberate[k - 1] || distance >= s.gap)
            wanted = std::max(distance, clear);
        for (size_t j = k; j < s.rises.size(); ++j) s.rises[j] += wanted - distance;
    }
    s.cycles = s.rises.back() + std::max(s.gap, window_high) + 100;
    for (auto& write : later) s.writes[uniform(100, s.cycles)] = write.second;
    return s;
}

uint8_t odd_bits(int value) {
    uint8_t bits = 0;
    for (int b = 0; b < 7; ++b) bits |= ((value >> (2 * b + 1)) & 1) << b;
    return bits;
}

uint8_t even_bits(int value) {
    uint8_t bits = 0;
    for (int b = 0; b < 7; ++b) bits |= ((value >> (2 * b)) & 1) << b;
    return bits;
}

int16_t signed14(uint64_t value) { return static_cast<int16_t>(((value & 0x3fff) ^ 0x2000) - 0x2000); }

bool run_seed(int seed, bool with_in_window, bool verbose, Totals& totals) {
    const Scenario s = make_scenario(seed, with_in_window);
    std::mt19937 rng(seed ^ 0x5a5a5a5a);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vadc_capture>(context.get());
    auto* root = dut->rootp;

    dut->rst_n = 0;
    dut->board_rst_n = 0;
    dut->timestamp_enable = 1;
    dut->core_rst_n = 0;
    dut->grant_valid = 0;
    dut->token_ready = 1;
    dut->chirp_trigger = 0;
    dut->frame_word = kFramePattern;

    std::vector<bool> seen;
    std::vector<rts::Sample> samples;
    std::vector<rts::CaptureChange> changes;
    Settings last{};
    int last_gap = -1;
    bool have_settings = false;
    uint64_t first_timestamp = 0;
    rts::Sample on_inputs{};
    int early = 0, incomplete = 0, extra = 0, overruns = 0;

    // Frames read back from the tokens
    std::vector<rts::Frame> frames;
    rts::Frame building;
    bool in_frame = false;
    int header_words = 0;

    size_t next_rise = 0;
    int pin_high_until = -1;
    int grants = 0;
    long long time = 0;
    auto set_clocks = [&]() {
        dut->clk = (time % 16) < 8;
        dut->core_clk = ((time + 10) % 20) < 10;
    };

    for (int cycle = -kResetCycles - 50; cycle < s.cycles; ++cycle) {
        rts::Sample driven = on_inputs;
        for (int step = 1; step < 16; ++step) {
            ++time;
            set_clocks();
            if (step == 5) {
                while (next_rise < s.rises.size() && s.rises[next_rise] == cycle) {
                    pin_high_until = cycle + 3;
                    ++next_rise;
                }
                dut->chirp_trigger = cycle < pin_high_until;
                driven.i = static_cast<int16_t>(std::uniform_int_distribution<int>(-8192, 8191)(rng));
                driven.q = static_cast<int16_t>(std::uniform_int_distribution<int>(-8192, 8191)(rng));
                const int i = driven.i & 0x3fff, q = driven.q & 0x3fff;
                dut->data_word = uint32_t(odd_bits(i)) | uint32_t(even_bits(i)) << 7 | uint32_t(odd_bits(q)) << 14 |
                                 uint32_t(even_bits(q)) << 21;
                auto write = s.writes.find(cycle);
                if (write != s.writes.end()) {
                    dut->capture_enable = write->second.enable;
                    dut->samples_per_chirp = write->second.samples;
                    dut->chirps_per_frame = write->second.chirps;
                    dut->capture_offset = write->second.offset;
                    dut->frame_gap = s.gap;
                }
            }
            if (cycle == -kResetCycles - 40 && step == 3) dut->core_rst_n = 1;
            if (cycle == -kResetCycles && step == 1) {
                dut->rst_n = 1;
                dut->board_rst_n = 1;
            }
            dut->eval();
        }

        // The cycle as the domain sees it: the words on the inputs one cycle ago are its sample
        if (cycle >= -kResetCycles) {
            const int index = cycle + kResetCycles;
            if (index == 0) first_timestamp = dut->timestamp;
            seen.push_back(std::find(s.rises.begin(), s.rises.end(), cycle - kSyncCycles) != s.rises.end());
            samples.push_back(on_inputs);

            if (root->adc_capture__DOT__settings_loaded) {
                Settings now{static_cast<bool>(root->adc_capture__DOT__setting_enable),
                             static_cast<int>(root->adc_capture__DOT__setting_samples),
                             static_cast<int>(root->adc_capture__DOT__setting_chirps),
                             static_cast<int>(root->adc_capture__DOT__setting_offset)};
                const int gap = static_cast<int>(root->adc_capture__DOT__setting_gap);
                if (!have_settings || now.enable != last.enable || now.samples != last.samples ||
                    now.chirps != last.chirps || now.offset != last.offset || gap != last_gap) {
                    rts::CaptureChange change;
                    change.cycle = static_cast<size_t>(index);
                    change.settings.samples_per_chirp = now.samples;
                    change.settings.chirps_per_frame = now.chirps;
                    change.settings.capture_offset = now.offset;
                    change.settings.frame_gap = gap;
                    change.settings.enable = now.enable;
                    changes.push_back(change);
                    last = now;
                    last_gap = gap;
                    have_settings = true;
                }
            }
            if (cycle >= 0 && !dut->aligned) {
                std::printf("seed %d: capture not aligned in cycle %d\n", seed, cycle);
                return false;
            }
            early += dut->early_trigger;
            incomplete += dut->incomplete_frame;
            extra += dut->extra_trigger;
            overruns += dut->capture_overrun;

            if (dut->token_valid && dut->token_ready) {
                const int kind = dut->token_data[2] & 3;
                const uint64_t data = (uint64_t(dut->token_data[1]) << 32) | dut->token_data[0];
                if (kind == kKindStart) {
                    if (!in_frame) {
                        building = rts::Frame{};
                        in_frame = true;
                    }
                    building.chirps.push_back({});
                    header_words = 2;
                } else if (kind == kKindData && in_frame) {
                    rts::Chirp& chirp = building.chirps.back();
                    if (header_words == 2) {
                        chirp.timestamp = data & 0xffffffffffffull;
                        --header_words;
                    } else if (header_words == 1) {
                        chirp.offset = static_cast<uint32_t>(data);
                        building.samples_per_chirp = (data >> 32) & 0xfff;
                        --header_words;
                    } else {
                        chirp.samples.push_back({signed14(data), signed14(data >> 16)});
                        if (static_cast<int>(chirp.samples.size()) < building.samples_per_chirp)
                            chirp.samples.push_back({signed14(data >> 32), signed14(data >> 48)});
                    }
                } else if (kind == kKindEnd) {
                    building.samples_per_chirp = (data >> 4) & 0xfff;
                    building.chirps_per_frame = (data >> 16) & 0xff;
                    building.capture_offset = (data >> 48) & 0xffff;
                    if (!(data & 1)) frames.push_back(building);
                    in_frame = false;
                }
            }
        }
        on_inputs = driven;

        // Rising edge, and a grant as soon as the capture can take one
        const bool ready = dut->grant_ready;
        ++time;
        set_clocks();
        dut->eval();
        dut->grant_valid = ready && !dut->grant_valid;
        if (dut->grant_valid) dut->grant_buffer = (grants++) & 1;
        dut->eval();
    }
    dut->final();

    const rts::CaptureResult model = rts::capture(changes, first_timestamp, seen, samples);
    bool same = early == model.early_triggers && incomplete == model.incomplete_frames &&
                extra == model.extra_triggers && overruns == model.capture_overruns &&
                frames.size() == model.frames.size();
    int first_wrong = -1;
    for (size_t f = 0; same && f < frames.size(); ++f) {
        const rts::Frame& got = frames[f];
        const rts::Frame& want = model.frames[f];
        bool match = got.samples_per_chirp == want.samples_per_chirp && got.chirps_per_frame == want.chirps_per_frame &&
                     got.capture_offset == want.capture_offset && got.chirps.size() == want.chirps.size();
        for (size_t c = 0; match && c < got.chirps.size(); ++c)
            match = got.chirps[c].timestamp == want.chirps[c].timestamp && got.chirps[c].offset == want.chirps[c].offset &&
                    got.chirps[c].samples == want.chirps[c].samples;
        if (!match) {
            same = false;
            first_wrong = static_cast<int>(f);
        }
    }
    totals.frames += model.frames.size();
    totals.early += model.early_triggers;
    totals.incomplete += model.incomplete_frames;
    totals.extra += model.extra_triggers;
    totals.overruns += model.capture_overruns;
    totals.in_window += s.in_window;
    totals.at_limit += s.at_limit;

    if (!same || verbose) {
        std::printf("seed %d: %s (N %d, offset %d, C %d, interval %d%s, gap %d%s, %d in-window triggers): frames %zu "
                    "model %zu%s, early %d model %d, incomplete %d model %d, extra %d model %d, overruns %d model %d\n",
                    seed, same ? "same" : "DIFFERENT", s.samples, s.offset, s.chirps, s.interval,
                    s.at_limit ? " at the token limit" : "", s.gap, s.short_gap ? ", short gap" : "", s.in_window,
                    frames.size(), model.frames.size(),
                    first_wrong >= 0 ? (", frame " + std::to_string(first_wrong) + " differs").c_str() : "", early,
                    model.early_triggers, incomplete, model.incomplete_frames, extra, model.extra_triggers, overruns,
                    model.capture_overruns);
    }
    return same;
}

}  // namespace

int main(int argc, char** argv) {
    int first = 1, count = 1;
    bool verbose = false, with_in_window = true;
    for (int k = 1; k < argc; ++k) {
        const std::string argument = argv[k];
        if (argument == "--first" && k + 1 < argc) first = std::atoi(argv[++k]);
        else if (argument == "--count" && k + 1 < argc) count = std::atoi(argv[++k]);
        else if (argument == "--verbose") verbose = true;
        else if (argument == "--no-in-window") with_in_window = false;
        else {
            std::fprintf(stderr, "usage: %s [--first SEED] [--count N] [--verbose] [--no-in-window]\n", argv[0]);
            return 2;
        }
    }
    Totals totals;
    int different = 0;
    for (int seed = first; seed < first + count; ++seed)
        if (!run_seed(seed, with_in_window, verbose, totals)) ++different;
    std::printf("summary: %d seeds, %d different, frames %lld, early %lld, incomplete %lld, extra %lld, overruns %lld, "
                "in-window triggers %lld, seeds at the limit %lld\n",
                count, different, totals.frames, totals.early, totals.incomplete, totals.extra, totals.overruns,
                totals.in_window, totals.at_limit);
    return different == 0 ? 0 : 1;
}
