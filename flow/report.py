#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCKS = ["sys_clk", "eng_clk", "mgmt_rxc"] + ["tap_rxc[%d]" % k for k in range(8)]
SYNTH_CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO"]
PLACED_CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "DCCA", "EHXPLLL"]


class ParseError(Exception):
    pass


def clock_name(text):
    return re.sub(r"\$TRELLIS_IO_IN$", "", text.replace("$glbnet$", ""))


def synth_cells(path, top):
    # Cell counts of the top module from the last 'stat' of a yosys log
    with open(path) as f:
        lines = f.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == "=== %s ===" % top]
    if not starts:
        raise ParseError("%s: no stat section for %s" % (path, top))
    cells = None
    counts = {}
    for line in lines[starts[-1] + 1:]:
        text = line.strip()
        if cells is None:
            m = re.match(r"^(\d+)\s+cells$", text)
            if m:
                cells = int(m.group(1))
            continue
        if not text:
            break
        m = re.match(r"^(\d+)\s+(\S+)$", text)
        if not m:
            raise ParseError("%s: stat line not understood: %s" % (path, line))
        counts[m.group(2)] = int(m.group(1))
    if cells is None:
        raise ParseError("%s: stat section of %s has no cell count" % (path, top))
    return counts


def placed_cells(path):
    with open(path) as f:
        lines = f.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.strip() == "Info: Device utilisation:"]
    if not starts:
        raise ParseError("%s: no device utilisation section" % path)
    usage = {}
    for line in lines[starts[-1] + 1:]:
        text = line.strip()
        if text in ("Info:", ""):
            break
        m = re.match(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%$", text)
        if not m:
            raise ParseError("%s: utilisation line not understood: %s" % (path, line))
        usage[m.group(1)] = (int(m.group(2)), int(m.group(3)))
    for cell in PLACED_CELLS:
        if cell not in usage:
            raise ParseError("%s: utilisation has no %s" % (path, cell))
    return usage


def frequencies(path):
    # The last figure that nextpnr gives for each clock is the routed one
    with open(path) as f:
        text = f.read()
    if "Routing complete" not in text:
        raise ParseError("%s: routing did not complete" % path)
    routed = text[text.rindex("Routing complete"):]
    fmax = {}
    for line in routed.splitlines():
        if "Max frequency for clock" not in line:
            continue
        m = re.match(r"^(?:Info|ERROR): Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)$", line)
        if not m:
            raise ParseError("%s: frequency line not understood: %s" % (path, line))
        fmax[clock_name(m.group(1))] = (float(m.group(2)), float(m.group(4)), m.group(3))
    if not fmax:
        raise ParseError("%s: no routed clock frequencies" % path)
    return fmax


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--yosys", help="yosys log with stat")
    parser.add_argument("--nextpnr", help="nextpnr log")
    parser.add_argument("--top", default="rtt_top")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks that must be reported")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--require-pass", action="store_true", help="fail when a clock misses its target")
    args = parser.parse_args()

    figures = {}
    failed_clocks = []
    try:
        if args.yosys:
            cells = synth_cells(args.yosys, args.top)
            figures["synthesis"] = {cell: cells.get(cell, 0) for cell in SYNTH_CELLS}
            print("| Synthesis cell | Count |")
            print("|---|---|")
            for cell in SYNTH_CELLS:
                print("| %s | %d |" % (cell, cells.get(cell, 0)))
            print()
        if args.nextpnr:
            usage = placed_cells(args.nextpnr)
            fmax = frequencies(args.nextpnr)
            wanted = [c for c in args.clocks.split(",") if c]
            missing = [c for c in wanted if c not in fmax]
            if missing:
                raise ParseError("%s: no routed frequency for %s" % (args.nextpnr, ", ".join(missing)))
            figures["placed"] = {cell: {"used": usage[cell][0], "available": usage[cell][1]} for cell in PLACED_CELLS}
            figures["fmax"] = {c: {"achieved": f[0], "target": f[1], "result": f[2]} for c, f in fmax.items()}
            print("| Placed cell | Used | Available | % |")
            print("|---|---|---|---|")
            for cell in PLACED_CELLS:
                used, available = usage[cell]
                print("| %s | %d | %d | %d |" % (cell, used, available, 100 * used // available))
            print()
            print("| Clock | Fmax MHz | Target MHz | Result |")
            print("|---|---|---|---|")
            for clock in sorted(fmax):
                achieved, target, result = fmax[clock]
                print("| %s | %.2f | %.2f | %s |" % (clock, achieved, target, result))
                if result != "PASS":
                    failed_clocks.append(clock)
    except (ParseError, OSError) as error:
        print("report: %s" % error, file=sys.stderr)
        sys.exit(2)

    if not figures:
        print("report: nothing to parse", file=sys.stderr)
        sys.exit(2)
    if args.json:
        with open(args.json, "w") as f:
            json.dump(figures, f, indent=1, sort_keys=True)
    if failed_clocks and args.require_pass:
        print("report: clocks below target: %s" % ", ".join(failed_clocks), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
