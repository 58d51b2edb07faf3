#include "register_client.h"

#include <cinttypes>
#include <cstdio>

#include "common.h"
#include "mdio_phy.h"
#include "rgmii_driver.h"

static const char *SOURCE = "register_client";

static const uint8_t DEVICE_MAC[6] = {0x02, 0x52, 0x54, 0x54, 0x00, 0x01};
static const uint8_t HOST_MAC[6] = {0x02, 0x00, 0x00, 0x00, 0x00, 0xFE};
static const uint32_t DEVICE_IP = 0xC000020A; // 192.0.2.10
static const uint32_t HOST_IP = 0xC0000201;   // 192.0.2.1
static const uint16_t REGISTER_PORT = 47001;
static const uint16_t HOST_PORT = 50001;

static const int64_t RESPONSE_TIMEOUT_PS = 200000000; // 200 us
static const int MAX_TRIES = 3;
static const int MAX_POLLS = 2000;
static const size_t MAX_COMMANDS = 128;

// REGISTERS
static const uint16_t ID = 0x0000;
static const uint32_t ID_VALUE = 0x52545402;
static const uint16_t STATUS = 0x0001;
static const uint16_t COMMAND = 0x0002;
static const uint16_t MDIO = 0x0004;
static const uint32_t MDIO_READ = 1u << 28;
static const uint32_t MDIO_BUSY = 1u << 31;
static const uint16_t KEPT_SEQUENCE = 0x0006;
static const uint16_t SNAP_TIME_LO = 0x0031;
static const uint16_t SNAP_TIME_HI = 0x0032;
static const uint32_t COMMAND_SNAPSHOT = 1u << 0;
static const uint32_t COMMAND_TRACE = 1u << 6;
static const uint32_t STATUS_SNAPSHOT_DONE = 1u << 3;
static const uint32_t STATUS_KEPT = 1u << 5;
static const uint16_t RESULT_LOST = 0x0033;
static const uint16_t RTT_COUNT = 0x0034;
static const uint16_t RTT_SUM = 0x0036;
static const uint16_t RTT_SQUARES = 0x0038;
static const uint16_t PORT_COUNTERS = 0x0040;
static const uint16_t RESULTS = 0x0100;
static const uint16_t LOST = 0x0140;
static const uint16_t RTT_BINS = 0x0180;
static const int RTT_BIN_COUNT = 117;
static const uint16_t DSACK = 0x01F8;
static const uint16_t TRACE_STATUS = 0x0300;
static const uint16_t TRACE_HI = 0x0302;
static const uint16_t TRACE_LO = 0x0303;

static const char *PORT_COUNTER_NAMES[] = {"frames", "bad",     "fcs",     "runt", "oversize",
                                           "rx_er",  "preamble", "nontcp", "drop", "flushed"};
static const char *RESULT_NAMES[] = {"rtt", "retrans", "spurious", "reorder",
                                     "stall_end", "lost", "untracked", "new_flow"};

static void put16(std::vector<uint8_t> &out, uint32_t value) {
    out.push_back(static_cast<uint8_t>(value >> 8));
    out.push_back(static_cast<uint8_t>(value));
}

static void put32(std::vector<uint8_t> &out, uint32_t value) {
    put16(out, value >> 16);
    put16(out, value & 0xFFFF);
}

static uint32_t be16(const uint8_t *p) { return (p[0] << 8) | p[1]; }
static uint32_t be32(const uint8_t *p) {
    return (static_cast<uint32_t>(p[0]) << 24) | (p[1] << 16) | (p[2] << 8) | p[3];
}

