// Quantization error of the model against the floating-point reference
#include <cmath>
#include <cstdio>
#include <exception>
#include <stdexcept>
#include <string>

#include "rts_reference.hpp"

namespace {

int usage() {
    std::fprintf(stderr,
                 "usage: rts_quantization --scenario FILE --frames FILE [--name NAME] [--table-fraction 16]\n"
                 "--table-fraction 16 reads the reference's motion tables at the model's 16-bit fraction.\n");
    return 2;
}

}  // namespace

int main(int argc, char** argv) {
    std::string scenario_path;
    std::string frames_path;
    std::string name = "scenario";
    bool exact_table_fraction = true;

    for (int index = 1; index < argc; index += 2) {
        const std::string option = argv[index];
        if (index + 1 >= argc)
            return usage();
        const std::string value = argv[index + 1];
        if (option == "--scenario")
            scenario_path = value;
        else if (option == "--frames")
            frames_path = value;
        else if (option == "--name")
            name = value;
        else if (option == "--table-fraction" && value == "16")
            exact_table_fraction = false;
        else
            return usage();
    }
    if (scenario_path.empty() || frames_path.empty())
        return usage();

    try {
        const rts::Scenario scenario = rts::read_scenario(scenario_path);
        const std::vector<rts::Frame> frames = rts::read_frames(frames_path);
        size_t chirps = 0;
        for (const rts::Frame& frame : frames)
            chirps += frame.chirps.size();
        const double error_db = rts::quantization_error_db(scenario, frames, exact_table_fraction);
        if (!std::isfinite(error_db))
            throw std::runtime_error("the reference has no power, so there is no error figure");
        std::printf("%s: quantization error %.1f dB over %zu chirps%s\n", name.c_str(), error_db, chirps,
                    exact_table_fraction ? "" : " (reference at the 16-bit table fraction)");
    } catch (const std::exception& error) {
        std::fprintf(stderr, "rts_quantization: %s\n", error.what());
        return 1;
    }
    return 0;
}
