#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

// PUBLIC SIGNALS
// Signals made public by tb/top/public.vlt, found by hierarchical name at run
// time so that a missing one fails the check that needs it and nothing else.
class DebugSignals {
public:
    bool exists(const std::string &name);
    bool read(const std::string &name, uint64_t &value);
    bool write(const std::string &name, uint64_t value);

    // Reads a vector of any width as 32-bit words, least significant first
    bool read_words(const std::string &name, std::vector<uint32_t> &words);

    // Every public signal under the top, one full name per entry
    std::vector<std::string> list();

private:
    void *handle(const std::string &name);
    std::map<std::string, void *> handles;
};
