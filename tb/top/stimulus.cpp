#include "stimulus.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <sstream>
#include <stdexcept>

int64_t ns_to_ps(double ns) {
    return static_cast<int64_t>(std::llround(ns * 1000.0));
}

static int parse_port(const std::string &text, bool allow_mgmt) {
    if (allow_mgmt && text == "mgmt")
        return -1;
    size_t used = 0;
    int port = std::stoi(text, &used);
    if (used != text.size() || port < 0 || port > 7)
        throw std::runtime_error("port " + text + " out of range");
    return port;
}

static double parse_number(const std::string &text) {
    size_t used = 0;
    double value = std::stod(text, &used);
    if (used != text.size())
        throw std::runtime_error("bad number " + text);
    return value;
}

static std::vector<uint8_t> parse_hex(const std::string &text) {
    if (text.size() % 2)
        throw std::runtime_error("odd hex length");
    std::vector<uint8_t> bytes;
    bytes.reserve(text.size() / 2);
    for (size_t i = 0; i < text.size(); i += 2) {
        size_t used = 0;
        unsigned value = std::stoul(text.substr(i, 2), &used, 16);
        if (used != 2)
            throw std::runtime_error("bad hex byte at " + std::to_string(i / 2));
        bytes.push_back(static_cast<uint8_t>(value));
    }
    return bytes;
}

static bool is_domain(const std::string &name) {
    static const char *names[] = {"sys", "eng", "mgmt_rx", "por", "rx0", "rx1", "rx2",
                                  "rx3", "rx4", "rx5", "rx6", "rx7"};
    for (const char *candidate : names)
        if (name == candidate)
            return true;
    return false;
}

