#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F"
PACKAGE = "CABGA756"
IO_TYPE = "LVCMOS25"

# BANK PLAN
# The bank of a PIO is derived from its edge (row 0 top, last row bottom,
# column 0 left, last column right) and the clock quadrant that globals.json
# gives for its tile, using the ECP5 bank layout: bank 0 top left, 1 top
# right, 2 right upper, 3 right lower, 4 bottom right, 8 bottom left
# (configuration), 6 left lower, 7 left upper. The database's own bank field
# must agree, or the script stops.
LAYOUT = {
    ("top", "UL"): 0, ("top", "UR"): 1,
    ("right", "UR"): 2, ("right", "LR"): 3,
    ("bottom", "LR"): 4, ("bottom", "LL"): 8,
    ("left", "LL"): 6, ("left", "UL"): 7,
}

# Clock and PLL input pins are found by the function names that iodb.json
# gives each PIO, and a name missing from the package stops the script.
TAP_CLOCKS = ["PCLKT7_0", "PCLKT7_1", "PCLKT6_0", "PCLKT6_1",
              "PCLKT2_0", "PCLKT2_1", "PCLKT3_0", "PCLKT3_1"]
TAP_BANKS = [7, 7, 6, 6, 2, 2, 3, 3]
MGMT_RX_CLOCK = "PCLKT1_0"
OSC_PIN = "LLC_GPLL0T_IN"

SRAM_TOP_BANK = [0, 1]
SRAM_OVERFLOW_BANK = [7, 2]

CLOCK_PORTS = [("clk_osc", 25.0)] + [("tap_rxc[%d]" % k, 125.0) for k in range(8)] + [("mgmt_rxc", 125.0)]
CLOCK_NETS = [("sys_clk", 125.0), ("eng_clk", 93.75)]


def bits(name, width):
    if width == 1:
        return [name]
    return ["%s[%d]" % (name, i) for i in range(width)]


def sram_signals(n):
    # Order of filling: clock, controls and data stay in the top bank,
    # address bits spill over first.
    p = "sram%d_" % n
    return (bits(p + "clk", 1) + bits(p + "cen_n", 1) + bits(p + "ce_n", 1) + bits(p + "we_n", 1)
            + bits(p + "adv", 1) + bits(p + "oe_n", 1) + bits(p + "dq", 36) + bits(p + "bw_n", 4)
            + bits(p + "a", 19))


def top_ports():
    ports = ["clk_osc", "reset_n"]
    ports += bits("tap_rxc", 8) + bits("tap_rxctl", 8) + bits("tap_rxd", 32)
    ports += ["mgmt_rxc", "mgmt_rxctl"] + bits("mgmt_rxd", 4)
    ports += ["mgmt_txc", "mgmt_txctl"] + bits("mgmt_txd", 4) + ["mgmt_mdc", "mgmt_mdio"]
    ports += sram_signals(0) + sram_signals(1) + bits("led", 4)
    return ports


class Pio:
    def __init__(self, ball, row, col, pio, bank, function):
        self.ball = ball
        self.row = row
        self.col = col
        self.pio = pio
        self.bank = bank
        self.function = function

    def __repr__(self):
        return "%s(R%dC%d%s)" % (self.ball, self.row, self.col, self.pio)


def load_pios(database):
    with open(os.path.join(database, "iodb.json")) as f:
        iodb = json.load(f)
    with open(os.path.join(database, "globals.json")) as f:
        quadrants = json.load(f)["quadrants"]

    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    package = iodb["packages"][PACKAGE]
    max_row = max(m["row"] for m in iodb["pio_metadata"])
    max_col = max(m["col"] for m in iodb["pio_metadata"])

    pios = []
    for ball, loc in package.items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        row, col = loc["row"], loc["col"]
        if row == 0:
            edge = "top"
        elif row == max_row:
            edge = "bottom"
        elif col == 0:
            edge = "left"
        elif col == max_col:
            edge = "right"
        else:
            sys.exit("pins: %s at R%dC%d is on no edge" % (ball, row, col))

        quadrant = [q for q, box in quadrants.items()
                    if box["x0"] <= col <= box["x1"] and box["y0"] <= row <= box["y1"]]
        if len(quadrant) != 1:
            sys.exit("pins: %s at R%dC%d has no single quadrant" % (ball, row, col))
        bank = LAYOUT.get((edge, quadrant[0]))
        if bank is None or bank != m["bank"]:
            sys.exit("pins: %s derived bank %s, database says %d" % (ball, bank, m["bank"]))
        pios.append(Pio(ball, row, col, loc["pio"], bank, m.get("function", "")))
    return pios


