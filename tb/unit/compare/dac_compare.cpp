// dac_output against rts::replay on random scenarios, seen at the DAC pins
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vdac_output.h"
#include "Vdac_output___024root.h"
#include "rts_model.hpp"
#include "verilated.h"

namespace {

constexpr int kKindData = 0;
constexpr int kKindHeader = 1;
constexpr int kKindFrame = 3;
constexpr int kRequestSkip = 1;
constexpr int kRequestEnd = 2;
constexpr int kStateSeek = 2;
constexpr int kStateDrop = 3;

// The pin rises a third of a cycle after an edge, so the edge is seen two cycles later
constexpr int kSyncCycles = 2;
constexpr int kPipeline = 12;
constexpr int kDueSlack = 10;
constexpr int kResetCycles = 100;

struct Token {
    int kind = 0;
    uint64_t data = 0;
};

struct Settings {
    bool enable = true;
    int gap = 0;
    int latency = 0;
};

struct Scenario {
    int samples = 0;
    int interval = 0;
    int chirps = 0;
    int gap = 0;
    int latency = 0;
    bool crowded = false;
    bool starved = false;
    std::vector<int> rises;
    std::map<int, Settings> writes;  // core-side register writes, by dac cycle
    std::vector<rts::ReplayFrame> echoes;
    std::vector<int> planned;  // earliest release of each echo into the stream
    int cycles = 0;
};

struct Coverage {
    long long first_overflows = 0;
    long long double_counts = 0;
    long long refused_late = 0;
    long long starved_frames = 0;
    long long empty_drops = 0;
    long long empty_seeks = 0;
    long long nonzero = 0;
};

int16_t sample_value(int number, int chirp, int index, bool q) {
    uint32_t hash = number * 7919u + chirp * 104729u + index * 31u + (q ? 17u : 3u);
    hash ^= hash >> 7;
    hash *= 2654435761u;
    const int value = (hash >> 7) & 0x3fff;
    return static_cast<int16_t>((value ^ 0x2000) - 0x2000);
}

Scenario make_scenario(int seed) {
    std::mt19937 rng(seed);
    auto uniform = [&](int low, int high) { return std::uniform_int_distribution<int>(low, high)(rng); };
    Scenario s;

    // Chirp shape and frame timing
    s.crowded = uniform(0, 4) == 0;
    s.starved = uniform(0, 2) == 0;
    if (s.crowded) {
        s.samples = uniform(1, 6);
        s.interval = std::max(4, s.samples + uniform(0, 3));
        s.chirps = uniform(36, 70);
        s.gap = s.interval + uniform(1, 12);
        s.latency = uniform(300, 1200);
    } else {
        s.samples = uniform(1, 3) == 1 ? uniform(1, 6) : uniform(4, 60);
        s.interval = std::max(4, s.samples + uniform(0, 3) + (uniform(0, 3) == 0 ? uniform(0, 40) : 0));
        s.chirps = uniform(0, 3) == 0 ? uniform(20, 60) : uniform(1, 12);
        s.gap = s.interval * (uniform(0, 4) == 0 ? 1 : 2) + uniform(1, 30);
        s.latency = uniform(0, 4) == 0 ? uniform(0, 3) : (uniform(0, 3) == 0 ? uniform(200, 900) : uniform(0, 120));
    }
    const int frames = uniform(2, 5);

    // Trigger pin rises, with jitter, missed and extra chirps
    int start = s.gap + 40 + uniform(0, 20);
    for (int frame = 0; frame < frames; ++frame) {
        int last = start;
        for (int chirp = 0; chirp < s.chirps; ++chirp) {
            int rise = start + chirp * s.interval + (uniform(0, 5) == 0 ? uniform(-3, 3) : 0);
            const bool only = s.rises.empty() && frame + 1 == frames && chirp + 1 == s.chirps;
            if (uniform(0, 12) == 0 && !only) continue;
            if (!s.rises.empty() && rise <= s.rises.back() + 3) rise = s.rises.back() + 4;
            s.rises.push_back(rise);
            last = rise;
            if (uniform(0, 15) == 0) {
                s.rises.push_back(rise + uniform(4, s.interval + 4));
                last = s.rises.back();
            }
        }
        if (s.crowded)
            start = last + s.gap + uniform(1, 3);
        else
            start = last + s.gap + uniform(1, 3) * (uniform(0, 3) == 0 ? 1 : 30) +
                    (uniform(0, 4) == 0 ? s.latency : 0);
    }
    s.cycles = s.rises.back() + s.gap + s.latency + 300 + s.samples + (s.crowded ? 2 * s.latency : 0);

    // Register writes while running
    Settings current{true, s.gap, s.latency};
    s.writes[-kResetCycles] = current;
    const int writes = uniform(0, 3);
    for (int k = 0; k < writes; ++k) {
        const int at = uniform(0, s.cycles);
        if (uniform(0, 1)) current.enable = !current.enable;
        // a latency cut makes a new frame's first trigger wait behind triggers due later
        if (uniform(0, 3) == 0) current.latency = std::max(0, current.latency + uniform(-20, 40));
        else if (uniform(0, 3) == 0) current.latency = uniform(0, current.latency / 4);
        if (uniform(0, 7) == 0) current.gap = std::max(1, current.gap + uniform(-4, 4));
        s.writes[at] = current;
    }

    // Echoes, some with more or fewer chirps than the radar sends
    const int count = s.starved ? frames + 4 : 4 * frames + 40;
    for (int k = 0; k < count; ++k) {
        rts::ReplayFrame echo;
        echo.frame_number = 100 + k;
        echo.samples_per_chirp = s.samples;
        int chirps = std::max(1, uniform(0, 2) == 0 ? s.chirps + uniform(-2, 3) : s.chirps);
        if (uniform(0, 5) == 0) chirps = std::max(1, chirps / 3);
        long long offset = 0;
        for (int chirp = 0; chirp < chirps; ++chirp) {
            if (chirp)
                offset = std::max(offset + 1, static_cast<long long>(chirp) * s.interval +
                                                  (uniform(0, 4) == 0 ? uniform(-2, 2) : 0));
            echo.offsets.push_back(static_cast<uint32_t>(offset));
            std::vector<rts::Sample> samples;
            for (int n = 0; n < s.samples; ++n)
                samples.push_back({sample_value(echo.frame_number, chirp, n, false),
                                   sample_value(echo.frame_number, chirp, n, true)});
            echo.echo.push_back(samples);
        }
        s.echoes.push_back(echo);
    }

    // A starved stream gets each echo late, often after its frame has started
    const int frame_span = s.chirps * s.interval + s.gap;
    int planned = s.starved ? uniform(0, s.rises.front() + s.latency) : -1;
    for (int k = 0; k < count; ++k) {
        s.planned.push_back(planned);
        if (s.starved) planned += uniform(0, 2 * frame_span);
    }
    return s;
}

std::vector<Token> tokens_of(const rts::ReplayFrame& echo, int sequence) {
    std::vector<Token> tokens;
    const uint64_t samples = static_cast<uint64_t>(echo.samples_per_chirp);
    const size_t chirps = echo.offsets.size();
    tokens.push_back({kKindFrame, (uint64_t(chirps & 0xff) << 48) | (samples << 32) |
                                      (uint64_t(sequence & 3) << 16) | uint64_t(echo.frame_number & 0xffff)});
    for (size_t chirp = 0; chirp < chirps; ++chirp) {
        tokens.push_back({kKindHeader, (uint64_t(echo.frame_number & 0xff) << 56) |
                                           (uint64_t(chirp + 1 == chirps) << 55) | (uint64_t(chirp & 0x7f) << 48) |
                                           (samples << 32) | echo.offsets[chirp]});
        for (size_t n = 0; n < samples; n += 2) {
            auto half = [&](size_t index) -> uint64_t {
                if (index >= samples) return 0;
                const rts::Sample& sample = echo.echo[chirp][index];
                return (uint64_t(uint16_t(sample.q)) << 16) | uint16_t(sample.i);
            };
            tokens.push_back({kKindData, (half(n + 1) << 32) | half(n)});
        }
    }
    return tokens;
}

// Echo for each frame start as the stream offers it. A frame whose echo was not yet in
// the stream at its start gets none; otherwise it gets the oldest echo not yet taken,
// and whether it really takes it (its first trigger may overflow or come too late) is
// found by running the model up to that frame with the replay forced on.
std::vector<std::optional<rts::ReplayFrame>> echoes_for_frames(
    const Scenario& s, const std::vector<rts::ReplayChange>& changes, const std::vector<bool>& seen,
    const std::vector<int>& starts, const std::vector<int>& visible, Coverage& coverage, std::vector<bool>& refused) {
    std::vector<rts::ReplayChange> forced = changes;
    for (rts::ReplayChange& change : forced) change.settings.enable = true;
    std::vector<std::optional<rts::ReplayFrame>> echoes;
    size_t taken = 0;
    refused.assign(starts.size(), false);
    for (size_t frame = 0; frame < starts.size(); ++frame) {
        const bool offered = taken < visible.size() && visible[taken] <= starts[frame];
        if (!offered) {
            if (taken < visible.size()) ++coverage.starved_frames;
            echoes.push_back(std::nullopt);
            continue;
        }
        echoes.push_back(s.echoes[taken]);
        const rts::ReplayResult trial = rts::replay(forced, seen, echoes);
        if (trial.frames_replayed.size() > taken)
            ++taken;
        else
            refused[frame] = true;
    }
    return echoes;
}

bool run_seed(int seed, bool verbose, Coverage& coverage) {
    const Scenario s = make_scenario(seed);

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vdac_output>(context.get());
    auto* root = dut->rootp;

    dut->rst_n = 0;
    dut->core_rst_n = 0;
    dut->chirp_trigger = 0;
    dut->request_ready = 1;
    dut->fifo_read_valid = 0;

    // Stream
    std::deque<Token> fifo;
    std::vector<int> visible;
    auto release = [&](int cycle) {
        const size_t next = visible.size();
        const std::vector<Token> tokens = tokens_of(s.echoes[next], static_cast<int>(next));
        fifo.insert(fifo.end(), tokens.begin(), tokens.end());
        visible.push_back(cycle);
    };
    if (!s.starved)
        while (visible.size() < s.echoes.size()) release(0);
    auto present = [&]() {
        dut->fifo_read_valid = !fifo.empty();
        const Token head = fifo.empty() ? Token{} : fifo.front();
        dut->fifo_read_data[0] = static_cast<uint32_t>(head.data);
        dut->fifo_read_data[1] = static_cast<uint32_t>(head.data >> 32);
        dut->fifo_read_data[2] = static_cast<uint32_t>(head.kind);
    };
    present();

    // What the dac domain saw, and what came out
    std::vector<bool> seen;
    std::vector<rts::ReplayChange> changes;
    std::vector<int> starts;
    std::vector<int> pin_i, pin_q;
    std::vector<int> frames_replayed;
    int skipped = 0, skip_requests = 0, end_requests = 0, underruns = 0, lost_pulses = 0;
    std::vector<bool> overflowed_start;
    bool have_settings = false;
    Settings last{};
    long long quiet = 0;
    long long pending_until = -1;

    size_t next_rise = 0;
    int pin_high_until = -1;
    long long time = 0;
    auto set_clocks = [&]() {
        dut->clk = (time % 16) < 8;
        dut->clk_90 = ((time + 12) % 16) < 8;
        dut->core_clk = ((time + 10) % 20) < 10;
    };

    for (int cycle = -kResetCycles; cycle < s.cycles; ++cycle) {
        for (int step = 1; step < 16; ++step) {
            ++time;
            set_clocks();
            if (step == 5) {
                while (next_rise < s.rises.size() && s.rises[next_rise] == cycle) {
                    pin_high_until = cycle + 3;
                    ++next_rise;
                }
                dut->chirp_trigger = cycle < pin_high_until;
                auto write = s.writes.find(cycle);
                if (write != s.writes.end()) {
                    dut->replay_enable = write->second.enable;
                    dut->frame_gap = write->second.gap;
                    dut->replay_latency = write->second.latency;
                }
            }
            if (cycle == -60 && step == 3) dut->core_rst_n = 1;
            if (cycle == 0 && step == 2) dut->rst_n = 1;
            dut->eval();
            if (cycle >= 0 && step == 6) pin_i.push_back(dut->dac_data);
            if (cycle >= 0 && step == 14) pin_q.push_back(dut->dac_data);
        }

        // The cycle as the domain sees it, just before the edge
        bool end_now = false;
        if (cycle >= 0) {
            if (static_cast<int>(root->dac_output__DOT__now) != cycle) {
                std::printf("seed %d: internal cycle count %u in cycle %d\n", seed, root->dac_output__DOT__now, cycle);
                return false;
            }
            const bool edge = std::find(s.rises.begin(), s.rises.end(), cycle - kSyncCycles) != s.rises.end();
            seen.push_back(edge);

            const bool loaded = root->dac_output__DOT__settings_loaded;
            const Settings now{static_cast<bool>(root->dac_output__DOT__setting_enable),
                               static_cast<int>(root->dac_output__DOT__setting_gap),
                               static_cast<int>(root->dac_output__DOT__setting_latency)};
            if (loaded && (!have_settings || now.enable != last.enable || now.gap != last.gap ||
                           now.latency != last.latency)) {
                rts::ReplayChange change;
                change.cycle = static_cast<size_t>(cycle);
                change.settings.enable = now.enable;
                change.settings.frame_gap = now.gap;
                change.settings.replay_latency = now.latency;
                changes.push_back(change);
                last = now;
                have_settings = true;
            }
            if (edge && loaded && quiet >= now.gap) {
                starts.push_back(cycle);
                overflowed_start.push_back(root->dac_output__DOT__trigger_overflow);
                pending_until = std::max<long long>(pending_until, cycle + kDueSlack + now.latency);
            }
            quiet = edge ? 0 : quiet + 1;

            if (dut->skipped_chirp) ++skipped;
            if (dut->frame_replayed) frames_replayed.push_back(dut->replay_frame);
            if (dut->stream_underrun) ++underruns;
            if (dut->request_valid && dut->request_ready) {
                const int kind = static_cast<int>(dut->request_data & 3);
                if (kind == kRequestSkip) ++skip_requests;
                else if (kind == kRequestEnd) ++end_requests;
            }
            end_now = root->dac_output__DOT__request_new && root->dac_output__DOT__request_kind == kRequestEnd;

            if (root->dac_output__DOT__trigger_overflow && root->dac_output__DOT__skip) ++coverage.double_counts;
            if (root->dac_output__DOT__skip_pending && root->dac_output__DOT__skip_counted &&
                root->dac_output__DOT__trigger_overflow)
                ++lost_pulses;
            if (root->dac_output__DOT__state == kStateDrop && !dut->fifo_read_valid) ++coverage.empty_drops;
            if (root->dac_output__DOT__state == kStateSeek && !dut->fifo_read_valid) ++coverage.empty_seeks;
        }
        const bool pop = dut->fifo_read_enable;

        // Rising edge, then the ideal reader: it drops what is left of an ended echo at once
        ++time;
        set_clocks();
        dut->eval();
        if (pop && !fifo.empty()) fifo.pop_front();
        if (end_now)
            while (!fifo.empty() && fifo.front().kind != kKindFrame) fifo.pop_front();

        // Starved releases avoid every frame start's first-trigger window, so each frame
        // start either has its echo waiting or cannot reach it in time
        if (s.starved && cycle >= 0 && visible.size() < s.echoes.size() && cycle >= s.planned[visible.size()] &&
            cycle > pending_until)
            release(cycle + 1);
        present();
        dut->eval();
    }
    dut->final();

    // Model
    std::vector<bool> refused;
    const std::vector<std::optional<rts::ReplayFrame>> echoes =
        echoes_for_frames(s, changes, seen, starts, visible, coverage, refused);
    for (size_t frame = 0; frame < starts.size(); ++frame) {
        if (overflowed_start[frame]) ++coverage.first_overflows;
        else if (refused[frame]) ++coverage.refused_late;
    }
    const rts::ReplayResult model = rts::replay(changes, seen, echoes);

    // Pins against the model, I in the high phase and Q in the low phase
    int mismatches = 0, first_mismatch = -1, nonzero = 0;
    for (size_t cycle = 0; cycle < pin_i.size(); ++cycle) {
        rts::Sample expected{};
        if (cycle >= static_cast<size_t>(kPipeline) && cycle - kPipeline < model.output.size())
            expected = model.output[cycle - kPipeline];
        const int want_i = expected.i & 0x3fff, want_q = expected.q & 0x3fff;
        if (want_i || want_q) ++nonzero;
        if (pin_i[cycle] != want_i || pin_q[cycle] != want_q) {
            if (first_mismatch < 0) first_mismatch = static_cast<int>(cycle);
            ++mismatches;
        }
    }
    coverage.nonzero += nonzero;

    const bool same = mismatches == 0 && skipped == model.skipped_chirps && frames_replayed == model.frames_replayed &&
                      skip_requests == model.skip_requests && end_requests == model.end_requests && underruns == 0 &&
                      lost_pulses == 0;
    if (!same || verbose) {
        std::printf("seed %d: %s (N %d, interval %d, C %d, gap %d, latency %d%s%s, %zu triggers, %zu frames): "
                    "samples wrong %d from pin cycle %d, skipped %d model %d, frames replayed %zu model %zu, "
                    "skip requests %d model %d, end requests %d model %d, underruns %d, lost pulses %d\n",
                    seed, same ? "same" : "DIFFERENT", s.samples, s.interval, s.chirps, s.gap, s.latency,
                    s.crowded ? ", crowded" : "", s.starved ? ", starved stream" : "", s.rises.size(), starts.size(),
                    mismatches, first_mismatch, skipped, model.skipped_chirps, frames_replayed.size(),
                    model.frames_replayed.size(), skip_requests, model.skip_requests, end_requests, model.end_requests,
                    underruns, lost_pulses);
    }
    return same;
}

}  // namespace

int main(int argc, char** argv) {
    int first = 1, count = 1;
    bool verbose = false;
    for (int k = 1; k < argc; ++k) {
        const std::string argument = argv[k];
        if (argument == "--first" && k + 1 < argc) first = std::atoi(argv[++k]);
        else if (argument == "--count" && k + 1 < argc) count = std::atoi(argv[++k]);
        else if (argument == "--verbose") verbose = true;
        else {
            std::fprintf(stderr, "usage: %s [--first SEED] [--count N] [--verbose]\n", argv[0]);
            return 2;
        }
    }
    Coverage coverage;
    int different = 0;
    for (int seed = first; seed < first + count; ++seed)
        if (!run_seed(seed, verbose, coverage)) ++different;
    std::printf("summary: %d seeds, %d different, first-trigger overflows %lld, overflow and skip together %lld, "
                "first triggers refused late %lld, starved frames %lld, drop cycles on an empty stream %lld, "
                "seek cycles on an empty stream %lld, non-zero samples %lld\n",
                count, different, coverage.first_overflows, coverage.double_counts, coverage.refused_late,
                coverage.starved_frames, coverage.empty_drops, coverage.empty_seeks, coverage.nonzero);
    return different == 0 ? 0 : 1;
}
