#include "rgmii_driver.h"

#include <climits>
#include <cmath>

#include "common.h"

static const double NOMINAL_HALF_PS = 4000.0;

// In-band status nibble {duplex, speed[1:0], link}
static const uint8_t STATUS_UP = 0xD;
static const uint8_t STATUS_DOWN = 0x0;

RgmiiDriver::RgmiiDriver(const std::string &name, const ClockSetting &clock, int64_t first_rise_ps)
    : label(name), setting(clock) {
    edge_ps = static_cast<double>(first_rise_ps);
    data_ps = edge_ps - half_period_ps(edge_ps) / 2.0;
    data_first = true;
    data_level = STATUS_UP;
}

double RgmiiDriver::half_period_ps(double time_ps) const {
    double ppm = setting.ppm + setting.drift_ppm_per_ms * (time_ps / 1e9);
    return NOMINAL_HALF_PS / (1.0 + ppm * 1e-6);
}

int64_t RgmiiDriver::next_time() const {
    if (!running)
        return INT64_MAX;
    return std::llround(data_first ? data_ps : edge_ps);
}

void RgmiiDriver::stop_clock(int64_t time_ps) {
    stop_requested = true;
    stop_at_ps = time_ps;
}

void RgmiiDriver::start_clock(int64_t time_ps) {
    stop_requested = false;
    if (running)
        return;
    running = true;
    clock_level = 0;
    edge_ps = static_cast<double>(time_ps) + half_period_ps(time_ps);
    data_ps = edge_ps - half_period_ps(edge_ps) / 2.0;
    data_first = true;

    // A PHY without a clock sends nothing, so frames due meanwhile are lost
    while (!pending.empty() && pending.front().start_ps < time_ps) {
        dropped++;
        checker.note(time_ps, label, "frame of stimulus line " + std::to_string(pending.front().line) +
                                         " fell in a clock stop and was not sent");
        pending.pop_front();
    }
}

void RgmiiDriver::prepare_rising(double edge_time) {
    if (in_frame && position == wire.size()) {
        in_frame = false;
        idle_edges = 0;
    }

    // At least one idle byte separates frames, so a slow clock may start a frame late
    if (!in_frame && !pending.empty() && pending.front().start_ps <= std::llround(edge_time) &&
        (idle_edges > 0 || sent == 0)) {
        const StimFrame &frame = pending.front();
        wire.assign(7, 0x55);
        wire.push_back(0xD5);
        wire.insert(wire.end(), frame.bytes.begin(), frame.bytes.end());
        err_at = frame.err_at;
        position = 0;
        in_frame = true;
        if (std::llround(edge_time) - frame.start_ps > 8000)
            late++;
        if (frame.fix_fcs && !fcs_good(frame.bytes))
            checker.note(frame.start_ps, label,
                         "stimulus line " + std::to_string(frame.line) + " has a bad FCS without no_fcs_fix");
        pending.pop_front();
        sent++;
    }

    if (in_frame) {
        if (position == 7)
            sfd_times.push_back(std::llround(edge_time));
        data_level = wire[position] & 0xF;
        ctl_level = 1;
    } else {
        data_level = link_up ? STATUS_UP : STATUS_DOWN;
        ctl_level = 0;
        idle_edges++;
    }
}

void RgmiiDriver::prepare_falling() {
    if (in_frame) {
        bool error = err_at >= 0 && position >= 8 && static_cast<int>(position - 8) == err_at;
        data_level = wire[position] >> 4;
        ctl_level = error ? 0 : 1;
        position++;
    } else {
        data_level = link_up ? STATUS_UP : STATUS_DOWN;
        ctl_level = 0;
    }
}

bool RgmiiDriver::advance(int64_t time_ps) {
    if (!running)
        return false;

    if (data_first) {
        if (std::llround(data_ps) != time_ps)
            return false;
        if (clock_level == 0)
            prepare_rising(edge_ps);
        else
            prepare_falling();
        data_first = false;
        return false;
    }

    if (std::llround(edge_ps) != time_ps)
        return false;

    clock_level ^= 1;
    double half = half_period_ps(edge_ps);
    data_ps = edge_ps + half / 2.0;
    edge_ps += half;
    data_first = true;

    if (stop_requested && clock_level == 0 && time_ps >= stop_at_ps) {
        running = false;
        stop_requested = false;
        if (in_frame) {
            checker.note(time_ps, label, "clock stopped inside a frame, the rest is not sent");
            in_frame = false;
        }
        ctl_level = 0;
        data_level = link_up ? STATUS_UP : STATUS_DOWN;
    }
    return true;
}