static std::vector<uint8_t> request_frame(uint32_t sequence, const std::vector<RegisterClient::Command> &commands) {
    std::vector<uint8_t> payload;
    payload.push_back(1);
    payload.push_back(0);
    put16(payload, static_cast<uint32_t>(commands.size()));
    put32(payload, sequence);
    for (const auto &command : commands) {
        payload.push_back(command.operation);
        payload.push_back(0);
        put16(payload, command.address);
        put32(payload, command.data);
    }

    std::vector<uint8_t> frame(DEVICE_MAC, DEVICE_MAC + 6);
    frame.insert(frame.end(), HOST_MAC, HOST_MAC + 6);
    put16(frame, 0x0800);

    size_t ip_start = frame.size();
    frame.push_back(0x45);
    frame.push_back(0x00);
    put16(frame, static_cast<uint32_t>(20 + 8 + payload.size()));
    put16(frame, sequence & 0xFFFF);
    put16(frame, 0x4000);
    frame.push_back(64);
    frame.push_back(17);
    put16(frame, 0);
    put32(frame, HOST_IP);
    put32(frame, DEVICE_IP);
    uint32_t sum = 0;
    for (size_t i = 0; i < 20; i += 2)
        sum += be16(&frame[ip_start + i]);
    while (sum >> 16)
        sum = (sum & 0xFFFF) + (sum >> 16);
    frame[ip_start + 10] = static_cast<uint8_t>(~sum >> 8);
    frame[ip_start + 11] = static_cast<uint8_t>(~sum);

    put16(frame, HOST_PORT);
    put16(frame, REGISTER_PORT);
    put16(frame, static_cast<uint32_t>(8 + payload.size()));
    put16(frame, 0);
    frame.insert(frame.end(), payload.begin(), payload.end());

    while (frame.size() < 60)
        frame.push_back(0);
    uint32_t fcs = crc32_ethernet(frame.data(), frame.size());
    for (int i = 0; i < 4; i++)
        frame.push_back(static_cast<uint8_t>(fcs >> (8 * i)));
    return frame;
}

void RegisterClient::start(int64_t time_ps) {
    if (state == PROBE)
        checker.fail(time_ps, SOURCE, "probe read still unanswered at the end");
    if (state == MDIO_START || state == MDIO_POLL || state == SCRIPT_ACCESS || !script.empty())
        checker.fail(time_ps, SOURCE, "scripted access still waiting at the end");
    state = KEPT;
    after_kept = SNAPSHOT;
    waiting = false;
    checker.note(time_ps, SOURCE, "statistics readout starts");
}

void RegisterClient::probe(int64_t time_ps, RgmiiDriver &phy) {
    if (busy()) {
        checker.fail(time_ps, SOURCE, "probe read requested while a request is outstanding");
        return;
    }
    state = PROBE;
    tries = 0;
    next_batch();
    send(time_ps, phy);
}

void RegisterClient::mdio(bool read, int phy, int address, uint16_t data) {
    script.push_back({true, false, read, phy, static_cast<uint16_t>(address), data, 0});
}

void RegisterClient::access(bool read, uint16_t address, uint32_t data, int status) {
    script.push_back({false, false, read, 0, address, data, status});
}

void RegisterClient::request(const std::vector<Command> &commands, const std::vector<bool> &checked) {
    ScriptEntry entry{false, false, false, 0, 0, 0, 0, commands, checked};
    script.push_back(entry);
}

void RegisterClient::snapshot(int64_t read_ps) {
    script.push_back({false, true, false, 0, COMMAND, COMMAND_SNAPSHOT, 0});
    snapshot_read_ps = read_ps;
}

void RegisterClient::next_batch() {
    batch.clear();
    switch (state) {
    case PROBE:
        batch.push_back({1, ID, 0});
        break;
    case SCRIPT_ACCESS:
        batch.push_back({static_cast<uint8_t>(script.front().read ? 1 : 2), script.front().address,
                         script.front().data});
        break;
    case SCRIPT_REQUEST:
        // A read carries its expected value only in the script
        for (const Command &command : script.front().commands)
            batch.push_back({command.operation, command.address, command.operation == 1 ? 0u : command.data});
        break;
    case SNAP_COMMAND:
        batch.push_back({2, COMMAND, COMMAND_SNAPSHOT});
        break;
    case SNAP_POLL:
        batch.push_back({1, STATUS, 0});
        batch.push_back({1, SNAP_TIME_LO, 0});
        batch.push_back({1, SNAP_TIME_HI, 0});
        break;
    case MDIO_START: {
        const ScriptEntry &access = script.front();
        uint32_t command = (access.read ? MDIO_READ : 0) | (static_cast<uint32_t>(access.phy) << 21) |
                           (static_cast<uint32_t>(access.address) << 16) | (access.read ? 0 : access.data);
        batch.push_back({2, MDIO, command});
        break;
    }
    case MDIO_POLL:
        batch.push_back({1, MDIO, 0});
        break;
    case KEPT:
        batch.push_back({1, STATUS, 0});
        batch.push_back({1, KEPT_SEQUENCE, 0});
        break;
    case SNAPSHOT:
        batch.push_back({2, COMMAND, COMMAND_SNAPSHOT});
        break;
    case POLL:
        batch.push_back({1, STATUS, 0});
        break;
    case SNAP_READ:
    case STATISTICS:
        while (!pending_reads.empty() && batch.size() < MAX_COMMANDS) {
            batch.push_back({1, pending_reads.front(), 0});
            pending_reads.erase(pending_reads.begin());
        }
        break;
    case TRACE_COUNT:
        batch.push_back({1, TRACE_STATUS, 0});
        break;
    case TRACE:
        // Each COMMAND bit 6 moves the oldest record into TRACE_HI and TRACE_LO
        for (uint32_t i = 0; i < trace_left && batch.size() + 3 <= MAX_COMMANDS; i++) {
            batch.push_back({2, COMMAND, COMMAND_TRACE});
            batch.push_back({1, TRACE_HI, 0});
            batch.push_back({1, TRACE_LO, 0});
        }
        break;
    default:
        break;
    }
}

