#!/usr/bin/env python3
"""Clock tree budget per sink, estimated from a placed DEF before the tree is built, or read
from the pad step's report for the branches behind the SRAM port gates and the register bank
gates of the low-power layout."""
import argparse
import re
import sys

TRUNK_NS_PER_MM = 0.4
GATE_NS = 0.55
LEAF_NS = 0.7
DERATE = 1.05
LIMIT_NS = 3.5

SINK = re.compile(r"sky130_fd_sc_hd__(s?df|s?edf|dlx|dlrt)|sky130_sram_")


def fail(message):
    print(f"tree_budget: FAIL {message}")
    sys.exit(1)


TAP_ROW = re.compile(r"^(?P<name>\S.*?)\s+(?P<leaves>\d+)\s+(?P<repeaters>\d+)\s+(?P<latest>\d+\.\d+)\s+"
                     r"(?P<padded>\d+\.\d+)(?:\s+(?P<pads>.*))?$")
MACRO_GATE = re.compile(r"g_target\\?\[(\d)\\?\]\.u_tgt\.(u_pull_buffer|u_push_buffer)\.(u_wr_gate|u_rd_gate)")
BANK_GATE = re.compile(r"^(\S*\.u_\w+_bank|u_pull\.g_bus\[\d\]\.u_bus_gate)\.u_gate$")
BOX_LIMIT_UM = 600.0


# Each SRAM port gate drives one macro clock pin, so its branch's latest sink is that pin. The
# gate's own delay must come out of the branch's padding: without pads, the pin must arrive no
# later than the latest branch of the rest of the tree, so that no other branch is padded to it.
def macro_branches(taps_file, expected, banks_expected=0, placed_def=None):
    try:
        lines = open(taps_file).read().splitlines()
    except OSError as error:
        fail(f"cannot read {taps_file}: {error}")
    rows = []
    for line in lines[3:]:
        if not line.strip():
            continue
        match = TAP_ROW.match(line)
        if not match:
            fail(f"unparsed line in {taps_file}: {line}")
        rows.append(match)
    if lines[2:3] != [] and not lines[2].startswith("tap and gate"):
        fail(f"{taps_file} has no table heading")
    macros = [row for row in rows if MACRO_GATE.search(row["name"])]
    banks = [row for row in rows if BANK_GATE.match(gate_name(row["name"]))]
    others = [row for row in rows if row not in macros and row not in banks]
    if len(macros) != expected:
        fail(f"{len(macros)} SRAM port gate branches in {taps_file}, {expected} expected")
    if not others:
        fail(f"no other branch in {taps_file}")
    tree_latest = max(float(row["latest"]) for row in others)
    tree_padded = max(float(row["padded"]) for row in rows)
    print(f"tree_budget: rest of the tree latest {tree_latest:.3f} ns before padding, {tree_padded:.3f} ns after")
    print(f"{'gate':64} {'unpadded':>9} {'padded':>9} {'pads ns':>8} {'to latest':>10}")
    late = []
    for row in sorted(macros, key=lambda row: MACRO_GATE.search(row["name"]).groups()):
        target, memory, port = MACRO_GATE.search(row["name"]).groups()
        gate = f"g_target[{target}].{memory}.{port}"
        latest, padded = float(row["latest"]), float(row["padded"])
        print(f"{gate:64} {latest:9.3f} {padded:9.3f} {padded - latest:8.3f} {tree_latest - latest:10.3f}")
        if latest > tree_latest:
            late.append(gate)
        if padded > LIMIT_NS:
            fail(f"{gate} is over the insertion budget")
    if late:
        fail(f"{len(late)} SRAM port gate branches arrive after the rest of the tree: {', '.join(late)}")
    if banks_expected:
        bank_branches(banks, banks_expected, tree_latest, placed_def)
    elif banks:
        fail(f"{len(banks)} register bank gate branches in {taps_file}, none expected")
    print("tree_budget: PASS")


def gate_name(tap_and_gate):
    return tap_and_gate.split()[-1].replace("\\", "")


