// Small test registry and checks for the model tests
#pragma once

#include <cstdint>
#include <ostream>
#include <sstream>
#include <string>
#include <vector>

#include "rts_model.hpp"

namespace harness {

using Body = void (*)();

struct Test {
    const char* name;
    Body body;
};

std::vector<Test>& registry();

struct Registration {
    Registration(const char* name, Body body) { registry().push_back({name, body}); }
};

// Failure report of the running test, and the folder for its files
void fail(const std::string& message);
const std::string& work_directory();

template <typename Actual, typename Expected>
bool expect_equal(const Actual& actual, const Expected& expected, const char* text, const char* file, int line) {
    if (actual == expected)
        return true;
    std::ostringstream message;
    message << file << ":" << line << ": " << text << " is " << actual << ", expected " << expected;
    fail(message.str());
    return false;
}

bool expect_true(bool condition, const char* text, const char* file, int line);

// First difference of two sample runs, or none
bool expect_samples(const std::vector<rts::Sample>& actual, const std::vector<rts::Sample>& expected,
                    const std::string& what, const char* file, int line);

}  // namespace harness

namespace rts {

std::ostream& operator<<(std::ostream& stream, const Sample& sample);
std::ostream& operator<<(std::ostream& stream, const ScattererParams& params);

}  // namespace rts

#define TEST(name)                                                            \
    static void name();                                                       \
    static const harness::Registration name##_registration(#name, name);      \
    static void name()

#define EXPECT_EQ(actual, expected) harness::expect_equal((actual), (expected), #actual, __FILE__, __LINE__)
#define EXPECT_TRUE(condition) harness::expect_true((condition), #condition, __FILE__, __LINE__)
#define EXPECT_SAMPLES(actual, expected, what) \
    harness::expect_samples((actual), (expected), (what), __FILE__, __LINE__)
