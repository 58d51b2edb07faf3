#include "monitor.h"

#include <cinttypes>

#include "common.h"
#include "debug_signals.h"
#include "mgmt_phy.h"
#include "register_client.h"

static const char *SOURCE = "monitor";
static const uint16_t PORT_COUNTERS = 0x0040;
static const int FRAMES = 0;
static const int NONTCP = 7;
static const int DROP = 8;
static const int FLUSHED = 9;

void EngineMonitor::attach(DebugSignals &debug, int64_t lock_ps) {
    if (attached)
        return;
    attached = true;
    for (Arrival &arrival : arrivals)
        arrival.after_ps += lock_ps;
    for (int engine = 0; engine < 2; engine++) {
        prefix[engine] = "TOP.rtt_top.engine" + std::to_string(engine) + ".";
        for (const char *name : {"fifo_pop", "fifo_head_valid", "port_enabled", "export_running", "issue_go_held",
                                 "issue_kind", "phase"})
            if (!debug.exists(prefix[engine] + name))
                checker.fail(0, SOURCE, prefix[engine] + name + " is not public");
    }
}

void EngineMonitor::engine_cycle(int engine, DebugSignals &debug, int64_t time_ps) {
    uint64_t pop = 0, heads = 0, enabled_ports = 0, exporting = 0;
    if (!debug.read(prefix[engine] + "fifo_pop", pop) || !debug.read(prefix[engine] + "fifo_head_valid", heads) ||
        !debug.read(prefix[engine] + "port_enabled", enabled_ports) ||
        !debug.read(prefix[engine] + "export_running", exporting))
        return;
    cycles[engine]++;

    // FRAMES
    // The stages move at the end of cycle 9, and an operation issues there
    uint64_t phase = 0, go = 0, kind = 0;
    if (debug.read(prefix[engine] + "phase", phase) && phase == 9 && debug.read(prefix[engine] + "issue_go_held", go) &&
        debug.read(prefix[engine] + "issue_kind", kind)) {
        frames[engine]++;
        if (go)
            issued[engine][kind & 3]++;
        else if (heads & enabled_ports)
            empty_waiting[engine]++;
        if (go && (kind & 3) == 2 && (heads & enabled_ports)) {
            LoadedExport loaded{time_ps, frames[engine], {}, 0};
            for (int index = 0; index < 4; index++)
                loaded.issued[index] = issued[engine][index];
            for (int port = 0; port < 8; port++)
                loaded.pops += pops[engine][port];
            loaded_exports[engine].push_back(loaded);
        }
    }

    // ARRIVALS
    // A head that appears while an export runs arrived during that export
    uint64_t rising = heads & ~last_heads[engine];
    for (Arrival &arrival : arrivals) {
        if (arrival.engine != engine || arrival.seen || time_ps < arrival.after_ps)
            continue;
        if (rising >> arrival.port & 1) {
            arrival.seen = true;
            arrival.during_export = exporting != 0;
            arrival.at_ps = time_ps;
        }
    }
    last_heads[engine] = heads;

    // POPS AND GAPS
    // A gap is a run of cycles with a head waiting on an enabled port and no
    // pop. Internal operations make short ones, a stalled engine a long one.
    for (int port = 0; port < 8; port++)
        pops[engine][port] += pop >> port & 1;
    bool waiting = (heads & enabled_ports) != 0;
    if (pop) {
        if (first_pop_ps[engine] < 0)
            first_pop_ps[engine] = time_ps;
        last_pop_ps[engine] = time_ps;
    }
    if (waiting) {
        waiting_cycles[engine]++;
        waiting_pops[engine] += pop != 0;
    }
    if (waiting && !pop) {
        if (gap_start_ps[engine] < 0) {
            gap_start_ps[engine] = time_ps;
            gap_counts[engine] = {time_ps, 0, heads & enabled_ports, frames[engine], {}, empty_waiting[engine]};
            for (int index = 0; index < 4; index++)
                gap_counts[engine].issued[index] = issued[engine][index];
        }
    } else if (gap_start_ps[engine] >= 0) {
        int64_t gap = time_ps - gap_start_ps[engine];
        note_wait(engine, gap);
        if (gap > worst_gap_ps[engine]) {
            worst_gap_ps[engine] = gap;
            worst_gap_at_ps[engine] = gap_start_ps[engine];
        }
        gap_start_ps[engine] = -1;
    }
}