void RegisterClient::send(int64_t time_ps, RgmiiDriver &phy) {
    bool writes = false;
    for (const Command &command : batch)
        writes |= command.operation == 2;
    if (tries == 0)
        sequence = writes ? next_write++ : next_read++;

    StimFrame frame;
    frame.port = -1;
    frame.start_ps = time_ps;
    frame.bytes = request_frame(sequence, batch);
    phy.queue_frame(frame);
    sent_ps = time_ps;
    waiting = true;
    answered = false;
    requests++;
}

void RegisterClient::step(int64_t time_ps, RgmiiDriver &phy) {
    if (state == IDLE && !script.empty()) {
        const ScriptEntry &item = script.front();
        bool request = !item.commands.empty();
        after_kept = item.snapshot ? SNAP_COMMAND : item.mdio ? MDIO_START : request ? SCRIPT_REQUEST : SCRIPT_ACCESS;
        bool writes = item.snapshot || item.mdio || (!request && !item.read);
        for (const Command &command : item.commands)
            writes |= command.operation == 2;
        state = (writes && !synced) ? KEPT : after_kept;
        tries = 0;
        polls = 0;
        next_batch();
        send(time_ps, phy);
        return;
    }
    if (!busy())
        return;

    // The snapshot is read only once traffic has gone on past it
    if (state == SNAP_HOLD) {
        if (time_ps < snapshot_read_ps)
            return;
        pending_reads = statistic_addresses();
        state = SNAP_READ;
        next_batch();
        send(time_ps, phy);
        return;
    }

    if (waiting && !answered) {
        if (time_ps - sent_ps < RESPONSE_TIMEOUT_PS)
            return;
        // A repeated sequence number is answered from the kept response
        // A scripted request must be answered whole the first time
        if (state == SCRIPT_REQUEST && tries == 0)
            checker.fail(time_ps, SOURCE, "no whole response to scripted request " + std::to_string(sequence) +
                                              " within 200 us");
        if (++tries < MAX_TRIES) {
            resends++;
            checker.note(time_ps, SOURCE, "no response, request " + std::to_string(sequence) + " sent again");
            send(time_ps, phy);
            return;
        }
        checker.fail(time_ps, SOURCE, "no response to request " + std::to_string(sequence) + " after " +
                                          std::to_string(MAX_TRIES) + " tries");
        state = FAILED;
        return;
    }

    if (waiting && answered) {
        waiting = false;
        tries = 0;
        switch (state) {
        case PROBE:
            if (answer[0].data != ID_VALUE)
                checker.fail(time_ps, SOURCE, "ID register reads " + std::to_string(answer[0].data));
            else
                checker.note(time_ps, SOURCE, "probe read of ID answered");
            state = IDLE;
            return;
        case KEPT:
            if (answer[0].data & STATUS_KEPT)
                next_write = answer[1].data + 1;
            synced = true;
            state = after_kept;
            break;
        case SNAPSHOT:
            state = POLL;
            break;
        case MDIO_START:
            state = MDIO_POLL;
            break;
        case SNAP_COMMAND:
            state = SNAP_POLL;
            polls = 0;
            break;
        case SNAP_POLL:
            if (answer[0].data & STATUS_SNAPSHOT_DONE) {
                snapshot_time[0] = answer[1].data;
                snapshot_time[1] = answer[2].data;
                state = SNAP_HOLD;
                return;
            }
            if (++polls > MAX_POLLS) {
                checker.fail(time_ps, SOURCE, "scripted snapshot never reported done");
                state = FAILED;
                return;
            }
            break;
        case SNAP_READ:
            for (const Command &command : answer)
                snapshot_values[command.address] = command.data;
            if (pending_reads.empty()) {
                script.erase(script.begin());
                snapshot_done = true;
                accesses_done++;
                checker.note(time_ps, SOURCE, "scripted snapshot read");
                state = IDLE;
                return;
            }
            break;
        case SCRIPT_ACCESS: {
            const ScriptEntry entry = script.front();
            script.erase(script.begin());
            char text[128];
            snprintf(text, sizeof text, "%s of 0x%04x has status %d, expected %d, data 0x%08x",
                     entry.read ? "read" : "write", entry.address, answer[0].status, entry.status, answer[0].data);
            if (answer[0].status != entry.status)
                checker.fail(time_ps, SOURCE, text);
            else
                checker.note(time_ps, SOURCE, text);
            accesses_done++;
            state = IDLE;
            return;
        }
        case SCRIPT_REQUEST: {
            const ScriptEntry entry = script.front();
            script.erase(script.begin());
            check_request(entry, time_ps);
            accesses_done++;
            state = IDLE;
            return;
        }
        case MDIO_POLL:
            if (answer[0].data & MDIO_BUSY) {
                if (++polls > MAX_POLLS) {
                    checker.fail(time_ps, SOURCE, "MDIO frame never finished");
                    state = FAILED;
                    return;
                }
                break;
            } else {
                const ScriptEntry access = script.front();
                script.erase(script.begin());
                uint16_t expected = access.read ? phy_model->value(access.phy, access.address) : access.data;
                uint16_t found = access.read ? static_cast<uint16_t>(answer[0].data) :
                                               phy_model->value(access.phy, access.address);
                char text[128];
                snprintf(text, sizeof text, "MDIO %s of PHY %d register %d gives 0x%04x, expected 0x%04x",
                         access.read ? "read" : "write", access.phy, access.address, found, expected);
                if (found != expected)
                    checker.fail(time_ps, SOURCE, text);
                else
                    checker.note(time_ps, SOURCE, text);
                mdio_done++;
                polls = 0;
                state = IDLE;
                return;
            }
        case POLL:
            if (answer[0].data & STATUS_SNAPSHOT_DONE) {
                pending_reads = statistic_addresses();
                state = STATISTICS;
            } else if (++polls > MAX_POLLS) {
                checker.fail(time_ps, SOURCE, "snapshot never reported done");
                state = FAILED;
                return;
            }
            break;
        case STATISTICS:
            for (const Command &command : answer)
                values[command.address] = command.data;
            if (pending_reads.empty())
                state = TRACE_COUNT;
            break;
        case TRACE_COUNT:
            trace_left = answer[0].data & 0x1FFF;
            state = trace_left ? TRACE : DONE;
            break;
        // An overflow marker is stored once a take has made room, so the
        // count is read again until the ring is empty
        case TRACE:
            for (size_t i = 0; i + 2 < answer.size(); i += 3) {
                uint64_t record = (static_cast<uint64_t>(answer[i + 1].data) << 32) | answer[i + 2].data;
                trace.push_back(record);
                trace_left--;
            }
            if (trace_left == 0) {
                if (++polls > MAX_POLLS) {
                    checker.fail(time_ps, SOURCE, "trace ring never emptied");
                    state = FAILED;
                    return;
                }
                state = TRACE_COUNT;
            }
            break;
        default:
            break;
        }
        if (state == DONE) {
            checker.note(time_ps, SOURCE, "statistics readout done in " + std::to_string(requests) + " requests");
            return;
        }
    }

    next_batch();
    send(time_ps, phy);
}

