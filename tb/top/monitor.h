#pragma once

#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

class DebugSignals;
class MgmtCapture;
class RegisterClient;

// ENGINE MONITOR
// Watches the engines' FIFO heads and pops once per engine clock, for the
// full-length runs and for cases that must meet a timing condition.
class EngineMonitor {
public:
    struct Arrival {
        int engine;
        int port;
        int64_t after_ps;               // stimulus time until the lock is known
        bool seen = false;
        bool during_export = false;
        int64_t at_ps = 0;
    };

    bool enabled = false;
    bool account_frames = false;        // each good TCP frame counted must have offered a descriptor
    double stall_limit_ns = 2000.0;
    double export_rate_min = 0.0;       // records per second, 0 for none
    std::vector<Arrival> arrivals;

    // Looks up the engine signals once, and fails the run on a missing one
    void attach(DebugSignals &debug, int64_t lock_ps);

    // Called at each rising edge of an engine's forwarded SRAM clock
    void engine_cycle(int engine, DebugSignals &debug, int64_t time_ps);

    // Descriptors seen on each port unit's bus
    void descriptor(int port) { offered[port]++; }

    // Prints the figures and applies the checks of the run
    void finish(FILE *log, const RegisterClient &registers, const MgmtCapture &capture, int64_t time_ps);

private:
    bool attached = false;
    std::string prefix[2];
    uint64_t offered[8] = {};
    uint64_t pops[2][8] = {};
    uint64_t last_heads[2] = {};
    uint64_t cycles[2] = {};
    uint64_t waiting_cycles[2] = {};
    uint64_t waiting_pops[2] = {};
    int64_t gap_start_ps[2] = {-1, -1};
    int64_t worst_gap_ps[2] = {};
    int64_t worst_gap_at_ps[2] = {};
    int64_t first_pop_ps[2] = {-1, -1};
    int64_t last_pop_ps[2] = {-1, -1};
    uint64_t frames[2] = {};
    uint64_t issued[2][4] = {};         // packet, visit, export, checkpoint
    uint64_t empty_waiting[2] = {};     // frames with a head waiting and nothing issued

    // Export frames issued with a head waiting, and the counts at each
    struct LoadedExport {
        int64_t time_ps;
        uint64_t frames;
        uint64_t issued[4];
        uint64_t pops;
    };
    std::vector<LoadedExport> loaded_exports[2];

    // Every wait over the limit, with what the engine issued during it
    struct LongWait {
        int64_t start_ps;
        int64_t length_ps;
        uint64_t heads;
        uint64_t frames;
        uint64_t issued[4];
        uint64_t empty;
    };
    LongWait gap_counts[2] = {};
    std::vector<LongWait> long_waits[2];
    void note_wait(int engine, int64_t gap_ps);
};
