#include <chrono>
#include <cinttypes>
#include <climits>
#include <cmath>
#include <cstdio>
#include <cstring>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "Vrtt_top.h"
#include "Vrtt_top__Dpi.h"
#include "svdpi.h"
#include "verilated.h"
#include "verilated_vpi.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#ifdef TB_TRACE
#include "verilated_vcd_c.h"
#endif

#include "common.h"
#include "debug_signals.h"
#include "mdio_phy.h"
#include "mgmt_phy.h"
#include "monitor.h"
#include "register_client.h"
#include "rgmii_driver.h"
#include "sram_model.h"
#include "stimulus.h"

static const int64_t OSC_HALF_PS = 20000;    // 25 MHz
static const int64_t POR_RELEASE_PS = 2000000;   // reset_n low for the first 2 us
static const int64_t PHY_START_PS = 100000;      // PHY receive clocks run from 100 ns
static const int64_t LOCK_TIMEOUT_PS = 100000000;  // 100 us
static const int64_t READOUT_LIMIT_PS = 20000000000; // 20 ms

// PLL
// The model in sim_primitives.v reports its dividers once, and we drive its
// outputs phase-locked to the oscillator from the first rising edge after.
struct PllOutputs {
    bool attached = false;
    svScope scope = nullptr;
    int divide[4] = {0, 0, 0, 0};
    double vco_ps = 0.0;
    int lock_edges = 0;
    int64_t start_ps = -1;
    int64_t index[4] = {0, 0, 0, 0};
    bool level[4] = {false, false, false, false};

    double half_ps(int output) const { return vco_ps * divide[output] / 2.0; }

    int64_t edge_time(int output) const {
        return start_ps + std::llround(index[output] * half_ps(output));
    }

    int64_t next_time() const {
        if (start_ps < 0)
            return INT64_MAX;
        int64_t next = INT64_MAX;
        for (int output = 0; output < 4; output++)
            if (divide[output] > 0)
                next = std::min(next, edge_time(output));
        return next;
    }

    bool advance(int64_t time_ps) {
        bool moved = false;
        for (int output = 0; output < 4; output++) {
            if (divide[output] > 0 && start_ps >= 0 && edge_time(output) == time_ps) {
                level[output] = !level[output];
                index[output]++;
                moved = true;
            }
        }
        if (moved) {
            svSetScope(scope);
            tb_pll_drive(level[0], level[1], level[2], level[3]);
        }
        return moved;
    }
};

static PllOutputs pll;
static int64_t lock_time_ps = -1;
static int64_t current_time_ps = 0;
static std::vector<int64_t> relock_times;

extern "C" void tb_pll_lock(int locked) {
    if (locked && lock_time_ps < 0)
        lock_time_ps = current_time_ps;
    else if (locked)
        relock_times.push_back(current_time_ps);
}

extern "C" void tb_pll_attach(int vco_multiply, int vco_divide, int op_divide, int os_divide, int os2_divide,
                              int os3_divide, int lock_edges) {
    if (pll.attached)
        throw std::runtime_error("more than one EHXPLLL in the design");
    pll.attached = true;
    pll.scope = svGetScope();
    pll.vco_ps = 2.0 * OSC_HALF_PS * vco_divide / vco_multiply;
    pll.divide[0] = op_divide;
    pll.divide[1] = os_divide;
    pll.divide[2] = os2_divide;
    pll.divide[3] = os3_divide;
    pll.lock_edges = lock_edges;
}

// OPTIONS
struct Options {
    std::string stim;
    std::string out;
    std::string log;
    std::string sfd;
    std::string trace;
    int trace_depth = 1;
    std::string phase_signal[2];
    std::string counter_list;
    std::vector<std::string> watch;
    std::vector<std::string> changes;
    std::vector<StimFrame> mgmt_frames;
    std::string coverage;
    std::string sram_log;
    bool align_eng_reset = false;
    bool list_public = false;
    int rand_reset = 0;
    bool readout = true;
    double max_wall_seconds = 3600.0;
};

