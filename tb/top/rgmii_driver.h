#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

#include "stimulus.h"

// RGMII RECEIVE DRIVER
// One PHY's receive side in RGMII-ID timing. The clock runs at a nominal
// 8 ns with a ppm offset that drifts linearly in time. Data changes a
// quarter period after each clock edge, so it sits centred on the next edge.
class RgmiiDriver {
public:
    RgmiiDriver(const std::string &name, const ClockSetting &clock, int64_t first_rise_ps);

    void queue_frame(const StimFrame &frame) { pending.push_back(frame); }
    void set_link(bool up) { link_up = up; }
    void stop_clock(int64_t time_ps);
    void start_clock(int64_t time_ps);

    // Next time at which this driver changes a pin, or INT64_MAX when stopped
    int64_t next_time() const;

    // Applies every change due at time_ps. Returns true if the clock pin moved.
    bool advance(int64_t time_ps);

    uint8_t rxc() const { return clock_level; }
    uint8_t rxctl() const { return ctl_level; }
    uint8_t rxd() const { return data_level; }

    int frames_sent() const { return sent; }
    int frames_dropped() const { return dropped; }
    int frames_late() const { return late; }
    const std::string &name() const { return label; }

    // SFD rising edge times of frames sent, in order, for the offset check
    std::vector<int64_t> sfd_times;

private:
    double half_period_ps(double time_ps) const;
    void prepare_rising(double edge_ps);
    void prepare_falling();

    std::string label;
    ClockSetting setting;
    std::deque<StimFrame> pending;

    bool running = true;
    bool stop_requested = false;
    int64_t stop_at_ps = 0;
    bool link_up = true;

    double edge_ps;  // next clock edge
    double data_ps;  // next data change
    bool data_first; // data change comes before the next edge

    uint8_t clock_level = 0;
    uint8_t ctl_level = 0;
    uint8_t data_level = 0;

    // Frame in progress, preamble and SFD included
    std::vector<uint8_t> wire;
    int err_at = -1;
    size_t position = 0;
    bool in_frame = false;
    int idle_edges = 0;

    int sent = 0;
    int dropped = 0;
    int late = 0;
};
