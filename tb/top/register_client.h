#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

class RgmiiDriver;

// REGISTER CLIENT
// The host side of the register protocol. At the end of a run it takes a
// snapshot, reads every statistic and drains the trace ring, sending its
// requests through the management PHY's receive side.
class RegisterClient {
public:
    struct Command {
        uint8_t operation; // 1 read, 2 write
        uint16_t address;
        uint32_t data;
    };

    void start(int64_t time_ps);
    bool busy() const { return state != IDLE && state != DONE && state != FAILED; }

    // A single read of the ID register, used as the first access after a reset
    void probe(int64_t time_ps, RgmiiDriver &phy);
    bool finished() const { return state == DONE; }

    // Sends the next request when the previous one is answered
    void step(int64_t time_ps, RgmiiDriver &phy);

    // Takes a UDP frame from the register port (destination MAC through FCS)
    void response(const std::vector<uint8_t> &frame, int64_t time_ps);

    // Statistics as result lines, valid once finished
    std::vector<std::string> result_lines() const;

    int requests = 0;
    int resends = 0;

private:
    enum State { IDLE, PROBE, KEPT, SNAPSHOT, POLL, STATISTICS, TRACE_COUNT, TRACE, DONE, FAILED };

    void send(int64_t time_ps, RgmiiDriver &phy);
    void next_batch();
    uint64_t value(uint16_t address) const;

    State state = IDLE;
    std::vector<Command> batch;
    std::vector<uint16_t> pending_reads;
    bool waiting = false;
    bool answered = false;
    std::vector<Command> answer;
    // Requests with a write are numbered on from the kept number, read-only ones freely
    uint32_t sequence = 0;
    uint32_t next_write = 0x5A000000;
    uint32_t next_read = 0x7E000000;
    int64_t sent_ps = 0;
    int tries = 0;
    int polls = 0;
    uint32_t trace_left = 0;

    std::map<uint16_t, uint32_t> values;
    std::vector<uint64_t> trace;
};
