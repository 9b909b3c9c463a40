// Runs the model tests, each named on its own line with PASS or FAIL
#include <cstdio>
#include <exception>
#include <iostream>
#include <string>
#include <vector>

#include "harness.hpp"

namespace harness {

namespace {

std::vector<std::string> messages;
int failures = 0;
std::string work = ".";

}  // namespace

std::vector<Test>& registry() {
    static std::vector<Test> tests;
    return tests;
}

void fail(const std::string& message) {
    ++failures;
    messages.push_back(message);
}

const std::string& work_directory() { return work; }

bool expect_true(bool condition, const char* text, const char* file, int line) {
    if (!condition)
        fail(std::string(file) + ":" + std::to_string(line) + ": " + text + " is false");
    return condition;
}

bool expect_samples(const std::vector<rts::Sample>& actual, const std::vector<rts::Sample>& expected,
                    const std::string& what, const char* file, int line) {
    std::ostringstream message;
    message << file << ":" << line << ": " << what;
    if (actual.size() != expected.size()) {
        message << " has " << actual.size() << " samples, expected " << expected.size();
        fail(message.str());
        return false;
    }
    size_t differences = 0;
    size_t first = 0;
    for (size_t index = 0; index < actual.size(); ++index) {
        if (actual[index] == expected[index])
            continue;
        if (differences++ == 0)
            first = index;
    }
    if (differences == 0)
        return true;
    message << " differs in " << differences << " samples, first at " << first << ": " << actual[first]
            << ", expected " << expected[first];
    fail(message.str());
    return false;
}

}  // namespace harness

namespace rts {

std::ostream& operator<<(std::ostream& stream, const Sample& sample) {
    return stream << "(" << sample.i << ", " << sample.q << ")";
}

std::ostream& operator<<(std::ostream& stream, const ScattererParams& params) {
    return stream << "{D " << params.delay << ", f " << params.fraction << ", phase0 " << params.phase0
                  << ", step " << params.step << ", weight " << params.weight << "}";
}

}  // namespace rts

int main(int argc, char** argv) {
    std::vector<std::string> selected;
    for (int index = 1; index < argc; ++index) {
        const std::string argument = argv[index];
        if (argument == "--work" && index + 1 < argc)
            harness::work = argv[++index];
        else
            selected.push_back(argument);
    }

    int passed = 0;
    int failed = 0;
    for (const harness::Test& test : harness::registry()) {
        bool wanted = selected.empty();
        for (const std::string& name : selected)
            wanted = wanted || name == test.name;
        if (!wanted)
            continue;

        harness::failures = 0;
        harness::messages.clear();
        try {
            test.body();
        } catch (const std::exception& error) {
            harness::fail(std::string("exception: ") + error.what());
        }

        // A few messages are enough to find the first fault
        if (harness::failures == 0) {
            std::cout << test.name << ": PASS\n";
            ++passed;
        } else {
            std::cout << test.name << ": FAIL\n";
            for (size_t index = 0; index < harness::messages.size() && index < 6; ++index)
                std::cout << "    " << harness::messages[index] << "\n";
            if (harness::messages.size() > 6)
                std::cout << "    (" << harness::messages.size() - 6 << " more)\n";
            ++failed;
        }
    }

    if (passed + failed == 0) {
        std::cout << "no test matches the names given\n";
        failed = 1;
    }
    std::cout << passed << " passed, " << failed << " failed\n";
    return failed == 0 ? 0 : 1;
}
