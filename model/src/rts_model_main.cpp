// Command line of the echo generator model
#include <cstdio>
#include <cstring>
#include <exception>
#include <stdexcept>
#include <string>

#include "rts_model.hpp"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: rts_model --scenario FILE --frames FILE --out FILE\n"
                 "       rts_model --scenario FILE --kinematics TIMESTAMP\n"
                 "TIMESTAMP is 48-bit hex, as in a frames file.\n");
    return 2;
}

void print_kinematics(const rts::Scenario& scenario, uint64_t timestamp) {
    std::printf("# kinematics at timestamp %012llx\n", static_cast<unsigned long long>(timestamp));
    std::printf("# scatterer object delay fraction phase0   step     weight\n");
    const auto all = rts::kinematics_all(scenario, timestamp);
    for (int scatterer = 0; scatterer < rts::kScatterers; ++scatterer) {
        const rts::ScattererParams& params = all[scatterer];
        std::printf("%3d %d %4d %2d %08x %08x %7d\n", scatterer, scatterer / rts::kScatterersPerObject,
                    params.delay, params.fraction, params.phase0, params.step, params.weight);
    }
}

}  // namespace

int main(int argc, char** argv) {
    std::string scenario_path;
    std::string frames_path;
    std::string out_path;
    std::string kinematics_time;

    for (int index = 1; index < argc; ++index) {
        const std::string option = argv[index];
        if (index + 1 >= argc)
            return usage();
        const std::string value = argv[++index];
        if (option == "--scenario")
            scenario_path = value;
        else if (option == "--frames")
            frames_path = value;
        else if (option == "--out")
            out_path = value;
        else if (option == "--kinematics")
            kinematics_time = value;
        else
            return usage();
    }
    if (scenario_path.empty())
        return usage();

    try {
        const rts::Scenario scenario = rts::read_scenario(scenario_path);

        if (!kinematics_time.empty()) {
            if (!frames_path.empty() || !out_path.empty())
                return usage();
            size_t used = 0;
            const uint64_t timestamp = std::stoull(kinematics_time, &used, 16);
            if (used != kinematics_time.size() || timestamp >> 48)
                throw std::runtime_error("bad timestamp '" + kinematics_time + "'");
            print_kinematics(scenario, timestamp);
            return 0;
        }

        if (frames_path.empty() || out_path.empty())
            return usage();
        const std::vector<rts::Frame> frames = rts::read_frames(frames_path);
        std::vector<std::vector<rts::ChirpEcho>> echoes;
        long long saturated = 0;
        for (const rts::Frame& frame : frames) {
            echoes.push_back(rts::echo_frame(scenario, frame));
            for (const rts::ChirpEcho& echo : echoes.back())
                saturated += echo.saturated;
        }
        rts::write_echo(frames, echoes, out_path);
        std::printf("rts_model: %zu frames, %lld saturated samples, echo in %s\n", frames.size(), saturated,
                    out_path.c_str());
    } catch (const std::exception& error) {
        std::fprintf(stderr, "rts_model: %s\n", error.what());
        return 1;
    }
    return 0;
}