def by_function(pios, name):
    found = [p for p in pios if p.function == name]
    if len(found) != 1:
        sys.exit("pins: function %s found %d times in %s" % (name, len(found), PACKAGE))
    return found[0]


def assign(pios):
    free = {p.ball: p for p in pios}
    pins = collections.OrderedDict()

    def take(signal, pio):
        if pio.ball not in free:
            sys.exit("pins: ball %s for %s already used" % (pio.ball, signal))
        del free[pio.ball]
        pins[signal] = pio

    def bank_free(bank):
        return [p for p in free.values() if p.bank == bank]

    bottom_row = max(p.row for p in pios)

    def along(p):
        return p.col if p.row in (0, bottom_row) else p.row

    # CLOCK INPUTS
    take("clk_osc", by_function(pios, OSC_PIN))
    for k, name in enumerate(TAP_CLOCKS):
        pio = by_function(pios, name)
        if pio.bank != TAP_BANKS[k]:
            sys.exit("pins: %s is in bank %d, plan says %d" % (name, pio.bank, TAP_BANKS[k]))
        take("tap_rxc[%d]" % k, pio)
    take("mgmt_rxc", by_function(pios, MGMT_RX_CLOCK))

    # TAP PORTS
    # Each port keeps to the pair of PIOs (A/B or C/D) of its clock pin, in
    # the rows nearest that pin.
    for k in range(8):
        rxc = pins["tap_rxc[%d]" % k]
        pair = "AB" if rxc.pio in "AB" else "CD"
        near = sorted((p for p in bank_free(rxc.bank) if p.pio in pair),
                      key=lambda p: (abs(along(p) - along(rxc)), p.pio))
        signals = ["tap_rxctl[%d]" % k] + ["tap_rxd[%d]" % (4 * k + i) for i in range(4)]
        if len(near) < len(signals):
            sys.exit("pins: bank %d lacks pins for tap %d" % (rxc.bank, k))
        for signal, pio in zip(signals, near):
            take(signal, pio)

    # MANAGEMENT PORT
    # Receive beside its clock pin in bank 1, transmit and MDIO at the inner
    # end of bank 0.
    rxc = pins["mgmt_rxc"]
    near = sorted(bank_free(1), key=lambda p: (abs(p.col - rxc.col), p.pio))
    for signal, pio in zip(["mgmt_rxctl"] + bits("mgmt_rxd", 4), near):
        take(signal, pio)
    inner = sorted(bank_free(0), key=lambda p: (-p.col, p.pio))
    transmit = ["mgmt_txc", "mgmt_txctl"] + bits("mgmt_txd", 4) + ["mgmt_mdc", "mgmt_mdio"]
    for signal, pio in zip(transmit, inner):
        take(signal, pio)

    # SRAMS
    # Top bank from the outer corner inwards, then the upper rows of the
    # side bank below that corner.
    for n in range(2):
        top = sorted(bank_free(SRAM_TOP_BANK[n]), key=lambda p: (p.col if n == 0 else -p.col, p.pio))
        side = sorted(bank_free(SRAM_OVERFLOW_BANK[n]), key=lambda p: (p.row, p.pio))
        signals = sram_signals(n)
        if len(top) + len(side) < len(signals):
            sys.exit("pins: SRAM %d needs %d pins, banks have %d" % (n, len(signals), len(top) + len(side)))
        for signal, pio in zip(signals, top + side):
            take(signal, pio)

    # RESET AND LEDS
    bottom = sorted(bank_free(4), key=lambda p: (p.col, p.pio))
    for signal, pio in zip(["reset_n"] + bits("led", 4), bottom):
        take(signal, pio)

    missing = [s for s in top_ports() if s not in pins]
    if missing:
        sys.exit("pins: no pin for %s" % ", ".join(missing))
    return pins


def group(signal):
    base = signal.split("[")[0]
    if base.startswith("tap_"):
        index = int(re.search(r"\[(\d+)\]", signal).group(1))
        port = index // 4 if base == "tap_rxd" else index
        return "tap port %d" % port
    if base.startswith("mgmt_"):
        return "management port"
    if base.startswith("sram"):
        return "SRAM %s" % base[4]
    if base == "clk_osc":
        return "oscillator"
    return "reset and LEDs"


