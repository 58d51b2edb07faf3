#pragma once

#include <cstdint>
#include <vector>

// MANAGEMENT PHY MDIO SLAVE
// Answers clause 22 frames on MDC and MDIO for every PHY address. It samples
// on the rising edge of MDC and drives read data after it, and fails any
// frame that breaks the format or any bit both ends drive.
class MdioPhy {
public:
    struct Access {
        bool read;
        int phy;
        int address;
        uint16_t data;
    };

    MdioPhy();

    // Called after every evaluation, with the FPGA's MDC and MDIO driver
    void step(bool mdc, bool master_enable, bool master_out, int64_t time_ps);

    // Level on the MDIO wire, pulled up when nobody drives it
    bool wire(bool master_enable, bool master_out) const;

    uint16_t value(int phy, int address) const { return registers[phy][address]; }

    // Every completed frame in order
    std::vector<Access> accesses;

private:
    void end_frame(int64_t time_ps);

    uint16_t registers[32][32];
    bool last_mdc = false;
    int64_t last_rise_ps = -1;
    int bit = 0;
    uint64_t received = 0;
    bool reading = false;
    bool driving = false;
    bool drive_level = true;
    int read_phy = 0;
    int read_address = 0;
};
