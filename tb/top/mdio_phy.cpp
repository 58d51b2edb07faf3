#include "mdio_phy.h"

#include <cstdio>
#include <string>

#include "common.h"

static const char *SOURCE = "mdio_phy";

// MDC is idle between frames, so a pause of two bit times starts a new one
static const int64_t FRAME_GAP_PS = 2 * 64 * 8000;

MdioPhy::MdioPhy() {
    for (int phy = 0; phy < 32; phy++)
        for (int address = 0; address < 32; address++)
            registers[phy][address] = static_cast<uint16_t>(0x1000 * (phy & 7) + 0x41 * address + 0x5A00 * (address & 1));
}

bool MdioPhy::wire(bool master_enable, bool master_out) const {
    if (master_enable)
        return master_out;
    if (driving)
        return drive_level;
    return true;
}

void MdioPhy::step(bool mdc, bool master_enable, bool master_out, int64_t time_ps) {
    if (driving && master_enable)
        checker.fail(time_ps, SOURCE, "FPGA and PHY both drive MDIO in bit " + std::to_string(bit));
    bool rising = mdc && !last_mdc;
    last_mdc = mdc;
    if (!rising)
        return;

    if (last_rise_ps >= 0 && time_ps - last_rise_ps > FRAME_GAP_PS && bit != 0) {
        checker.fail(time_ps, SOURCE, "frame cut short after " + std::to_string(bit) + " bits");
        bit = 0;
        received = 0;
        driving = false;
    }
    last_rise_ps = time_ps;

    // The frame's own bits are sampled here, read data is driven after
    bool level = wire(master_enable, master_out);
    if (bit < 46 || !reading) {
        if (!master_enable)
            checker.fail(time_ps, SOURCE, "FPGA does not drive MDIO in bit " + std::to_string(bit));
        received = (received << 1) | (level ? 1 : 0);
    }
    if (bit == 35) {
        uint64_t header = received & 0xF;
        if ((received >> 4) != 0xFFFFFFFFull)
            checker.fail(time_ps, SOURCE, "preamble is not 32 ones");
        if ((header >> 2) != 1)
            checker.fail(time_ps, SOURCE, "start is not 01");
        if ((header & 3) != 1 && (header & 3) != 2)
            checker.fail(time_ps, SOURCE, "opcode is neither read nor write");
        reading = (header & 3) == 2;
    }
    if (bit == 45 && reading) {
        read_phy = static_cast<int>((received >> 5) & 31);
        read_address = static_cast<int>(received & 31);
    }
    if (reading) {
        if (bit == 46) {
            driving = true;
            drive_level = false;
        } else if (bit >= 47 && bit < 63) {
            drive_level = (registers[read_phy][read_address] >> (62 - bit)) & 1;
        } else if (bit == 63) {
            driving = false;
        }
    }
    bit++;
    if (bit == 64)
        end_frame(time_ps);
}

void MdioPhy::end_frame(int64_t time_ps) {
    Access access;
    access.read = reading;
    if (reading) {
        access.phy = read_phy;
        access.address = read_address;
        access.data = registers[read_phy][read_address];
    } else {
        // 32 ones, 01, 01, PHY, register, 10, data: the last 32 bits are kept
        uint32_t tail = static_cast<uint32_t>(received);
        access.phy = (tail >> 23) & 31;
        access.address = (tail >> 18) & 31;
        access.data = static_cast<uint16_t>(tail);
        if (((tail >> 16) & 3) != 2)
            checker.fail(time_ps, SOURCE, "write turnaround is not 10");
        registers[access.phy][access.address] = access.data;
    }
    char text[96];
    snprintf(text, sizeof text, "%s PHY %d register %d data 0x%04x", access.read ? "read" : "write", access.phy,
             access.address, access.data);
    checker.note(time_ps, SOURCE, text);
    accesses.push_back(access);
    bit = 0;
    received = 0;
    reading = false;
}