void RegisterClient::response(const std::vector<uint8_t> &frame, int64_t time_ps) {
    const uint8_t *p = frame.data();
    size_t length = frame.size() - 4;
    auto bad = [&](const std::string &why) { checker.fail(time_ps, SOURCE, "register response " + why); };

    for (int i = 0; i < 6; i++) {
        if (p[i] != HOST_MAC[i])
            return bad("is not addressed to the requesting MAC");
        if (p[6 + i] != DEVICE_MAC[i])
            return bad("source MAC is not the device MAC");
    }
    const uint8_t *ip = p + 14;
    if (be32(ip + 12) != DEVICE_IP || be32(ip + 16) != HOST_IP)
        return bad("IPv4 addresses are not device to host");
    if (be16(ip + 4) != 0)
        return bad("IPv4 identification is not 0");
    const uint8_t *udp = ip + 20;
    if (be16(udp + 2) != HOST_PORT)
        return bad("is not sent to the requesting UDP port");
    size_t udp_length = be16(udp + 4);
    if (udp_length < 16 || 14 + 20 + udp_length > length)
        return bad("UDP length " + std::to_string(udp_length) + " does not fit");

    const uint8_t *payload = udp + 8;
    size_t count = be16(payload + 2);
    uint32_t number = be32(payload + 4);
    if (payload[0] != 1)
        return bad("version is not 1");
    if (payload[1] != 0x80)
        return bad("status " + std::to_string(payload[1]) + " is not 0x80 (executed)");
    if (!waiting || answered) {
        checker.note(time_ps, SOURCE, "response " + std::to_string(number) + " arrived unasked");
        return;
    }
    if (number != sequence)
        return bad("sequence " + std::to_string(number) + ", expected " + std::to_string(sequence));
    if (count != batch.size() || udp_length != 16 + 8 * count)
        return bad("carries " + std::to_string(count) + " commands, " + std::to_string(batch.size()) + " were sent");

    answer.clear();
    for (size_t i = 0; i < count; i++) {
        const uint8_t *command = payload + 8 + 8 * i;
        Command echoed{command[0], static_cast<uint16_t>(be16(command + 2)), be32(command + 4), command[1]};
        if (echoed.operation != batch[i].operation || echoed.address != batch[i].address ||
            (echoed.operation == 2 && echoed.data != batch[i].data))
            return bad("command " + std::to_string(i) + " is not echoed");
        if (command[1] != 0 && state != SCRIPT_ACCESS) {
            char text[96];
            snprintf(text, sizeof text, "command at 0x%04x has status %d", echoed.address, command[1]);
            return bad(text);
        }
        answer.push_back(echoed);
    }
    answered = true;
}