static void parse_line(Stimulus &stim, const std::vector<std::string> &words, int number) {
    const std::string &kind = words.at(0);

    if (kind == "clock") {
        int port = parse_port(words.at(1), true);
        ClockSetting setting{parse_number(words.at(2)), parse_number(words.at(3))};
        if (port < 0)
            stim.mgmt_clock = setting;
        else
            stim.port_clock[port] = setting;

    } else if (kind == "frame") {
        StimFrame frame;
        frame.port = parse_port(words.at(1), false);
        frame.start_ps = ns_to_ps(parse_number(words.at(2)));
        frame.bytes = parse_hex(words.at(3));
        frame.line = number;
        for (size_t i = 4; i < words.size(); i++) {
            if (words[i].rfind("err_at=", 0) == 0)
                frame.err_at = std::stoi(words[i].substr(7));
            else if (words[i] == "no_fcs_fix")
                frame.fix_fcs = false;
            else
                throw std::runtime_error("unknown option " + words[i]);
        }
        stim.frames.push_back(frame);

    } else if (kind == "link") {
        StimEvent event;
        event.port = parse_port(words.at(1), false);
        event.time_ps = ns_to_ps(parse_number(words.at(2)));
        if (words.at(3) == "up")
            event.kind = StimEvent::LINK_UP;
        else if (words.at(3) == "down")
            event.kind = StimEvent::LINK_DOWN;
        else
            throw std::runtime_error("link state must be up or down");
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "clockstop" || kind == "clockstart") {
        StimEvent event;
        event.kind = kind == "clockstop" ? StimEvent::CLOCK_STOP : StimEvent::CLOCK_START;
        event.port = parse_port(words.at(1), false);
        event.time_ps = ns_to_ps(parse_number(words.at(2)));
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "reset") {
        StimEvent event;
        event.kind = StimEvent::RESET;
        event.domain = words.at(1);
        if (!is_domain(event.domain))
            throw std::runtime_error("unknown domain " + event.domain);
        event.time_ps = ns_to_ps(parse_number(words.at(2)));
        event.duration_ps = ns_to_ps(parse_number(words.at(3)));
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "sram") {
        if (words.at(2) != "random")
            throw std::runtime_error("sram line must say random");
        int engine = std::stoi(words.at(1));
        if (engine < 0 || engine > 1)
            throw std::runtime_error("engine out of range");
        stim.sram_seed[engine] = std::stoull(words.at(3));

    } else if (kind == "export_stall") {
        StimEvent event;
        event.kind = StimEvent::EXPORT_STALL;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        event.duration_ps = ns_to_ps(parse_number(words.at(2)));
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "pll_unlock") {
        StimEvent event;
        event.kind = StimEvent::PLL_UNLOCK;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        event.duration_ps = ns_to_ps(parse_number(words.at(2)));
        if (event.duration_ps <= 0)
            throw std::runtime_error("pll_unlock needs a positive duration");
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "mdio") {
        StimEvent event;
        event.kind = StimEvent::MDIO;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        if (words.at(2) != "read" && words.at(2) != "write")
            throw std::runtime_error("mdio access must be read or write");
        event.mdio_read = words.at(2) == "read";
        event.mdio_phy = std::stoi(words.at(3));
        event.mdio_register = std::stoi(words.at(4));
        if (event.mdio_phy < 0 || event.mdio_phy > 31 || event.mdio_register < 0 || event.mdio_register > 31)
            throw std::runtime_error("mdio PHY and register are 0..31");
        if (!event.mdio_read) {
            unsigned long data = std::stoul(words.at(5), nullptr, 0);
            if (data > 0xFFFF)
                throw std::runtime_error("mdio data is 16 bits");
            event.mdio_data = static_cast<uint16_t>(data);
        } else if (words.size() > 5) {
            throw std::runtime_error("mdio read takes no data");
        }
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "register") {
        StimEvent event;
        event.kind = StimEvent::REGISTER;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        if (words.at(2) != "read" && words.at(2) != "write")
            throw std::runtime_error("register access must be read or write");
        event.register_read = words.at(2) == "read";
        unsigned long address = std::stoul(words.at(3), nullptr, 0);
        if (address > 0xFFFF)
            throw std::runtime_error("register address is 16 bits");
        event.register_address = static_cast<uint16_t>(address);
        size_t next = 4;
        if (!event.register_read) {
            unsigned long data = std::stoul(words.at(next++), nullptr, 0);
            if (data > 0xFFFFFFFFul)
                throw std::runtime_error("register data is 32 bits");
            event.register_data = static_cast<uint32_t>(data);
        }
        for (; next < words.size(); next++) {
            if (words[next].rfind("status=", 0) != 0)
                throw std::runtime_error("unknown option " + words[next]);
            event.register_status = std::stoi(words[next].substr(7));
            if (event.register_status < 0 || event.register_status > 3)
                throw std::runtime_error("command status is 0..3");
        }
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "request") {
        // request NS {read ADDR[=VALUE] | write ADDR DATA}...: one request of several commands
        StimEvent event;
        event.kind = StimEvent::REQUEST;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        for (size_t next = 2; next < words.size();) {
            StimCommand command;
            const std::string &operation = words[next++];
            if (operation != "read" && operation != "write")
                throw std::runtime_error("request command must be read or write");
            command.read = operation == "read";
            std::string address = words.at(next++);
            size_t equals = address.find('=');
            if (equals != std::string::npos) {
                if (!command.read)
                    throw std::runtime_error("only a read takes an expected value");
                command.checked = true;
                command.data = static_cast<uint32_t>(std::stoul(address.substr(equals + 1), nullptr, 0));
                address = address.substr(0, equals);
            }
            unsigned long value = std::stoul(address, nullptr, 0);
            if (value > 0xFFFF)
                throw std::runtime_error("register address is 16 bits");
            command.address = static_cast<uint16_t>(value);
            if (!command.read) {
                unsigned long data = std::stoul(words.at(next++), nullptr, 0);
                if (data > 0xFFFFFFFFul)
                    throw std::runtime_error("register data is 32 bits");
                command.data = static_cast<uint32_t>(data);
            }
            event.commands.push_back(command);
        }
        if (event.commands.empty() || event.commands.size() > 128)
            throw std::runtime_error("a request carries 1 to 128 commands");
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "snapshot") {
        // snapshot NS READ_NS: the command at NS, the statistics read at READ_NS
        StimEvent event;
        event.kind = StimEvent::SNAPSHOT;
        event.time_ps = ns_to_ps(parse_number(words.at(1)));
        event.duration_ps = ns_to_ps(parse_number(words.at(2))) - event.time_ps;
        if (event.duration_ps <= 0)
            throw std::runtime_error("a snapshot is read after it is taken");
        event.line = number;
        stim.events.push_back(event);

    } else if (kind == "param") {
        stim.params[words.at(1)] = std::stoll(words.at(2), nullptr, 0);

    } else if (kind == "end") {
        stim.end_ps = ns_to_ps(parse_number(words.at(1)));

    } else {
        throw std::runtime_error("unknown item " + kind);
    }
}