# The register bank gates follow the rule of the SRAM port gates, and the flops behind each
# must sit within the clock tree's cluster size, read from the placed DEF before the tree.
def bank_branches(banks, expected, tree_latest, placed_def):
    if len(banks) != expected:
        fail(f"{len(banks)} register bank gate branches, {expected} expected")
    boxes = gate_boxes(placed_def, [BANK_GATE.match(gate_name(row["name"])).group(0) for row in banks])
    print(f"{'bank gate':64} {'sinks':>5} {'box um':>13} {'unpadded':>9} {'padded':>9} {'to latest':>10}")
    late = []
    wide = []
    for row in sorted(banks, key=lambda row: gate_name(row["name"])):
        gate = gate_name(row["name"])
        latest, padded = float(row["latest"]), float(row["padded"])
        sinks, width, height = boxes[gate]
        print(f"{gate[:-len('.u_gate')]:64} {sinks:5d} {width:6.0f}x{height:<6.0f} {latest:9.3f} {padded:9.3f} "
              f"{tree_latest - latest:10.3f}")
        if latest > tree_latest:
            late.append(gate)
        if padded > LIMIT_NS:
            fail(f"{gate} is over the insertion budget")
        if max(width, height) > BOX_LIMIT_UM:
            wide.append(gate)
    if late:
        fail(f"{len(late)} register bank gate branches arrive after the rest of the tree: {', '.join(late)}")
    if wide:
        fail(f"{len(wide)} register bank gates have flops over {BOX_LIMIT_UM:.0f} um apart: {', '.join(wide)}")


def gate_boxes(placed_def, gates):
    if not placed_def:
        fail("no placed DEF given for the register bank gates' boxes")
    try:
        text = open(placed_def).read()
    except OSError as error:
        fail(f"cannot read {placed_def}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"no UNITS line in {placed_def}")
    scale = float(units.group(1))
    places = {}
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
        cells[name] = match.group(2)

    # clock nets, followed through the buffers that repair put on them
    nets = []
    driver = {}
    for chunk in re.split(r"\n\s*- ", text[text.index("\nNETS "):])[1:]:
        pins = [(name.replace("\\", ""), pin) for name, pin in re.findall(r"\( (\S+) (\S+) \)", chunk)]
        for name, pin in pins:
            if pin in ("GCLK", "X", "Y"):
                driver[(name, pin)] = len(nets)
        nets.append(pins)

    def flops(net):
        found = []
        for name, pin in nets[net]:
            if pin == "CLK":
                found.append(name)
            elif pin == "A" and re.match(r"sky130_fd_sc_hd__(clk)?buf", cells.get(name, "")):
                found += flops(driver[(name, "X")])
        return found

    boxes = {}
    for gate in gates:
        if (gate, "GCLK") not in driver:
            fail(f"no clock net of {gate} in {placed_def}")
        sinks = flops(driver[(gate, "GCLK")])
        if not sinks:
            fail(f"{gate} drives no flop in {placed_def}")
        xs = [places[sink][0] for sink in sinks]
        ys = [places[sink][1] for sink in sinks]
        boxes[gate] = (len(sinks), max(xs) - min(xs), max(ys) - min(ys))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--clock-pin", default="clk_core")
    parser.add_argument("--taps", help="the pad step's report, for the SRAM port gates' branches")
    parser.add_argument("--macro-gates", type=int, default=16)
    parser.add_argument("--bank-gates", type=int, default=0)
    args = parser.parse_args()

    if args.taps:
        macro_branches(args.taps, args.macro_gates, args.bank_gates, args.def_file)
        return
    if not args.def_file:
        fail("no placed DEF given")

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")

    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail("no UNITS line")
    scale = float(units.group(1))

    # clock pin
    pin = re.search(r"- %s \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(args.clock_pin), text, re.S)
    if not pin:
        fail(f"no placed pin {args.clock_pin}")
    pin_x, pin_y = int(pin.group(1)) / scale, int(pin.group(2)) / scale

    # sinks
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("no COMPONENTS section")
    worst = None
    count = 0
    for line in section.group(1).split(";"):
        fields = line.split()
        if len(fields) < 3 or fields[0] != "-" or not SINK.match(fields[2]):
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not place:
            fail(f"sink {fields[1]} is not placed")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        distance_mm = (abs(x - pin_x) + abs(y - pin_y)) / 1000.0
        estimate = (TRUNK_NS_PER_MM * distance_mm + GATE_NS + LEAF_NS) * DERATE
        count += 1
        if worst is None or estimate > worst[0]:
            worst = (estimate, fields[1], distance_mm)
    if count == 0:
        fail("no clock sinks found")

    estimate, name, distance_mm = worst
    print(f"tree_budget: {count} sinks, farthest {name} at {distance_mm:.3f} mm from {args.clock_pin}, "
          f"estimated insertion {estimate:.2f} ns against {LIMIT_NS} ns")
    if estimate > LIMIT_NS:
        fail(f"{name} is over the insertion budget")
    print("tree_budget: PASS")


if __name__ == "__main__":
    main()