// A take that finds the ring empty reads zero in both words, so a record
// with TRACE_HI zero and TRACE_LO not is a torn one
void RegisterClient::check_request(const ScriptEntry &entry, int64_t time_ps) {
    std::string text;
    bool taking = false;
    bool high_read = false;
    bool low_read = false;
    uint32_t high = 0;
    uint32_t low = 0;
    for (size_t i = 0; i < answer.size(); i++) {
        const Command &command = answer[i];
        char item[64];
        snprintf(item, sizeof item, " %s 0x%04x 0x%08x", command.operation == 1 ? "read" : "write", command.address,
                 command.data);
        text += item;
        if (command.operation == 1 && entry.checked[i] && command.data != entry.commands[i].data) {
            snprintf(item, sizeof item, "read of 0x%04x gives 0x%08x, expected 0x%08x", command.address,
                     command.data, entry.commands[i].data);
            checker.fail(time_ps, SOURCE, item);
        }
        if (command.operation == 2 && command.address == COMMAND && (command.data & COMMAND_TRACE)) {
            taking = true;
            high_read = low_read = false;
        }
        if (taking && command.operation == 1 && command.address == TRACE_HI && !high_read) {
            high = command.data;
            high_read = true;
        }
        if (taking && command.operation == 1 && command.address == TRACE_LO && !low_read) {
            low = command.data;
            low_read = true;
        }
        if (taking && high_read && low_read) {
            taking = false;
            snprintf(item, sizeof item, "trace take gives %08x %08x", high, low);
            if (high == 0 && low != 0)
                checker.fail(time_ps, SOURCE, std::string(item) + ", a torn record");
            else if (high != 0)
                trace.push_back((static_cast<uint64_t>(high) << 32) | low);
        }
    }
    checker.note(time_ps, SOURCE, "scripted request" + text);
}

uint64_t RegisterClient::value(uint16_t address) const { return value_in(values, address); }