def write_lpf(pins, path):
    lines = ["# Generated by flow/pins.py from the Trellis database for %s. Do not edit." % PACKAGE, ""]

    lines.append("# CLOCKS")
    for port, mhz in CLOCK_PORTS:
        lines.append('FREQUENCY PORT "%s" %g MHZ;' % (port, mhz))
    for net, mhz in CLOCK_NETS:
        lines.append('FREQUENCY NET "%s" %g MHZ;' % (net, mhz))

    order = top_ports()
    groups = []
    for signal in order:
        if group(signal) not in groups:
            groups.append(group(signal))
    signals = sorted(pins, key=lambda s: (groups.index(group(s)), order.index(s)))

    current = None
    for signal in signals:
        pio = pins[signal]
        if group(signal) != current:
            current = group(signal)
            lines.append("")
            lines.append("# %s" % current.upper())
        lines.append('LOCATE COMP "%s" SITE "%s";  # bank %d R%dC%d%s%s' % (
            signal, pio.ball, pio.bank, pio.row, pio.col, pio.pio,
            " " + pio.function if pio.function else ""))
        lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (signal, IO_TYPE))
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def bank_table(pios, pins):
    total = collections.Counter(p.bank for p in pios)
    used = collections.Counter(p.bank for p in pins.values())
    rows = ["| Bank | Pins | Used | Free |", "|---|---|---|---|"]
    for bank in sorted(total):
        rows.append("| %d | %d | %d | %d |" % (bank, total[bank], used[bank], total[bank] - used[bank]))
    rows.append("| all | %d | %d | %d |" % (sum(total.values()), sum(used.values()),
                                           sum(total.values()) - sum(used.values())))
    return "\n".join(rows)


def read_lpf(path):
    sites = {}
    io_types = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#")[0].strip()
            if not text:
                continue
            m = re.match(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";$', text)
            if m:
                if m.group(1) in sites:
                    sys.exit("pins: %s line %d locates %s twice" % (path, number, m.group(1)))
                sites[m.group(1)] = m.group(2)
                continue
            m = re.match(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);$', text)
            if m:
                io_types[m.group(1)] = m.group(2)
                continue
            if re.match(r'FREQUENCY (PORT|NET) "[^"]+" [\d.]+ MHZ;$', text):
                continue
            sys.exit("pins: %s line %d not understood: %s" % (path, number, text))
    return sites, io_types


def netlist_ports(path):
    with open(path) as f:
        design = json.load(f)
    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("pins: %s has %d top modules" % (path, len(tops)))
    names = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        names += bits(name, width) if width > 1 else [name]
    return names


def check(lpf_path, pins, netlist):
    sites, io_types = read_lpf(lpf_path)
    errors = []
    expected = netlist_ports(netlist) if netlist else top_ports()
    for signal in expected:
        if signal not in sites:
            errors.append("%s has no LOCATE" % signal)
        if io_types.get(signal) != IO_TYPE:
            errors.append("%s has IO_TYPE %s" % (signal, io_types.get(signal)))
    for signal in sites:
        if signal not in expected:
            errors.append("%s is located but is no port of the design" % signal)
    balls = collections.Counter(sites.values())
    errors += ["ball %s used %d times" % (b, n) for b, n in balls.items() if n > 1]
    for signal, pio in pins.items():
        if signal in sites and sites[signal] != pio.ball:
            errors.append("%s on %s, bank plan says %s" % (signal, sites[signal], pio.ball))
    for message in errors:
        print("pins: " + message, file=sys.stderr)
    return not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--write", help="write the LPF here")
    parser.add_argument("--check", help="check this LPF against the bank plan")
    parser.add_argument("--netlist", help="yosys JSON whose top ports the LPF must cover")
    parser.add_argument("--banks", action="store_true", help="print pins per bank")
    args = parser.parse_args()

    pios = load_pios(args.database)
    pins = assign(pios)
    if args.write:
        write_lpf(pins, args.write)
    if args.banks:
        print(bank_table(pios, pins))
    if args.check:
        if not check(args.check, pins, args.netlist):
            sys.exit(1)
        print("pins: %s covers %d ports" % (args.check, len(pins)))


if __name__ == "__main__":
    main()