Stimulus read_stimulus(const std::string &path) {
    std::ifstream input(path);
    if (!input)
        throw std::runtime_error("cannot open " + path);

    Stimulus stim;
    std::string raw;
    int number = 0;
    while (std::getline(input, raw)) {
        number++;
        size_t hash = raw.find('#');
        if (hash != std::string::npos) {
            std::istringstream comment(raw.substr(hash + 1));
            std::vector<std::string> words;
            for (std::string word; comment >> word;)
                words.push_back(word);
            try {
                if (words.size() == 2 && words[0] == "tb" && words[1] == "align_eng_reset") {
                    stim.align_eng_reset = true;
                } else if (words.size() == 2 && words[0] == "tb" && words[1] == "align_pll_unlock") {
                    stim.align_pll_unlock = true;
                } else if (words.size() == 2 && words[0] == "tb" && words[1] == "monitor") {
                    stim.monitor = true;
                } else if (words.size() == 2 && words[0] == "tb" && words[1] == "account_frames") {
                    stim.monitor = true;
                    stim.account_frames = true;
                } else if (words.size() == 3 && words[0] == "tb" && words[1] == "monitor_stall_ns") {
                    stim.monitor_stall_ns = parse_number(words[2]);
                } else if (words.size() == 3 && words[0] == "tb" && words[1] == "export_rate_min") {
                    stim.monitor = true;
                    stim.export_rate_min = parse_number(words[2]);
                } else if (words.size() == 5 && words[0] == "tb" && words[1] == "arrive_during_export") {
                    // tb arrive_during_export ENGINE PORT NS
                    stim.monitor = true;
                    int engine = std::stoi(words[2]);
                    if (engine < 0 || engine > 1)
                        throw std::runtime_error("engine out of range");
                    stim.arrivals.push_back({engine, parse_port(words[3], false), ns_to_ps(parse_number(words[4]))});
                } else if (!words.empty() && words[0] == "tb" && words.size() > 1 && words[1] != "sfd_ports") {
                    throw std::runtime_error("unknown testbench directive");
                }
            } catch (const std::exception &error) {
                throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
            }
        }
        std::string line = raw.substr(0, hash);
        std::istringstream split(line);
        std::vector<std::string> words;
        for (std::string word; split >> word;)
            words.push_back(word);
        if (words.empty())
            continue;
        try {
            parse_line(stim, words, number);
        } catch (const std::exception &error) {
            throw std::runtime_error(path + ":" + std::to_string(number) + ": " + error.what());
        }
    }

    if (stim.end_ps < 0)
        throw std::runtime_error(path + ": no end line");

    std::stable_sort(stim.frames.begin(), stim.frames.end(),
                     [](const StimFrame &a, const StimFrame &b) { return a.start_ps < b.start_ps; });
    std::stable_sort(stim.events.begin(), stim.events.end(),
                     [](const StimEvent &a, const StimEvent &b) { return a.time_ps < b.time_ps; });
    return stim;
}
