#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

class MdioPhy;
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
        uint8_t status = 0;
    };

    explicit RegisterClient(const MdioPhy *mdio_phy) : phy_model(mdio_phy) {}

    void start(int64_t time_ps);
    bool busy() const { return state != IDLE && state != DONE && state != FAILED; }

    // A clause 22 frame through the MDIO register, checked against the PHY model
    void mdio(bool read, int phy, int address, uint16_t data);
    int mdio_done = 0;

    // One register command in a request of its own, checked for its status
    void access(bool read, uint16_t address, uint32_t data, int status);
    int accesses_done = 0;

    // Several commands in one request, each with status 0 and a read with
    // checked set returning the data given with it. A record taken by COMMAND bit 6 and read
    // in TRACE_HI and TRACE_LO joins the trace that the readout drains.
    void request(const std::vector<Command> &commands, const std::vector<bool> &checked);

    // After a power-on the kept number is unknown again
    void resync() { synced = false; }

    // A snapshot command now, its time and every statistic read at read_ps
    void snapshot(int64_t read_ps);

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

    // A register as read by the final readout, 0 if it was not read
    uint32_t read_value(uint16_t address) const { return static_cast<uint32_t>(value(address)); }

private:
    enum State { IDLE, PROBE, KEPT, SNAPSHOT, POLL, STATISTICS, TRACE_COUNT, TRACE, MDIO_START, MDIO_POLL,
                 SCRIPT_ACCESS, SCRIPT_REQUEST, SNAP_COMMAND, SNAP_POLL, SNAP_HOLD, SNAP_READ, DONE, FAILED };

    // Scripted accesses in stimulus order
    struct ScriptEntry {
        bool mdio;
        bool snapshot;
        bool read;
        int phy;
        uint16_t address;
        uint32_t data;
        int status;
        std::vector<Command> commands;  // a scripted request
        std::vector<bool> checked;
    };
    const MdioPhy *phy_model;
    void check_request(const ScriptEntry &entry, int64_t time_ps);
    std::vector<ScriptEntry> script;

    void send(int64_t time_ps, RgmiiDriver &phy);
    void next_batch();
    uint64_t value(uint16_t address) const;
    static uint64_t value_in(const std::map<uint16_t, uint32_t> &read, uint16_t address);

    State state = IDLE;
    State after_kept = SNAPSHOT;
    // The first request with a write waits for a read of the kept number,
    // because the device starts with a number that cannot be predicted
    bool synced = false;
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

    // The scripted snapshot, its latch time and its statistics
    std::vector<uint16_t> statistic_addresses() const;
    std::vector<std::string> statistic_lines(const std::map<uint16_t, uint32_t> &read, const std::string &prefix) const;
    int64_t snapshot_read_ps = 0;
    bool snapshot_done = false;
    uint32_t snapshot_time[2] = {0, 0};
    std::map<uint16_t, uint32_t> snapshot_values;
    std::vector<uint64_t> trace;
};