static Options parse_options(int argc, char **argv) {
    Options options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc)
                throw std::runtime_error("option " + arg + " needs a value");
            return argv[++i];
        };
        if (arg == "--stim")
            options.stim = value();
        else if (arg == "--out")
            options.out = value();
        else if (arg == "--log")
            options.log = value();
        else if (arg == "--sfd")
            options.sfd = value();
        else if (arg == "--trace")
            options.trace = value();
        else if (arg == "--trace-depth")
            options.trace_depth = std::stoi(value());
        else if (arg == "--phase-signal0")
            options.phase_signal[0] = value();
        else if (arg == "--phase-signal1")
            options.phase_signal[1] = value();
        else if (arg == "--coverage")
            options.coverage = value();
        else if (arg == "--sram-log")
            options.sram_log = value();
        else if (arg == "--counters")
            options.counter_list = value();
        else if (arg == "--watch")
            options.watch.push_back(value());
        else if (arg == "--changes")
            options.changes.push_back(value());
        else if (arg == "--mgmt-frame") {
            // NS:HEX, a frame sent to the management port at stimulus time NS
            std::string text = value();
            size_t colon = text.find(':');
            if (colon == std::string::npos)
                throw std::runtime_error("--mgmt-frame takes NS:HEX");
            StimFrame frame;
            frame.port = -1;
            frame.start_ps = ns_to_ps(std::stod(text.substr(0, colon)));
            for (size_t i = colon + 1; i + 1 < text.size(); i += 2)
                frame.bytes.push_back(static_cast<uint8_t>(std::stoul(text.substr(i, 2), nullptr, 16)));
            options.mgmt_frames.push_back(frame);
        }
        else if (arg == "--no-readout")
            options.readout = false;
        else if (arg == "--rand-reset")
            options.rand_reset = std::stoi(value());
        else if (arg == "--list-public")
            options.list_public = true;
        else if (arg == "--align-eng-reset")
            options.align_eng_reset = true;
        else if (arg == "--max-wall")
            options.max_wall_seconds = std::stod(value());
        else if (arg.rfind("+", 0) == 0)
            continue;
        else
            throw std::runtime_error("unknown option " + arg);
    }
    if (options.stim.empty() || options.out.empty())
        throw std::runtime_error("usage: rtt_tb --stim FILE --out FILE [--log FILE] [--sfd FILE]");
    return options;
}

// RESET HOOKS
// Each clock domain but the power-on one is reset through a public request
// signal of rtt_top, since the pins have only reset_n.
static std::string reset_signal(const std::string &domain) { return "TOP.rtt_top.sim_reset_" + domain; }

// A receive domain's request may also be bit k of one vector sim_reset_rx
static bool drive_reset(DebugSignals &debug, const std::string &domain, bool level) {
    if (debug.write(reset_signal(domain), level))
        return true;
    if (domain.size() != 3 || domain.compare(0, 2, "rx") != 0)
        return false;
    int port = domain[2] - '0';
    uint64_t vector = 0;
    if (!debug.read(reset_signal("rx"), vector))
        return false;
    vector = level ? (vector | (1ull << port)) : (vector & ~(1ull << port));
    return debug.write(reset_signal("rx"), vector);
}

struct ActiveReset {
    std::string domain;
    int64_t release_ps;
};

static SramPins sram_pins(const Vrtt_top *top, int engine) {
    SramPins pins;
    if (engine == 0) {
        pins = {top->sram0_cen_n, top->sram0_ce_n, top->sram0_we_n, top->sram0_adv, top->sram0_oe_n,
                top->sram0_bw_n,  top->sram0_a,    top->sram0_dq__out, top->sram0_dq__en};
    } else {
        pins = {top->sram1_cen_n, top->sram1_ce_n, top->sram1_we_n, top->sram1_adv, top->sram1_oe_n,
                top->sram1_bw_n,  top->sram1_a,    top->sram1_dq__out, top->sram1_dq__en};
    }
    return pins;
}

static void set_tap_pins(Vrtt_top *top, int port, const RgmiiDriver &driver) {
    uint8_t bit = static_cast<uint8_t>(1u << port);
    top->tap_rxc = static_cast<uint8_t>((top->tap_rxc & ~bit) | (driver.rxc() ? bit : 0));
    top->tap_rxctl = static_cast<uint8_t>((top->tap_rxctl & ~bit) | (driver.rxctl() ? bit : 0));
    uint32_t mask = 0xFu << (4 * port);
    top->tap_rxd = (top->tap_rxd & ~mask) | (static_cast<uint32_t>(driver.rxd()) << (4 * port));
}

