#!/usr/bin/env python3
"""Check in yosys's ECP5 netlist of restart_path that the asynchronous set of
the time base's restart synchronizer comes from registers only, through an OR.

The leaves of the set's logic cone must be flip-flop outputs, the cone must
compute their OR, and at most one leaf may be a register other than a reset
synchronizer stage (a set-type flop fed by a set-type flop with a constant 0
input, both set from the board's inputs alone). A decode of several
registers that change on one edge fails, as does any cone the script cannot
evaluate.
"""

import itertools
import json
import sys

SYNCHRONIZER = "time_base.restart_release.stage"


def main():
    if len(sys.argv) != 2:
        print("usage: restart_netlist.py <restart_path json>", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"].get("restart_path")
    if module is None:
        print("FAIL restart_netlist: module restart_path not in the netlist")
        return 1

    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, port)
    inputs = set()
    for port in module["ports"].values():
        if port["direction"] == "input":
            inputs.update(port["bits"])

    # RESTART SYNCHRONIZER
    stage = module["netnames"].get(SYNCHRONIZER)
    if stage is None:
        print(f"FAIL restart_netlist: net {SYNCHRONIZER} not in the netlist")
        return 1
    flops = [drivers.get(bit) for bit in stage["bits"]]
    if any(flop is None or cells[flop[0]]["type"] != "TRELLIS_FF" for flop in flops):
        print(f"FAIL restart_netlist: {SYNCHRONIZER} is not driven by flip-flops only")
        return 1
    sets = {cells[flop[0]]["connections"]["LSR"][0] for flop in flops}
    if len(sets) != 1:
        print(f"FAIL restart_netlist: the synchronizer flops have {len(sets)} set nets")
        return 1
    root = sets.pop()

    # CONE
    # Walk back through LUT4s to the flip-flops and inputs that feed the set.
    luts = {}
    leaves = set()
    pending = [root]
    while pending:
        bit = pending.pop()
        if bit in ("0", "1") or bit in luts or bit in leaves:
            continue
        driver = drivers.get(bit)
        if driver is None:
            if bit in inputs:
                print("FAIL restart_netlist: a board input reaches the set without a register")
            else:
                print(f"FAIL restart_netlist: net {bit} in the set's cone has no driver")
            return 1
        name, port = driver
        kind = cells[name]["type"]
        if kind == "TRELLIS_FF" and port == "Q":
            leaves.add(bit)
        elif kind == "LUT4" and port == "Z":
            luts[bit] = cells[name]
            pending.extend(cells[name]["connections"][pin][0] for pin in "ABCD")
        else:
            print(f"FAIL restart_netlist: {kind} {name} in the set's cone cannot be evaluated")
            return 1

    def value(bit, assignment, memo):
        if bit in ("0", "1"):
            return int(bit)
        if bit in assignment:
            return assignment[bit]
        if bit not in memo:
            lut = luts[bit]
            index = 0
            for position, pin in enumerate("ABCD"):
                index |= value(lut["connections"][pin][0], assignment, memo) << position
            init = int(str(lut["parameters"]["INIT"]), 2)
            memo[bit] = (init >> index) & 1
        return memo[bit]

    order = sorted(leaves, key=str)
    not_or = [values for values in itertools.product((0, 1), repeat=len(order))
              if value(root, dict(zip(order, values)), {}) != int(any(values))]

    # LEAVES
    def flop(bit):
        return cells[drivers[bit][0]]

    def from_inputs(bit):
        seen = set()
        pending = [bit]
        while pending:
            net = pending.pop()
            if net in ("0", "1") or net in inputs or net in seen:
                continue
            seen.add(net)
            driver = drivers.get(net)
            if driver is None or cells[driver[0]]["type"] != "LUT4":
                return False
            pending.extend(cells[driver[0]]["connections"][pin][0] for pin in "ABCD")
        return True

    def synchronizer_stage(bit):
        last = flop(bit)
        if last["parameters"].get("REGSET") != "SET":
            return False
        first_bit = last["connections"]["DI"][0]
        if first_bit not in drivers or drivers[first_bit][1] != "Q":
            return False
        first = cells[drivers[first_bit][0]]
        return (first["type"] == "TRELLIS_FF" and first["parameters"].get("REGSET") == "SET"
                and first["connections"]["DI"][0] == "0"
                and first["connections"]["LSR"] == last["connections"]["LSR"]
                and from_inputs(last["connections"]["LSR"][0]))

    registers = [bit for bit in order if not synchronizer_stage(bit)]

    def label(bit):
        names = [(("_LUT4" in name or "_TRELLIS" in name), len(name), name, net["bits"])
                 for name, net in module["netnames"].items()
                 if bit in net["bits"] and not net.get("hide_name")]
        if not names:
            return drivers[bit][0]
        _, _, name, bits = min(names)
        return name if len(bits) == 1 else f"{name}[{bits.index(bit)}]"

    print(f"restart set cone: {len(luts)} LUT4, leaves "
          + ", ".join(f"{label(bit)}{'' if bit in registers else ' (synchronizer)'}" for bit in order))
    failed = False
    if not_or:
        print(f"FAIL restart_netlist: the set is not the OR of its {len(order)} leaves "
              f"({len(not_or)} of {2 ** len(order)} leaf values differ)")
        failed = True
    if len(registers) > 1:
        print(f"FAIL restart_netlist: {len(registers)} registers other than reset synchronizers "
              "reach the set: " + ", ".join(label(bit) for bit in registers))
        failed = True
    if failed:
        return 1
    print("PASS restart_netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
