// Scenario, frame and echo files
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>

#include "bits.hpp"
#include "rts_model.hpp"

namespace rts {

namespace {

class LineReader {
public:
    explicit LineReader(const std::string& path) : path_(path), stream_(path) {
        if (!stream_)
            throw std::runtime_error(path + ": cannot open");
    }

    // Next line that holds anything but a comment, split into fields
    bool next(std::vector<std::string>& fields) {
        std::string line;
        while (std::getline(stream_, line)) {
            ++number_;
            const size_t hash = line.find('#');
            if (hash != std::string::npos)
                line.erase(hash);
            std::istringstream words(line);
            fields.clear();
            for (std::string word; words >> word;)
                fields.push_back(word);
            if (!fields.empty())
                return true;
        }
        return false;
    }

    [[noreturn]] void fail(const std::string& message) const {
        throw std::runtime_error(path_ + ":" + std::to_string(number_) + ": " + message);
    }

    uint64_t hex(const std::string& text, int bits) const {
        if (text.empty() || text.size() > 16 || text.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            fail("bad hex number '" + text + "'");
        const uint64_t value = std::stoull(text, nullptr, 16);
        if (value > low_mask(bits))
            fail("'" + text + "' does not fit in " + std::to_string(bits) + " bits");
        return value;
    }

    long long decimal(const std::string& text, long long low, long long high) const {
        const size_t digits = text[0] == '-' ? 1 : 0;
        if (text.size() <= digits || text.size() > 19 ||
            text.find_first_not_of("0123456789", digits) != std::string::npos)
            fail("bad decimal number '" + text + "'");
        const long long value = std::stoll(text);
        if (value < low || value > high)
            fail("'" + text + "' is outside " + std::to_string(low) + " to " + std::to_string(high));
        return value;
    }

    void expect_fields(const std::vector<std::string>& fields, size_t count) const {
        if (fields.size() != count)
            fail("'" + fields[0] + "' takes " + std::to_string(count - 1) + " fields");
    }

private:
    std::string path_;
    std::ifstream stream_;
    int number_ = 0;
};

std::ofstream open_output(const std::string& path) {
    std::ofstream stream(path);
    if (!stream)
        throw std::runtime_error(path + ": cannot write");
    return stream;
}

std::string hex_text(uint64_t value, int digits) {
    char text[24];
    std::snprintf(text, sizeof text, "%0*llx", digits, static_cast<unsigned long long>(value));
    return text;
}

uint64_t pack_entry(const TableEntry& entry) {
    return (static_cast<uint64_t>(entry.disp & 0x3ffff) << 18) | static_cast<uint64_t>(entry.amp & 0x3ffff);
}

TableEntry unpack_entry(uint64_t packed) {
    TableEntry entry;
    entry.disp = static_cast<int32_t>(sign_extend(packed >> 18, 18));
    entry.amp = static_cast<int32_t>(sign_extend(packed, 18));
    return entry;
}

using Table = std::array<TableEntry, kTableEntries>;

bool same_rotated(const Table& table, const Table& source, int shift) {
    for (int entry = 0; entry < kTableEntries; ++entry)
        if (pack_entry(table[entry]) != pack_entry(source[(entry + shift) % kTableEntries]))
            return false;
    return true;
}

uint64_t rotation_hash(const Table& table, int shift) {
    uint64_t hash = 1469598103934665603ull;
    for (int entry = 0; entry < kTableEntries; ++entry)
        hash = (hash ^ pack_entry(table[(entry + shift) % kTableEntries])) * 1099511628211ull;
    return hash;
}

void write_chirp_samples(std::ofstream& stream, const std::vector<Sample>& samples) {
    for (const Sample& sample : samples)
        stream << sample.i << ' ' << sample.q << '\n';
}

}  // namespace

Scenario read_scenario(const std::string& path) {
    Scenario scenario;
    std::vector<bool> defined(kScatterers, false);
    LineReader reader(path);
    std::vector<std::string> fields;

    while (reader.next(fields)) {
        const std::string& keyword = fields[0];
        if (keyword == "gain_shift") {
            reader.expect_fields(fields, 2);
            scenario.gain_shift = static_cast<int>(reader.decimal(fields[1], 0, 63));
        } else if (keyword == "rate_ratio") {
            reader.expect_fields(fields, 2);
            scenario.rate_ratio = static_cast<uint32_t>(reader.hex(fields[1], 24));
        } else if (keyword == "t0") {
            reader.expect_fields(fields, 2);
            scenario.t0 = reader.hex(fields[1], 48);
        } else if (keyword == "object") {
            reader.expect_fields(fields, 7);
            ObjectSettings& object = scenario.objects[reader.decimal(fields[1], 0, kObjects - 1)];
            object.enable = reader.decimal(fields[2], 0, 1) != 0;
            object.r0 = reader.hex(fields[3], 56);
            object.v = static_cast<int32_t>(sign_extend(reader.hex(fields[4], 32), 32));
            object.theta0 = reader.hex(fields[5], 40);
            object.f = static_cast<uint32_t>(reader.hex(fields[6], 32));
        } else if (keyword == "entries") {
            if (fields.size() < 4)
                reader.fail("'entries' takes a scatterer, a first entry and at least one entry");
            const int scatterer = static_cast<int>(reader.decimal(fields[1], 0, kScatterers - 1));
            const int first = static_cast<int>(reader.decimal(fields[2], 0, kTableEntries - 1));
            if (first + static_cast<int>(fields.size()) - 3 > kTableEntries)
                reader.fail("entries run past the end of the table");
            for (size_t field = 3; field < fields.size(); ++field)
                scenario.tables[scatterer][first + field - 3] = unpack_entry(reader.hex(fields[field], 36));
            defined[scatterer] = true;
        } else if (keyword == "copy") {
            reader.expect_fields(fields, 4);
            const int scatterer = static_cast<int>(reader.decimal(fields[1], 0, kScatterers - 1));
            const int source = static_cast<int>(reader.decimal(fields[2], 0, kScatterers - 1));
            const int shift = static_cast<int>(reader.decimal(fields[3], 0, kTableEntries - 1));
            if (!defined[source] || source == scatterer)
                reader.fail("copy from a table that has not been given");
            const Table original = scenario.tables[source];
            for (int entry = 0; entry < kTableEntries; ++entry)
                scenario.tables[scatterer][entry] = original[(entry + shift) % kTableEntries];
            defined[scatterer] = true;
        } else {
            reader.fail("unknown keyword '" + keyword + "'");
        }
    }
    return scenario;
}

void write_scenario(const Scenario& scenario, const std::string& path) {
    std::ofstream stream = open_output(path);
    stream << "# Scenario written by the echo generator model\n";
    stream << "gain_shift " << (scenario.gain_shift & 63) << '\n';
    stream << "rate_ratio " << hex_text(scenario.rate_ratio & low_mask(24), 6) << '\n';
    stream << "t0 " << hex_text(scenario.t0 & low_mask(48), 12) << '\n';

    for (int index = 0; index < kObjects; ++index) {
        const ObjectSettings& object = scenario.objects[index];
        stream << "object " << index << ' ' << (object.enable ? 1 : 0) << ' '
               << hex_text(object.r0 & low_mask(56), 14) << ' '
               << hex_text(static_cast<uint32_t>(object.v), 8) << ' '
               << hex_text(object.theta0 & low_mask(40), 10) << ' ' << hex_text(object.f, 8) << '\n';
    }

    // Tables already written, found again under any rotation
    std::multimap<uint64_t, std::pair<int, int>> rotations;
    for (int scatterer = 0; scatterer < kScatterers; ++scatterer) {
        const Table& table = scenario.tables[scatterer];
        bool zero = true;
        for (const TableEntry& entry : table)
            zero = zero && pack_entry(entry) == 0;
        if (zero)
            continue;

        bool copied = false;
        const auto candidates = rotations.equal_range(rotation_hash(table, 0));
        for (auto candidate = candidates.first; candidate != candidates.second && !copied; ++candidate) {
            const auto [source, shift] = candidate->second;
            if (same_rotated(table, scenario.tables[source], shift)) {
                stream << "copy " << scatterer << ' ' << source << ' ' << shift << '\n';
                copied = true;
            }
        }
        if (copied)
            continue;

        for (int first = 0; first < kTableEntries; first += 16) {
            stream << "entries " << scatterer << ' ' << first;
            for (int entry = first; entry < first + 16; ++entry)
                stream << ' ' << hex_text(pack_entry(table[entry]), 9);
            stream << '\n';
        }
        for (int shift = 0; shift < kTableEntries; ++shift)
            rotations.emplace(rotation_hash(table, shift), std::make_pair(scatterer, shift));
    }
    if (!stream)
        throw std::runtime_error(path + ": write failed");
}

std::vector<Frame> read_frames(const std::string& path) {
    std::vector<Frame> frames;
    LineReader reader(path);
    std::vector<std::string> fields;
    Chirp* chirp = nullptr;

    auto finish_chirp = [&]() {
        if (chirp && static_cast<int>(chirp->samples.size()) != frames.back().samples_per_chirp)
            reader.fail("chirp has " + std::to_string(chirp->samples.size()) + " samples, not " +
                        std::to_string(frames.back().samples_per_chirp));
    };
    auto finish_frame = [&]() {
        finish_chirp();
        if (!frames.empty() && static_cast<int>(frames.back().chirps.size()) != frames.back().chirps_per_frame)
            reader.fail("frame has " + std::to_string(frames.back().chirps.size()) + " chirps, not " +
                        std::to_string(frames.back().chirps_per_frame));
    };

    while (reader.next(fields)) {
        if (fields[0] == "frame") {
            reader.expect_fields(fields, 4);
            finish_frame();
            chirp = nullptr;
            Frame frame;
            frame.samples_per_chirp = static_cast<int>(reader.decimal(fields[1], 1, kMaxSamplesPerChirp));
            frame.chirps_per_frame = static_cast<int>(reader.decimal(fields[2], 1, kMaxChirpsPerFrame));
            frame.capture_offset = static_cast<int>(reader.decimal(fields[3], 0, 65535));
            frames.push_back(frame);
        } else if (fields[0] == "chirp") {
            if (fields.size() != 3 && fields.size() != 4)
                reader.fail("'chirp' takes a timestamp, an offset and an optional saturated count");
            if (frames.empty())
                reader.fail("chirp before the first frame line");
            finish_chirp();
            if (static_cast<int>(frames.back().chirps.size()) == frames.back().chirps_per_frame)
                reader.fail("more chirps than the frame line gives");
            Chirp next;
            next.timestamp = reader.hex(fields[1], 48);
            next.offset = static_cast<uint32_t>(reader.decimal(fields[2], 0, 0xffffffffll));
            frames.back().chirps.push_back(next);
            chirp = &frames.back().chirps.back();
        } else {
            reader.expect_fields(fields, 2);
            if (!chirp)
                reader.fail("sample before the first chirp line");
            if (static_cast<int>(chirp->samples.size()) == frames.back().samples_per_chirp)
                reader.fail("more samples than the frame line gives");
            Sample sample;
            sample.i = static_cast<int16_t>(reader.decimal(fields[0], -8192, 8191));
            sample.q = static_cast<int16_t>(reader.decimal(fields[1], -8192, 8191));
            chirp->samples.push_back(sample);
        }
    }
    finish_frame();
    return frames;
}

void write_frames(const std::vector<Frame>& frames, const std::string& path) {
    std::ofstream stream = open_output(path);
    stream << "# Frames written by the echo generator model\n";
    for (const Frame& frame : frames) {
        stream << "frame " << frame.samples_per_chirp << ' ' << frame.chirps_per_frame << ' '
               << frame.capture_offset << '\n';
        for (const Chirp& chirp : frame.chirps) {
            stream << "chirp " << hex_text(chirp.timestamp, 12) << ' ' << chirp.offset << '\n';
            write_chirp_samples(stream, chirp.samples);
        }
    }
    if (!stream)
        throw std::runtime_error(path + ": write failed");
}

void write_echo(const std::vector<Frame>& frames, const std::vector<std::vector<ChirpEcho>>& echoes,
                const std::string& path) {
    std::ofstream stream = open_output(path);
    stream << "# Echo written by the echo generator model\n";
    for (size_t index = 0; index < frames.size(); ++index) {
        const Frame& frame = frames[index];
        stream << "frame " << frame.samples_per_chirp << ' ' << frame.chirps_per_frame << ' '
               << frame.capture_offset << '\n';
        for (size_t chirp = 0; chirp < frame.chirps.size(); ++chirp) {
            const ChirpEcho& echo = echoes.at(index).at(chirp);
            stream << "chirp " << hex_text(frame.chirps[chirp].timestamp, 12) << ' '
                   << frame.chirps[chirp].offset << ' ' << echo.saturated << '\n';
            write_chirp_samples(stream, echo.samples);
        }
    }
    if (!stream)
        throw std::runtime_error(path + ": write failed");
}

}  // namespace rts