uint64_t RegisterClient::value_in(const std::map<uint16_t, uint32_t> &read, uint16_t address) {
    auto found = read.find(address);
    return found == read.end() ? 0 : found->second;
}

std::vector<uint16_t> RegisterClient::statistic_addresses() const {
    std::vector<uint16_t> addresses;
    for (uint16_t address = RESULT_LOST; address <= RTT_SQUARES + 2; address++)
        addresses.push_back(address);
    for (int i = 0; i < 128; i++)
        addresses.push_back(static_cast<uint16_t>(PORT_COUNTERS + i));
    for (int i = 0; i < 128; i++)
        addresses.push_back(static_cast<uint16_t>(RESULTS + i));
    for (int i = 0; i < RTT_BIN_COUNT; i++)
        addresses.push_back(static_cast<uint16_t>(RTT_BINS + i));
    for (int port = 0; port < 8; port++)
        addresses.push_back(static_cast<uint16_t>(DSACK + port));
    return addresses;
}

static std::string decimal(unsigned __int128 value) {
    std::string text;
    do {
        text.insert(text.begin(), static_cast<char>('0' + static_cast<int>(value % 10)));
        value /= 10;
    } while (value);
    return text;
}

std::vector<std::string> RegisterClient::statistic_lines(const std::map<uint16_t, uint32_t> &read,
                                                         const std::string &prefix) const {
    auto value = [&](uint16_t address) { return value_in(read, address); };
    std::vector<std::string> lines;
    for (int port = 0; port < 8; port++) {
        for (int i = 0; i < 10; i++)
            lines.push_back(prefix + "counter " + PORT_COUNTER_NAMES[i] + " " + std::to_string(port) + " " +
                            std::to_string(value(static_cast<uint16_t>(PORT_COUNTERS + 16 * port + i))));
        for (int kind = 0; kind < 8; kind++)
            lines.push_back(prefix + "counter " + RESULT_NAMES[kind] + " " + std::to_string(port) + " " +
                            std::to_string(value(static_cast<uint16_t>(RESULTS + 8 * port + kind))));
        for (int code = 0; code < 8; code++)
            lines.push_back(prefix + "counter lost_code" + std::to_string(code) + " " + std::to_string(port) + " " +
                            std::to_string(value(static_cast<uint16_t>(LOST + 8 * port + code))));
        lines.push_back(prefix + "counter dsack " + std::to_string(port) + " " +
                        std::to_string(value(static_cast<uint16_t>(DSACK + port))));
    }
    for (int bin = 0; bin < RTT_BIN_COUNT; bin++) {
        uint64_t count = value(static_cast<uint16_t>(RTT_BINS + bin));
        if (count)
            lines.push_back(prefix + "rtt_hist " + std::to_string(bin) + " " + std::to_string(count));
    }
    uint64_t rtt_count = value(RTT_COUNT) | (value(RTT_COUNT + 1) << 32);
    uint64_t rtt_sum = value(RTT_SUM) | (value(RTT_SUM + 1) << 32);
    unsigned __int128 squares = value(RTT_SQUARES) | (value(RTT_SQUARES + 1) << 32);
    squares |= static_cast<unsigned __int128>(value(RTT_SQUARES + 2)) << 64;
    lines.push_back(prefix + "counter rtt_count all " + std::to_string(rtt_count));
    lines.push_back(prefix + "counter rtt_sum all " + std::to_string(rtt_sum));
    lines.push_back(prefix + "counter rtt_squares all " + decimal(squares));
    lines.push_back(prefix + "counter result_lost all " + std::to_string(value(RESULT_LOST)));
    return lines;
}

std::vector<std::string> RegisterClient::result_lines() const {
    std::vector<std::string> lines = statistic_lines(values, "");
    for (uint64_t record : trace) {
        char text[32];
        snprintf(text, sizeof text, "trace %016" PRIx64, record);
        lines.push_back(text);
    }
    if (snapshot_done) {
        lines.push_back("snapshot_time " + std::to_string(snapshot_time[1] >> 4 & 3) + " " +
                        std::to_string((static_cast<uint64_t>(snapshot_time[1] & 0xF) << 32) | snapshot_time[0]));
        std::vector<std::string> snapped = statistic_lines(snapshot_values, "snap ");
        lines.insert(lines.end(), snapped.begin(), snapped.end());
    }
    return lines;
}
