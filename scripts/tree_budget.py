#!/usr/bin/env python3
"""Clock tree budget per sink, estimated from a placed DEF before the tree is built."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clock-pin", default="clk_core")
    args = parser.parse_args()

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