// DESCRIPTOR TIMESTAMPS
// Every port unit's descriptor bus, when public, gives the SFD timestamp of
// each frame, which the offset check compares with the driver's SFD edge.
struct DescriptorTap {
    std::string valid;
    std::string data;
    uint64_t last = 0;
};

struct DescriptorTime {
    int port;
    int epoch;
    uint64_t ticks;
    int64_t time_ps;
};

static uint64_t bits(const std::vector<uint32_t> &words, int low, int width) {
    uint64_t value = 0;
    for (int i = 0; i < width; i++) {
        int bit = low + i;
        if (words[bit / 32] >> (bit % 32) & 1)
            value |= 1ull << i;
    }
    return value;
}

static std::vector<std::string> split_commas(const std::string &text) {
    std::vector<std::string> parts;
    size_t start = 0;
    while (start <= text.size() && !text.empty()) {
        size_t comma = text.find(',', start);
        if (comma == std::string::npos)
            comma = text.size();
        if (comma > start)
            parts.push_back(text.substr(start, comma - start));
        start = comma + 1;
    }
    return parts;
}

static int run(const Options &options) {
    Stimulus stim = read_stimulus(options.stim);
    bool align_eng_reset = options.align_eng_reset || stim.align_eng_reset;
    bool align_pll_unlock = stim.align_pll_unlock;

    FILE *log = stderr;
    if (!options.log.empty()) {
        log = fopen(options.log.c_str(), "w");
        if (!log)
            throw std::runtime_error("cannot write " + options.log);
        checker.set_log(log);
    }

    auto context = std::make_unique<VerilatedContext>();
    context->timeunit(-12);
    context->timeprecision(-12);
    uint64_t seed = stim.sram_seed.count(0) ? stim.sram_seed[0] : 1;
    // Registers without a reset or initial value start at zero, as the device's
    // flip-flops do after configuration. 2 starts them random instead.
    context->randReset(options.rand_reset);
    context->randSeed(static_cast<int>(seed & 0x7FFFFFFF));
    auto top = std::make_unique<Vrtt_top>(context.get(), "TOP");

#ifdef TB_TRACE
    std::unique_ptr<VerilatedVcdC> trace;
    if (!options.trace.empty()) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedVcdC>();
        top->trace(trace.get(), options.trace_depth);
        trace->open(options.trace.c_str());
    }
