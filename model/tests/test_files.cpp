// Scenario, frames and echo files
#include <fstream>
#include <sstream>
#include <stdexcept>
#include <string>

#include "expected.hpp"
#include "harness.hpp"

namespace {

std::string work_file(const std::string& name) { return harness::work_directory() + "/" + name; }

void write_text(const std::string& path, const std::string& text) {
    std::ofstream stream(path);
    stream << text;
}

bool same_entry(const rts::TableEntry& left, const rts::TableEntry& right) {
    return left.disp == right.disp && left.amp == right.amp;
}

void expect_same_scenario(const rts::Scenario& actual, const rts::Scenario& want) {
    EXPECT_EQ(actual.gain_shift, want.gain_shift);
    EXPECT_EQ(actual.rate_ratio, want.rate_ratio);
    EXPECT_EQ(actual.t0, want.t0);
    for (int index = 0; index < rts::kObjects; ++index) {
        const rts::ObjectSettings& object = actual.objects[index];
        const rts::ObjectSettings& other = want.objects[index];
        EXPECT_EQ(object.enable, other.enable);
        EXPECT_EQ(object.r0, other.r0);
        EXPECT_EQ(object.v, other.v);
        EXPECT_EQ(object.theta0, other.theta0);
        EXPECT_EQ(object.f, other.f);
    }
    for (int table = 0; table < rts::kScatterers; ++table)
        for (int entry = 0; entry < rts::kTableEntries; ++entry)
            if (!same_entry(actual.tables[table][entry], want.tables[table][entry])) {
                harness::fail("table " + std::to_string(table) + " entry " + std::to_string(entry) + " differs");
                return;
            }
}

void expect_same_frames(const std::vector<rts::Frame>& actual, const std::vector<rts::Frame>& want) {
    if (!EXPECT_EQ(actual.size(), want.size()))
        return;
    for (size_t index = 0; index < want.size(); ++index) {
        EXPECT_EQ(actual[index].samples_per_chirp, want[index].samples_per_chirp);
        EXPECT_EQ(actual[index].chirps_per_frame, want[index].chirps_per_frame);
        EXPECT_EQ(actual[index].capture_offset, want[index].capture_offset);
        if (!EXPECT_EQ(actual[index].chirps.size(), want[index].chirps.size()))
            continue;
        for (size_t chirp = 0; chirp < want[index].chirps.size(); ++chirp) {
            EXPECT_EQ(actual[index].chirps[chirp].timestamp, want[index].chirps[chirp].timestamp);
            EXPECT_EQ(actual[index].chirps[chirp].offset, want[index].chirps[chirp].offset);
            EXPECT_SAMPLES(actual[index].chirps[chirp].samples, want[index].chirps[chirp].samples,
                           "frame " + std::to_string(index) + " chirp " + std::to_string(chirp));
        }
    }
}

// A reader error names the file and, where one line is at fault (line > 0), that line
void expect_rejected(const std::string& name, const std::string& text, int line, bool scenario) {
    const std::string path = work_file(name);
    write_text(path, text);
    try {
        if (scenario)
            rts::read_scenario(path);
        else
            rts::read_frames(path);
        harness::fail(name + " was read without an error");
    } catch (const std::runtime_error& error) {
        const std::string message = error.what();
        const size_t at = message.find(path);
        if (at == std::string::npos ||
            (line > 0 && message.find(std::to_string(line), at + path.size()) == std::string::npos))
            harness::fail(name + ": message '" + message + "' does not give the file and line " + std::to_string(line));
    }
}

// The start of the spec's rolling-wheels example, with comments and blank lines.
// fefdc0988 is DISP 0x3fbf7 (-1,033) and AMP 0x00988 (2,440), and
// fdfbc0987 is DISP -2,065 and AMP 2,439. fff9d3fc is V = -404,484.
TEST(scenario_text) {
    const std::string path = work_file("wheel_start.scn");
    write_text(path,
               "# wheel\n"
               "gain_shift 5\n"
               "rate_ratio cc449f\n"
               "\n"
               "t0 000004000000   # T0\n"
               "object 0 1 002d25fee5134f fff9d3fc d234cd43d0 000187a0\n"
               "   entries 0 0 000000988 fefdc0988 fdfbc0987\n"
               "copy 1 0 32\n"
               "object 3 0 0000000000000a 00000001 0000000000 00000000\n");
    const rts::Scenario scenario = rts::read_scenario(path);

    rts::Scenario want;
    want.gain_shift = 5;
    want.rate_ratio = 0xcc449f;
    want.t0 = 0x4000000;
    want.objects[0] = rts::ObjectSettings{0x002d25fee5134full, -404484, 0xd234cd43d0ull, 100256, true};
    want.objects[3] = rts::ObjectSettings{10, 1, 0, 0, false};
    want.tables[0][0] = rts::TableEntry{0, 2440};
    want.tables[0][1] = rts::TableEntry{-1033, 2440};
    want.tables[0][2] = rts::TableEntry{-2065, 2439};

    // Entry e of table 1 is entry (e + 32) mod 256 of table 0
    want.tables[1][224] = want.tables[0][0];
    want.tables[1][225] = want.tables[0][1];
    want.tables[1][226] = want.tables[0][2];
    expect_same_scenario(scenario, want);

    // GAIN_SHIFT is 17 when absent
    write_text(path, "rate_ratio 000001\n");
    EXPECT_EQ(rts::read_scenario(path).gain_shift, 17);
}

TEST(scenario_errors) {
    expect_rejected("bad_hex.scn", "# x\n\nrate_ratio zz\n", 3, true);
    expect_rejected("bad_object.scn", "gain_shift 17\nobject 8 1 0 0 0 0\n", 2, true);
    expect_rejected("wide_entry.scn", "entries 0 0 1000000000\n", 1, true);
    expect_rejected("unknown_copy.scn", "gain_shift 17\n\n\ncopy 2 5 1\n", 4, true);
    expect_rejected("bad_gain.scn", "gain_shift 64\n", 1, true);
}

TEST(scenario_round_trip) {
    expected::Random random(9);
    for (int round = 0; round < 3; ++round) {
        rts::Scenario scenario;
        const int gains[3] = {0, 63, 17};
        scenario.gain_shift = gains[round];
        scenario.rate_ratio = static_cast<uint32_t>(random.bits(24));
        scenario.t0 = random.bits(48);
        for (rts::ObjectSettings& object : scenario.objects)
            object = rts::ObjectSettings{random.bits(56), static_cast<int32_t>(static_cast<uint32_t>(random.bits(32))),
                                         random.bits(40), static_cast<uint32_t>(random.bits(32)), random.bits(1) != 0};

        // Some tables are rotations of earlier ones and some stay zero
        for (int table = 0; table < rts::kScatterers; ++table) {
            const int kind = static_cast<int>(random.bits(2));
            if (kind == 0 || table == 0) {
                for (rts::TableEntry& entry : scenario.tables[table])
                    entry = rts::TableEntry{static_cast<int32_t>(random.between(-131072, 131071)),
                                            static_cast<int32_t>(random.between(-131072, 131071))};
            } else if (kind == 1) {
                const int source = static_cast<int>(random.between(0, table - 1));
                const int shift = static_cast<int>(random.bits(8));
                for (int entry = 0; entry < rts::kTableEntries; ++entry)
                    scenario.tables[table][entry] = scenario.tables[source][(entry + shift) % 256];
            } else if (kind == 2) {
                scenario.tables[table][random.bits(8)] = rts::TableEntry{-131072, 131071};
            }
        }

        const std::string path = work_file("round_trip_" + std::to_string(round) + ".scn");
        rts::write_scenario(scenario, path);
        expect_same_scenario(rts::read_scenario(path), scenario);
    }
}

std::vector<rts::Frame> sample_frames() {
    expected::Random random(10);
    std::vector<rts::Frame> frames;
    const int shapes[3][3] = {{1, 1, 0}, {2400, 2, 65535}, {37, 5, 150}};
    uint64_t timestamp = (1ull << 48) - 6000;
    for (const auto& shape : shapes) {
        rts::Frame frame;
        frame.samples_per_chirp = shape[0];
        frame.chirps_per_frame = shape[1];
        frame.capture_offset = shape[2];
        const uint64_t first = timestamp;
        for (int chirp = 0; chirp < frame.chirps_per_frame; ++chirp) {
            rts::Chirp next;
            next.timestamp = timestamp & expected::mask(48);
            next.offset = static_cast<uint32_t>(timestamp - first);
            for (int n = 0; n < frame.samples_per_chirp; ++n)
                next.samples.push_back(rts::Sample{static_cast<int16_t>(random.between(-8192, 8191)),
                                                   static_cast<int16_t>(random.between(-8192, 8191))});
            next.samples[0] = rts::Sample{-8192, 8191};
            frame.chirps.push_back(next);
            timestamp += 2500 + random.bits(4);
        }
        frames.push_back(frame);
    }
    frames[2].chirps[4].offset = 0xffffffffu;
    return frames;
}

TEST(frames_round_trip) {
    const std::vector<rts::Frame> frames = sample_frames();
    const std::string path = work_file("round_trip_frames.txt");
    rts::write_frames(frames, path);
    expect_same_frames(rts::read_frames(path), frames);
}

// An echo file reads back as frames with the echo in place of the samples
TEST(echo_file_round_trip) {
    std::vector<rts::Frame> frames = sample_frames();
    std::vector<std::vector<rts::ChirpEcho>> echoes;
    expected::Random random(12);
    for (const rts::Frame& frame : frames) {
        std::vector<rts::ChirpEcho> chirps;
        for (const rts::Chirp& chirp : frame.chirps) {
            rts::ChirpEcho echo;
            for (size_t n = 0; n < chirp.samples.size(); ++n)
                echo.samples.push_back(rts::Sample{static_cast<int16_t>(random.between(-8192, 8191)),
                                                   static_cast<int16_t>(random.between(-8192, 8191))});
            echo.saturated = static_cast<int>(random.between(0, static_cast<int64_t>(chirp.samples.size())));
            chirps.push_back(echo);
        }
        echoes.push_back(chirps);
    }

    const std::string path = work_file("round_trip_echo.txt");
    rts::write_echo(frames, echoes, path);
    for (size_t index = 0; index < frames.size(); ++index)
        for (size_t chirp = 0; chirp < frames[index].chirps.size(); ++chirp)
            frames[index].chirps[chirp].samples = echoes[index][chirp].samples;
    expect_same_frames(rts::read_frames(path), frames);

    // The saturated count is the chirp line's fourth field
    std::ifstream stream(path);
    std::string keyword;
    std::string line;
    size_t chirp_lines = 0;
    bool counts_match = true;
    while (std::getline(stream, line)) {
        const size_t hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream words(line);
        std::string first, timestamp, offset, saturated, more;
        words >> first;
        if (first != "chirp")
            continue;
        words >> timestamp >> offset >> saturated;
        size_t frame = 0;
        size_t position = chirp_lines;
        while (frame < frames.size() && position >= frames[frame].chirps.size())
            position -= frames[frame++].chirps.size();
        counts_match = counts_match && frame < frames.size() && !(words >> more) &&
                       saturated == std::to_string(echoes[frame][position].saturated);
        ++chirp_lines;
    }
    EXPECT_EQ(chirp_lines, size_t{1 + 2 + 5});
    EXPECT_TRUE(counts_match);
}

TEST(frames_text) {
    const std::string path = work_file("frames_text.txt");
    write_text(path,
               "# two chirps of two samples\n"
               "frame 2 2 5\n"
               "chirp 0000000003e8 0   # first\n"
               "1 -1\n"
               "-8192 8191\n"
               "\n"
               "chirp 0000000003fc 20 7\n"
               "0 0\n"
               "100 -100\n");
    rts::Frame frame;
    frame.samples_per_chirp = 2;
    frame.chirps_per_frame = 2;
    frame.capture_offset = 5;
    rts::Chirp first;
    first.timestamp = 1000;
    first.offset = 0;
    first.samples = {{1, -1}, {-8192, 8191}};
    rts::Chirp second;
    second.timestamp = 1020;
    second.offset = 20;
    second.samples = {{0, 0}, {100, -100}};
    frame.chirps = {first, second};
    expect_same_frames(rts::read_frames(path), {frame});

    expect_rejected("short_chirp.txt", "frame 2 1 0\nchirp 000000000000 0\n1 1\n", 0, false);
    expect_rejected("short_frame.txt", "frame 1 2 0\nchirp 000000000000 0\n1 1\n", 0, false);
    expect_rejected("loud_sample.txt", "frame 1 1 0\nchirp 000000000000 0\n8192 0\n", 3, false);
    expect_rejected("long_chirp.txt", "frame 2401 1 0\n", 1, false);
}

}  // namespace