void EngineMonitor::note_wait(int engine, int64_t gap_ps) {
    if (gap_ps / 1000.0 <= stall_limit_ns)
        return;
    LongWait wait = gap_counts[engine];
    wait.length_ps = gap_ps;
    wait.frames = frames[engine] - wait.frames;
    for (int index = 0; index < 4; index++)
        wait.issued[index] = issued[engine][index] - wait.issued[index];
    wait.empty = empty_waiting[engine] - wait.empty;
    long_waits[engine].push_back(wait);
}

void EngineMonitor::finish(FILE *log, const RegisterClient &registers, const MgmtCapture &capture, int64_t time_ps) {
    char text[256];

    // ENGINE FIGURES
    for (int engine = 0; engine < 2; engine++) {
        if (gap_start_ps[engine] >= 0) {
            int64_t gap = time_ps - gap_start_ps[engine];
            if (gap > worst_gap_ps[engine]) {
                worst_gap_ps[engine] = gap;
                worst_gap_at_ps[engine] = gap_start_ps[engine];
            }
            note_wait(engine, gap);
        }
        uint64_t total = 0;
        for (int port = 0; port < 8; port++)
            total += pops[engine][port];
        double span_ns = (last_pop_ps[engine] - first_pop_ps[engine]) / 1000.0;
        double waiting_ns = waiting_cycles[engine] * 1e3 / 93.75;
        snprintf(text, sizeof text,
                 "engine %d pops %" PRIu64 " in %.1f us, %.3f M/s while a head waits (%" PRIu64
                 " pops in %.1f us), longest wait without a pop %.1f ns at %.3f us",
                 engine, total, span_ns / 1000.0, waiting_ns > 0 ? waiting_pops[engine] * 1e3 / waiting_ns : 0.0,
                 waiting_pops[engine], waiting_ns / 1000.0, worst_gap_ps[engine] / 1000.0,
                 worst_gap_at_ps[engine] / 1e6);
        fprintf(log, "monitor %s\n", text);
        fprintf(log,
                "monitor engine %d frames %" PRIu64 ", issued %" PRIu64 " packets, %" PRIu64 " visits, %" PRIu64
                " export frames, %" PRIu64 " checkpoints, %" PRIu64 " frames empty while a head waits\n",
                engine, frames[engine], issued[engine][0], issued[engine][1], issued[engine][2], issued[engine][3],
                empty_waiting[engine]);

        // EXPORTS UNDER LOAD
        // From the first to the last export frame issued with a head waiting,
        // which under full load spans an idle sweep, with what else issued
        const auto &loaded = loaded_exports[engine];
        if (loaded.size() > 1) {
            const LoadedExport &first = loaded.front(), &last = loaded.back();
            double span_s = (last.time_ps - first.time_ps) * 1e-12;
            uint64_t export_frames = last.issued[2] - first.issued[2];
            uint64_t packets = last.issued[0] - first.issued[0];
            uint64_t frame_count = last.frames - first.frames;
            fprintf(log,
                    "monitor engine %d exports under load %.1f (%" PRIu64 " export frames, %zu with a head waiting) "
                    "from %.3f to %.3f us, %.4f M/s, with %" PRIu64 " packets (%.3f M/s), %" PRIu64
                    " visits and %" PRIu64 " checkpoints in %" PRIu64 " frames\n",
                    engine, export_frames / 3.0, export_frames, loaded.size() - 1, first.time_ps / 1e6,
                    last.time_ps / 1e6, span_s > 0 ? export_frames / 3.0 / span_s / 1e6 : 0.0, packets,
                    span_s > 0 ? packets / span_s / 1e6 : 0.0, last.issued[1] - first.issued[1],
                    last.issued[3] - first.issued[3], frame_count);
            fprintf(log, "monitor engine %d pops %.3f M/s over the exports under load\n", engine,
                    span_s > 0 ? (last.pops - first.pops) / span_s / 1e6 : 0.0);
        }

        for (const LongWait &wait : long_waits[engine])
            fprintf(log,
                    "monitor engine %d waited %.1f ns from %.3f us with heads %02" PRIx64 ", in %" PRIu64
                    " frames issued %" PRIu64 " packets, %" PRIu64 " visits, %" PRIu64 " export frames, %" PRIu64
                    " checkpoints, %" PRIu64 " empty with a head waiting\n",
                    engine, wait.length_ps / 1000.0, wait.start_ps / 1e6, wait.heads, wait.frames, wait.issued[0],
                    wait.issued[1], wait.issued[2], wait.issued[3], wait.empty);

        if (worst_gap_ps[engine] / 1000.0 > stall_limit_ns)
            checker.fail(worst_gap_at_ps[engine], SOURCE, "stall: " + std::string(text));
        if (!cycles[engine])
            checker.fail(time_ps, SOURCE, "engine " + std::to_string(engine) + " clock never sampled");
    }

    // DESCRIPTOR ACCOUNT
    // Every descriptor a port unit offers is popped by an engine, dropped or
    // flushed, and each of the last two is counted at the port.
    if (!registers.finished()) {
        checker.fail(time_ps, SOURCE, "no readout, so the descriptor account cannot be made");
    } else {
        for (int port = 0; port < 8; port++) {
            uint64_t drop = registers.read_value(static_cast<uint16_t>(PORT_COUNTERS + 16 * port + DROP));
            uint64_t flushed = registers.read_value(static_cast<uint16_t>(PORT_COUNTERS + 16 * port + FLUSHED));
            uint64_t used = pops[0][port] + pops[1][port];
            snprintf(text, sizeof text,
                     "port %d offered %" PRIu64 ", popped %" PRIu64 " + %" PRIu64 ", dropped %" PRIu64
                     ", flushed %" PRIu64,
                     port, offered[port], pops[0][port], pops[1][port], drop, flushed);
            fprintf(log, "monitor %s\n", text);
            if (used + drop + flushed != offered[port])
                checker.fail(time_ps, SOURCE, "descriptors unaccounted: " + std::string(text));

            // A frame whose SFD came while the time was not valid offers none,
            // which a case that asks for this account must not send
            uint64_t frames = registers.read_value(static_cast<uint16_t>(PORT_COUNTERS + 16 * port + FRAMES));
            uint64_t nontcp = registers.read_value(static_cast<uint16_t>(PORT_COUNTERS + 16 * port + NONTCP));
            if (account_frames) {
                snprintf(text, sizeof text, "port %d counted %" PRIu64 " good frames, %" PRIu64
                         " of them not TCP, and offered %" PRIu64 " descriptors", port, frames, nontcp, offered[port]);
                fprintf(log, "monitor %s\n", text);
                if (frames - nontcp != offered[port])
                    checker.fail(time_ps, SOURCE, "frames counted without a descriptor: " + std::string(text));
            }
        }
    }

    // EXPORT RATE
    // Over the export frames from the first to the last, and for each engine
    // up to its last record
    const auto &frames = capture.export_timing;
    if (!frames.empty()) {
        int records = 0, by_engine[2] = {0, 0};
        int64_t engine_last[2] = {-1, -1};
        for (const auto &frame : frames) {
            records += frame.records[0] + frame.records[1];
            for (int engine = 0; engine < 2; engine++) {
                by_engine[engine] += frame.records[engine];
                if (frame.records[engine])
                    engine_last[engine] = frame.end_ps;
            }
        }
        double span_s = (frames.back().end_ps - frames.front().start_ps) * 1e-12;
        double rate = span_s > 0 ? records / span_s : 0.0;
        int full = 0;
        for (const auto &frame : frames)
            full += frame.records[0] + frame.records[1] == 22;
        snprintf(text, sizeof text, "export %d records in %zu frames (%d of 22 records) over %.1f us, %.4f M/s",
                 records, frames.size(), full, span_s * 1e6, rate / 1e6);
        fprintf(log, "monitor %s\n", text);
        for (int engine = 0; engine < 2; engine++) {
            if (engine_last[engine] < 0) {
                fprintf(log, "monitor export engine %d no records\n", engine);
                continue;
            }
            double engine_span = (engine_last[engine] - frames.front().start_ps) * 1e-12;
            fprintf(log, "monitor export engine %d %d records, last at %.1f us after the first frame, %.4f M/s\n",
                    engine, by_engine[engine], engine_span * 1e6,
                    engine_span > 0 ? by_engine[engine] / engine_span / 1e6 : 0.0);
        }
        if (export_rate_min > 0 && rate < export_rate_min)
            checker.fail(time_ps, SOURCE, "export record rate below " + std::to_string(export_rate_min / 1e6) +
                                              " M/s: " + text);
    } else if (export_rate_min > 0) {
        checker.fail(time_ps, SOURCE, "no export frame to measure the record rate on");
    }

    // ARRIVALS
    for (const Arrival &arrival : arrivals) {
        snprintf(text, sizeof text, "port %d head at engine %d after %.3f us", arrival.port, arrival.engine,
                 arrival.after_ps / 1e6);
        if (!arrival.seen)
            checker.fail(time_ps, SOURCE, std::string(text) + ": never seen");
        else if (!arrival.during_export)
            checker.fail(arrival.at_ps, SOURCE, std::string(text) + ": arrived outside an export");
        else
            fprintf(log, "monitor %s: arrived at %.3f us during an export\n", text, arrival.at_ps / 1e6);
    }
}
