#pragma once

#include <cstdint>
#include <cstdio>
#include <map>
#include <string>
#include <vector>

// FAILURE LOG
// Every model reports into one log. Any failure makes the run exit non-zero.
class Checker {
public:
    void fail(int64_t time_ps, const std::string &source, const std::string &text);
    void note(int64_t time_ps, const std::string &source, const std::string &text);
    int failures() const { return failure_count; }
    void set_log(FILE *file) { log = file; }

private:
    FILE *log = stderr;
    int failure_count = 0;
    int printed = 0;
    std::map<std::string, int> printed_by_source;
};

extern Checker checker;

// ETHERNET FCS
uint32_t crc32_ethernet(const uint8_t *data, size_t length);

inline bool fcs_good(const std::vector<uint8_t> &frame) {
    if (frame.size() < 4)
        return false;
    uint32_t crc = crc32_ethernet(frame.data(), frame.size() - 4);
    size_t n = frame.size();
    uint32_t carried = frame[n - 4] | (frame[n - 3] << 8) | (frame[n - 2] << 16) |
                       (static_cast<uint32_t>(frame[n - 1]) << 24);
    return crc == carried;
}

std::string hex_string(const uint8_t *data, size_t length);
