#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

struct StimFrame {
    int port = 0;
    int64_t start_ps = 0;
    std::vector<uint8_t> bytes;
    int err_at = -1;
    bool fix_fcs = true;
    int line = 0;
};

// One command of a scripted request, with the value a read must return
struct StimCommand {
    bool read = true;
    uint16_t address = 0;
    uint32_t data = 0;
    bool checked = false;
};

struct StimEvent {
    enum Kind { LINK_UP, LINK_DOWN, CLOCK_STOP, CLOCK_START, RESET, EXPORT_STALL, PLL_UNLOCK, MDIO, REGISTER,
                SNAPSHOT, REQUEST };
    Kind kind;
    int64_t time_ps = 0;
    int port = 0;
    std::string domain;
    int64_t duration_ps = 0;
    bool mdio_read = false;
    int mdio_phy = 0;
    int mdio_register = 0;
    uint16_t mdio_data = 0;
    bool register_read = false;
    uint16_t register_address = 0;
    uint32_t register_data = 0;
    int register_status = 0;
    std::vector<StimCommand> commands;
    int line = 0;
};

struct ClockSetting {
    double ppm = 0.0;
    double drift_ppm_per_ms = 0.0;
};

struct Stimulus {
    std::vector<StimFrame> frames;
    std::vector<StimEvent> events;
    ClockSetting port_clock[8];
    ClockSetting mgmt_clock;
    std::map<int, uint64_t> sram_seed;
    std::map<std::string, int64_t> params;
    int64_t end_ps = -1;

    // Testbench directives carried in comments
    bool align_eng_reset = false;
    bool align_pll_unlock = false;
    bool monitor = false;
    bool account_frames = false;        // every good TCP frame offers a descriptor
    double monitor_stall_ns = 2000.0;
    double export_rate_min = 0.0;
    struct Arrival {
        int engine;
        int port;
        int64_t after_ps;
    };
    std::vector<Arrival> arrivals;      // a head that must appear during an export
};

// Throws std::runtime_error naming the line on any malformed item
Stimulus read_stimulus(const std::string &path);

int64_t ns_to_ps(double ns);
