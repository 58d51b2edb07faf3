#include "common.h"

#include <cinttypes>

Checker checker;

// Repeated failures would flood the log, so only the first fifty of each
// source are printed in full. All of them are counted.
void Checker::fail(int64_t time_ps, const std::string &source, const std::string &text) {
    failure_count++;
    printed++;
    if (printed_by_source[source]++ < 50)
        fprintf(log, "FAIL %" PRId64 " ps %s: %s\n", time_ps, source.c_str(), text.c_str());
    if (log != stderr && printed <= 10)
        fprintf(stderr, "FAIL %" PRId64 " ps %s: %s\n", time_ps, source.c_str(), text.c_str());
}

void Checker::note(int64_t time_ps, const std::string &source, const std::string &text) {
    fprintf(log, "note %" PRId64 " ps %s: %s\n", time_ps, source.c_str(), text.c_str());
}

uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; i++) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; bit++)
                value = (value >> 1) ^ ((value & 1) ? 0xEDB88320u : 0u);
            table[i] = value;
        }
        ready = true;
    }

    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; i++)
        crc = (crc >> 8) ^ table[(crc ^ data[i]) & 0xFF];
    return crc ^ 0xFFFFFFFFu;
}

std::string hex_string(const uint8_t *data, size_t length) {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    text.reserve(length * 2);
    for (size_t i = 0; i < length; i++) {
        text.push_back(digits[data[i] >> 4]);
        text.push_back(digits[data[i] & 15]);
    }
    return text;
}