#endif

    // MODELS
    std::vector<std::unique_ptr<RgmiiDriver>> taps;
    for (int port = 0; port < 8; port++) {
        // Ports start at spread phases so that no two clocks stay in step
        int64_t first_rise = PHY_START_PS + 977 * port + 131 * port * port;
        taps.push_back(std::make_unique<RgmiiDriver>("tap" + std::to_string(port), stim.port_clock[port], first_rise));
    }
    RgmiiDriver mgmt_rx("mgmt_rx", stim.mgmt_clock, PHY_START_PS + 3571);

    SramModel sram0(0, stim.sram_seed.count(0) ? stim.sram_seed[0] : 1);
    SramModel sram1(1, stim.sram_seed.count(1) ? stim.sram_seed[1] : 2);
    SramModel *srams[2] = {&sram0, &sram1};
    FILE *sram_log = nullptr;
    if (!options.sram_log.empty()) {
        sram_log = fopen(options.sram_log.c_str(), "w");
        if (!sram_log)
            throw std::runtime_error("cannot write " + options.sram_log);
        for (SramModel *model : srams)
            model->set_log(sram_log);
    }
    if (!stim.sram_seed.count(0) || !stim.sram_seed.count(1))
        checker.note(0, "tb", "no sram seed for every engine in the stimulus, default seeds 1 and 2 used");
    MdioPhy mdio_phy;
    RegisterClient registers(&mdio_phy);
    MgmtCapture capture(&registers);
    std::vector<StimEvent> mdio_script;
    int register_script = 0;
    DebugSignals debug;
    EngineMonitor monitor;
    monitor.enabled = stim.monitor;
    monitor.account_frames = stim.account_frames;
    monitor.stall_limit_ns = stim.monitor_stall_ns;
    monitor.export_rate_min = stim.export_rate_min;
    for (const Stimulus::Arrival &arrival : stim.arrivals)
        monitor.arrivals.push_back({arrival.engine, arrival.port, arrival.after_ps});

    // INITIAL PINS
    top->clk_osc = 0;
    top->reset_n = 0;
    top->tap_rxc = 0;
    top->tap_rxctl = 0;
    top->tap_rxd = 0;
    for (int port = 0; port < 8; port++)
        set_tap_pins(top.get(), port, *taps[port]);
    top->mgmt_rxc = mgmt_rx.rxc();
    top->mgmt_rxctl = mgmt_rx.rxctl();
    top->mgmt_rxd = mgmt_rx.rxd();
    top->mgmt_mdio = 1;
    top->sram0_dq = 0;
    top->sram1_dq = 0;
    top->eval();
    if (!pll.attached)
        throw std::runtime_error("the design has no EHXPLLL, or its model did not attach");
    if (options.list_public) {
        for (const std::string &name : debug.list())
            printf("%s\n", name.c_str());
        return 0;
    }

    for (int engine = 0; engine < 2; engine++)
        if (!options.phase_signal[engine].empty() && !debug.exists(options.phase_signal[engine]))
            checker.fail(0, "tb", "phase signal " + options.phase_signal[engine] + " is not public");

    std::vector<DescriptorTap> descriptor_taps;
    std::vector<DescriptorTime> descriptor_times;
    if (!options.sfd.empty()) {
        const std::string suffix = ".desc_valid";
        for (const std::string &name : debug.list()) {
            if (name.size() > suffix.size() && name.compare(name.size() - suffix.size(), suffix.size(), suffix) == 0) {
                std::string data = name.substr(0, name.size() - suffix.size()) + ".desc_data";
                if (debug.exists(data))
                    descriptor_taps.push_back({name, data, 0});
            }
        }
        checker.note(0, "tb", std::to_string(descriptor_taps.size()) + " descriptor buses are public");
    }

    // Public signals whose rising edges are counted, a debugging aid
    std::vector<uint64_t> watch_level(options.watch.size(), 0);
    std::vector<uint64_t> watch_rises(options.watch.size(), 0);
    for (const std::string &name : options.watch)
        if (!debug.exists(name))
            checker.fail(0, "tb", "watched signal " + name + " is not public");

    // Public signals whose every change is logged with its time, a debugging aid
    std::vector<std::vector<uint32_t>> change_value(options.changes.size());
    for (const std::string &name : options.changes)
        if (!debug.exists(name))
            checker.fail(0, "tb", "logged signal " + name + " is not public");

    // MAIN LOOP
    int64_t now = 0;
    int64_t osc_next = OSC_HALF_PS;
    bool por_active = true;
    int64_t por_release = POR_RELEASE_PS;
    size_t next_event = 0;
    std::vector<ActiveReset> resets;
    bool eng_reset_waiting = false;
    StimEvent eng_reset_event;
    uint8_t last_sram_clock[2] = {top->sram0_clk, top->sram1_clk};
    uint8_t last_txc = top->mgmt_txc;
    auto wall_start = std::chrono::steady_clock::now();
    int64_t next_wall_check = 0;
    bool stimulus_started = false;
    bool readout_started = false;
    int64_t relock_release = INT64_MAX;
    std::vector<int64_t> relock_expected;
    int64_t end_ps = LOCK_TIMEOUT_PS;
    bool pll_unlock_waiting = false;
    bool pll_unlock_cut = false;
    StimEvent pll_unlock_event;

    // The PLL model locks a fixed number of reference edges after its hold
    // ends, so the hold ends that much early and lock returns at the end of
    // the stimulus interval. A cut drops LOCK at once, not at the next
    // reference edge, and so asserts the eng_clk reset within the cycle.
    auto pll_unlock = [&](const StimEvent &event, bool cut) {
        int64_t relock_ps = static_cast<int64_t>(pll.lock_edges) * 2 * OSC_HALF_PS;
        if (event.duration_ps <= relock_ps + 2 * OSC_HALF_PS) {
            checker.fail(now, "tb", "pll_unlock shorter than the PLL's relock time");
            return false;
        }
        if (relock_release != INT64_MAX) {
            checker.fail(now, "tb", "pll_unlock while the PLL is already held");
            return false;
        }
        svSetScope(pll.scope);
        if (cut)
            tb_pll_cut();
        else
            tb_pll_hold(1);
        capture.sys_reset(true);
        relock_release = now + event.duration_ps - relock_ps;
        relock_expected.push_back(now + event.duration_ps);
        checker.note(now, "tb", cut ? "PLL lock dropped right after a write address" : "PLL held out of lock");
        return true;
    };

    while (true) {
        // Stimulus time zero is the first PLL lock
        if (!stimulus_started && lock_time_ps >= 0) {
            stimulus_started = true;
            for (StimFrame &frame : stim.frames) {
                frame.start_ps += lock_time_ps;
                taps[frame.port]->queue_frame(frame);
            }
            for (StimEvent &event : stim.events)
                event.time_ps += lock_time_ps;
            for (StimFrame frame : options.mgmt_frames) {
                frame.start_ps += lock_time_ps;
                mgmt_rx.queue_frame(frame);
            }
            end_ps = stim.end_ps + lock_time_ps;
            checker.note(now, "tb", "PLL locked, stimulus time starts here");
            if (monitor.enabled)
                monitor.attach(debug, lock_time_ps);
            for (SramModel *model : srams)
                model->activate();
        }

        int64_t next = std::min(osc_next, pll.next_time());
        for (auto &tap : taps)
            next = std::min(next, tap->next_time());
        next = std::min(next, mgmt_rx.next_time());
        if (stimulus_started && next_event < stim.events.size())
            next = std::min(next, stim.events[next_event].time_ps);
        if (por_active)
            next = std::min(next, por_release);
        for (const ActiveReset &reset : resets)
            next = std::min(next, reset.release_ps);
        next = std::min(next, relock_release);
        // The statistics are read over the register port after the end
        if (readout_started && !registers.busy())
            break;
        if (next > end_ps) {
            if (!stimulus_started || !options.readout || readout_started)
                break;
            readout_started = true;
            registers.start(end_ps);
            end_ps += READOUT_LIMIT_PS;
            continue;
        }
        now = next;
        current_time_ps = now;
        context->time(static_cast<uint64_t>(now));
        bool changed = false;

        // STIMULUS EVENTS
        while (stimulus_started && next_event < stim.events.size() && stim.events[next_event].time_ps == now) {
            const StimEvent &event = stim.events[next_event++];
            switch (event.kind) {
            case StimEvent::LINK_UP:
            case StimEvent::LINK_DOWN:
                taps[event.port]->set_link(event.kind == StimEvent::LINK_UP);
                break;
            case StimEvent::CLOCK_STOP:
                taps[event.port]->stop_clock(now);
                break;
            case StimEvent::CLOCK_START:
                taps[event.port]->start_clock(now);
                break;
            case StimEvent::RESET:
                if (event.domain == "por" || (event.domain == "eng" && !align_eng_reset))
                    for (SramModel *model : srams)
                        model->set_reset(true);
                if (event.domain == "por" || event.domain == "sys")
                    capture.sys_reset(true);
                if (event.domain == "por") {
                    registers.resync();
                    top->reset_n = 0;
                    por_active = true;
                    por_release = now + event.duration_ps;
                    changed = true;
                } else if (event.domain == "eng" && align_eng_reset) {
                    eng_reset_waiting = true;
                    eng_reset_event = event;
                } else if (drive_reset(debug, event.domain, true)) {
                    resets.push_back({event.domain, now + event.duration_ps});
                    changed = true;
                } else {
                    checker.fail(now, "tb", "no public signal " + reset_signal(event.domain) +
                                                " to reset domain " + event.domain);
                }
                break;
            case StimEvent::MDIO:
                registers.mdio(event.mdio_read, event.mdio_phy, event.mdio_register, event.mdio_data);
                mdio_script.push_back(event);
                break;
            case StimEvent::REGISTER:
                registers.access(event.register_read, event.register_address, event.register_data,
                                 event.register_status);
                register_script++;
                break;
            case StimEvent::SNAPSHOT:
                registers.snapshot(now + event.duration_ps);
                register_script++;
                break;
            case StimEvent::REQUEST: {
                std::vector<RegisterClient::Command> commands;
                std::vector<bool> checked;
                for (const StimCommand &command : event.commands) {
                    commands.push_back({static_cast<uint8_t>(command.read ? 1 : 2), command.address, command.data});
                    checked.push_back(command.checked);
                }
                registers.request(commands, checked);
                register_script++;
                break;
            }
            case StimEvent::PLL_UNLOCK:
                if (!align_pll_unlock) {
                    changed |= pll_unlock(event, false);
                } else if (pll_unlock_waiting) {
                    checker.fail(now, "tb", "aligned pll_unlock while another one waits for a write");
                } else {
                    pll_unlock_waiting = true;
                    pll_unlock_event = event;
                }
                break;
            case StimEvent::EXPORT_STALL:
                if (debug.write("TOP.rtt_top.sim_export_stall", 1))
                    resets.push_back({"export_stall", now + event.duration_ps});
                else
                    checker.fail(now, "tb", "no public signal TOP.rtt_top.sim_export_stall for export_stall");
                changed = true;
                break;
            }
        }
        if (relock_release == now) {
            svSetScope(pll.scope);
            tb_pll_hold(0);
            capture.sys_reset(false);
            for (SramModel *model : srams) {
                if (pll_unlock_cut)
                    model->set_reset(false);
                model->forget_phase(now);
            }
            pll_unlock_cut = false;
            checker.note(now, "tb", "PLL released, lock returns after its relock time");
            relock_release = INT64_MAX;
            changed = true;
        }
        if (por_active && por_release == now) {
            top->reset_n = 1;
            por_active = false;
            changed = true;
            capture.sys_reset(false);
            for (SramModel *model : srams) {
                model->set_reset(false);
                model->forget_phase(now);
            }
        }
        for (size_t i = 0; i < resets.size();) {
            if (resets[i].release_ps == now) {
                if (resets[i].domain == "export_stall")
                    debug.write("TOP.rtt_top.sim_export_stall", 0);
                else
                    drive_reset(debug, resets[i].domain, false);
                // The frame phase may restart with the engines
                if (resets[i].domain == "eng")
                    for (SramModel *model : srams) {
                        model->set_reset(false);
                        model->forget_phase(now);
                    }
                if (resets[i].domain == "sys")
                    capture.sys_reset(false);
                if (options.readout && (resets[i].domain == "sys" || resets[i].domain == "mgmt_rx"))
                    registers.probe(now, mgmt_rx);
                resets.erase(resets.begin() + i);
                changed = true;
            } else {
                i++;
            }
        }

        // CLOCKS
        if (osc_next == now) {
            top->clk_osc ^= 1;
            osc_next += OSC_HALF_PS;
            changed = true;
            if (top->clk_osc && pll.attached && pll.start_ps < 0)
                pll.start_ps = now + 2 * OSC_HALF_PS;
        }
        changed |= pll.advance(now);
        for (int port = 0; port < 8; port++) {
            if (taps[port]->next_time() == now) {
                changed |= taps[port]->advance(now);
                set_tap_pins(top.get(), port, *taps[port]);
            }
        }
        registers.step(now, mgmt_rx);
        if (mgmt_rx.next_time() == now) {
            changed |= mgmt_rx.advance(now);
            top->mgmt_rxc = mgmt_rx.rxc();
            top->mgmt_rxctl = mgmt_rx.rxctl();
            top->mgmt_rxd = mgmt_rx.rxd();
        }
        if (!changed)
            continue;

        // EVALUATE
        SramPins before[2] = {sram_pins(top.get(), 0), sram_pins(top.get(), 1)};
        top->eval();
#ifdef TB_TRACE
        if (trace)
            trace->dump(static_cast<uint64_t>(now));
#endif

        for (DescriptorTap &tap : descriptor_taps) {
            uint64_t level = 0;
            debug.read(tap.valid, level);
            if (level && !tap.last) {
                std::vector<uint32_t> words;
                if (debug.read_words(tap.data, words) && words.size() * 32 >= 360) {
                    descriptor_times.push_back({static_cast<int>(bits(words, 32, 3)), static_cast<int>(bits(words, 68, 2)),
                                                bits(words, 216, 36), now});
                    monitor.descriptor(static_cast<int>(bits(words, 32, 3)));
                }
            }
            tap.last = level;
        }

        for (size_t i = 0; i < options.watch.size(); i++) {
            uint64_t level = 0;
            if (debug.read(options.watch[i], level)) {
                watch_rises[i] += level && !watch_level[i];
                watch_level[i] = level;
            }
        }

        for (size_t i = 0; i < options.changes.size(); i++) {
            std::vector<uint32_t> words;
            if (debug.read_words(options.changes[i], words) && words != change_value[i]) {
                change_value[i] = words;
                fprintf(log, "change %" PRId64 " %s ", now, options.changes[i].c_str());
                for (size_t word = words.size(); word-- > 0;)
                    fprintf(log, "%08x", words[word]);
                fprintf(log, "\n");
            }
        }

        uint8_t sram_clock[2] = {top->sram0_clk, top->sram1_clk};
        for (int engine = 0; engine < 2; engine++) {
            if (sram_clock[engine] && !last_sram_clock[engine]) {
                if (!options.phase_signal[engine].empty()) {
                    uint64_t slot = 0;
                    if (debug.read(options.phase_signal[engine], slot))
                        srams[engine]->set_public_phase(static_cast<int>(slot));
                }
                if (monitor.enabled && stimulus_started)
                    monitor.engine_cycle(engine, debug, now);
                uint64_t writes_before = srams[engine]->writes;
                srams[engine]->rising_edge(before[engine], now);

                // An aligned engine reset lands between a write's address and data phases
                if (eng_reset_waiting && srams[engine]->writes != writes_before) {
                    if (drive_reset(debug, "eng", true)) {
                        resets.push_back({"eng", now + eng_reset_event.duration_ps});
                        for (SramModel *model : srams)
                            model->set_reset(true);
                        checker.note(now, "tb", "engine reset asserted right after a write address");
                    } else {
                        checker.fail(now, "tb", "no public signal " + reset_signal("eng") + " to reset domain eng");
                    }
                    eng_reset_waiting = false;
                    for (SramModel *model : srams)
                        model->forget_phase(now);
                }

                // An aligned lock loss lands between a write's address and data
                // phases. The data phase is still checked, the frame phase is not.
                if (pll_unlock_waiting && srams[engine]->writes != writes_before) {
                    pll_unlock_waiting = false;
                    if (pll_unlock(pll_unlock_event, true)) {
                        pll_unlock_cut = true;
                        for (SramModel *model : srams) {
                            model->set_reset(true);
                            model->forget_phase(now);
                        }
                    }
                }
            }
            last_sram_clock[engine] = sram_clock[engine];
        }
        top->sram0_dq = sram0.bus_value();
        top->sram1_dq = sram1.bus_value();

        mdio_phy.step(top->mgmt_mdc, top->mgmt_mdio__en, top->mgmt_mdio__out, now);
        top->mgmt_mdio = mdio_phy.wire(top->mgmt_mdio__en, top->mgmt_mdio__out);

        if (top->mgmt_txc != last_txc) {
            capture.txc_edge(top->mgmt_txc, top->mgmt_txctl, top->mgmt_txd, now);
            last_txc = top->mgmt_txc;
        }

        if (now >= next_wall_check) {
            next_wall_check = now + 10000000;
            double elapsed =
                std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
            if (elapsed > options.max_wall_seconds) {
                checker.fail(now, "tb", "run stopped after the wall-clock limit");
                break;
            }
        }
    }

    if (!stimulus_started)
        checker.fail(now, "tb", "the PLL never locked");
    if (options.readout && stimulus_started && !registers.finished())
        checker.fail(now, "tb", "statistics readout did not finish");
    if (eng_reset_waiting)
        checker.fail(now, "tb", "aligned engine reset never found a write to land on");
    if (pll_unlock_waiting)
        checker.fail(now, "tb", "aligned PLL lock loss never found a write to land on");
    if (registers.accesses_done != register_script)
        checker.fail(now, "tb", std::to_string(registers.accesses_done) + " of " + std::to_string(register_script) +
                                    " register accesses finished");
    if (registers.mdio_done != static_cast<int>(mdio_script.size()))
        checker.fail(now, "tb", std::to_string(registers.mdio_done) + " of " + std::to_string(mdio_script.size()) +
                                    " MDIO accesses finished");
    if (mdio_phy.accesses.size() != mdio_script.size())
        checker.fail(now, "tb", "the PHY saw " + std::to_string(mdio_phy.accesses.size()) + " MDIO frames, " +
                                    std::to_string(mdio_script.size()) + " were sent");
    for (size_t i = 0; i < mdio_phy.accesses.size() && i < mdio_script.size(); i++) {
        const MdioPhy::Access &seen = mdio_phy.accesses[i];
        const StimEvent &sent = mdio_script[i];
        if (seen.read != sent.mdio_read || seen.phy != sent.mdio_phy || seen.address != sent.mdio_register ||
            (!seen.read && seen.data != sent.mdio_data))
            checker.fail(now, "tb", "MDIO frame " + std::to_string(i) + " does not carry the access sent");
    }
    if (relock_times.size() != relock_expected.size())
        checker.fail(now, "tb", "PLL locked again " + std::to_string(relock_times.size()) + " times, " +
                                    std::to_string(relock_expected.size()) + " expected");
    for (size_t i = 0; i < relock_times.size() && i < relock_expected.size(); i++)
        if (std::llabs(relock_times[i] - relock_expected[i]) > 2 * OSC_HALF_PS)
            checker.fail(relock_times[i], "tb", "PLL locked again " +
                                                    std::to_string((relock_times[i] - relock_expected[i]) / 1000) +
                                                    " ns away from the end of pll_unlock");

    // END OF RUN
    if (monitor.enabled)
        monitor.finish(log, registers, capture, now);
    for (SramModel *model : srams) {
        model->finish(now);
        fprintf(log, "%s\n", model->summary().c_str());
    }
    for (auto &tap : taps) {
        fprintf(log, "%s frames sent %d late %d not sent %d\n", tap->name().c_str(), tap->frames_sent(),
                tap->frames_late(), tap->frames_dropped());
    }
    for (size_t i = 0; i < options.watch.size(); i++)
        fprintf(log, "watch %s rose %" PRIu64 " times, ends at %" PRIu64 "\n", options.watch[i].c_str(),
                watch_rises[i], watch_level[i]);
    fprintf(log, "mgmt_phy frames %d export frames %d records %d other frames %d\n", capture.frames,
            capture.export_frames, capture.records, capture.other_frames);

    FILE *out = fopen(options.out.c_str(), "w");
    if (!out)
        throw std::runtime_error("cannot write " + options.out);
    for (const std::string &line : capture.lines)
        fprintf(out, "%s\n", line.c_str());
    if (registers.finished())
        for (const std::string &line : registers.result_lines())
            fprintf(out, "%s\n", line.c_str());

    // Counters listed as name:port:signal
    for (const std::string &entry : split_commas(options.counter_list)) {
        size_t first = entry.find(':');
        size_t second = entry.find(':', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            checker.fail(now, "tb", "bad counter entry " + entry);
            continue;
        }
        uint64_t value = 0;
        std::string signal = entry.substr(second + 1);
        if (!debug.read(signal, value)) {
            checker.fail(now, "tb", "counter signal " + signal + " is not public");
            continue;
        }
        fprintf(out, "counter %s %s %" PRIu64 "\n", entry.substr(0, first).c_str(),
                entry.substr(first + 1, second - first - 1).c_str(), value);
    }
    fclose(out);

    if (!options.sfd.empty()) {
        FILE *sfd = fopen(options.sfd.c_str(), "w");
        if (!sfd)
            throw std::runtime_error("cannot write " + options.sfd);
        for (int port = 0; port < 8; port++)
            for (int64_t time : taps[port]->sfd_times)
                fprintf(sfd, "sfd %d %" PRId64 "\n", port, time - lock_time_ps);
        for (const DescriptorTime &entry : descriptor_times)
            fprintf(sfd, "desc %d %d %" PRIu64 " %" PRId64 "\n", entry.port, entry.epoch, entry.ticks,
                    entry.time_ps - lock_time_ps);
        fclose(sfd);
    }

    if (sram_log)
        fclose(sram_log);
    top->final();
#ifdef TB_TRACE
    if (trace)
        trace->close();
#endif
#if VM_COVERAGE
    if (!options.coverage.empty())
        context->coveragep()->write(options.coverage.c_str());
#endif
    fprintf(log, "end at %" PRId64 " ps, %d failures\n", now, checker.failures());
    if (log != stderr)
        fclose(log);
    fprintf(stderr, "%s: %d failures\n", options.stim.c_str(), checker.failures());
    return checker.failures() ? 1 : 0;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    try {
        return run(parse_options(argc, argv));
    } catch (const std::exception &error) {
        fprintf(stderr, "rtt_tb: %s\n", error.what());
        return 2;
    }
}
