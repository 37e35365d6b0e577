#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys

UTILIZATION_TOLERANCE = 0.005
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.002
SIGNAL_LAYERS = ["met1", "met2", "met3", "met4"]
PIN_LAYERS = ["met2", "met3", "met4"]
CHANNEL_MIN = 14.0

# Each layout's own floorplan figures. The base grade, grade 91 and the low-power layout share
# the base's outline. The compact derivative has the slot of its own specification section:
# its utilization is the one measured at its global placement, its pair gaps are closed to
# cells, and its middle column and margins are those of its track budget.
BASE_TARGETS = {"utilization": 0.46, "die_area_max": None, "pair_gap_min": 40.0, "column_min": 120.0,
                "margin_min": 120.0, "orient": {"pull": "MX", "push": "R0"}, "blocked_gaps": False}
LAYOUT_TARGETS = {
    "base": BASE_TARGETS,
    "grade91": BASE_TARGETS,
    "lp": BASE_TARGETS,
    "compact": {"utilization": 0.574, "die_area_max": 4071000.0, "pair_gap_min": 13.8, "column_min": 60.0,
                "margin_min": 14.0, "orient": {"pull": "MX", "push": "R0"}, "blocked_gaps": True},
}
CORNER_DISTANCE = 50.0
EDGE_DISTANCE = 5.0
DEF_ORIENT = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
HALF_OF = {"qdr0": "west", "dram": "west", "qdr1": "east", "hash": "east"}


class Unreadable(Exception):
    pass


def take_word(text, index):
    if text[index] != "{":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index:end], end
    depth = 0
    for end in range(index, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            return text[index + 1:end], end + 1
    raise Unreadable("unbalanced braces in the settings")


def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        else:
            word, index = take_word(text, index)
            words.append(word)
    return words


# The settings are read by Tcl itself for the layout that LAYOUT_NAME and CORE_PERIOD name, as
# the flow reads them, and a value with more than one word is taken as a list.
def read_settings(path):
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PDK_ROOT", "/opt/pdk")
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {env argv argv0 argc tcl_interactive}} continue\n"
              "  puts \"$name\\t[string map {\\n { } \\t { }} [set $name]]\"\n"
              "}\n")
    try:
        result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as problem:
        raise Unreadable(f"tclsh could not read {path}: {problem}")
    if result.returncode != 0:
        raise Unreadable(f"tclsh could not read {path}: {result.stderr.strip()[:200]}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        words = tcl_words(value)
        settings[name] = words if len(words) > 1 else value
    if "layout_name" not in settings:
        raise Unreadable(f"{path} names no layout")
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not kind or not size:
                raise Unreadable(f"{path}: macro {match.group(1)} has no class or size")
            masters[match.group(1)] = (kind.group(1).split(), float(size.group(1)), float(size.group(2)))
    if not masters:
        raise Unreadable("no LEF macros read")
    return masters


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)
    components = section(text, "COMPONENTS")
    pins = section(text, "PINS")
    if not units or not die or not rows or components is None or pins is None:
        raise Unreadable(f"{path}: no units, die area, rows, components or pins")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": [],
              "pins": {}, "blockages": [], "wires": []}
    for x, y, count, step in rows:
        design["rows"].append((int(x) / scale, int(y) / scale, (int(x) + int(count) * int(step)) / scale))

    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            location = (int(x) / scale, int(y) / scale) if x is not None else None
            design["components"].append((name, master, status, location, orient))
        elif entry.strip():
            raise Unreadable(f"{path}: component entry not understood: {entry.strip()[:80]}")

    for entry in pins.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        location = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
        design["pins"][name.group(1)] = (use.group(1) if use else "SIGNAL", layers, location)

    blockages = section(text, "BLOCKAGES") or ""
    for match in re.finditer(r"-\s+PLACEMENT\s+(\+\s+SOFT\s+)?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             blockages):
        box = [int(value) / scale for value in match.groups()[1:]]
        design["blockages"].append(("soft" if match.group(1) else "hard", box))

    nets = section(text, "NETS") or ""
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)", nets):
        design["wires"].append(match.group(1))
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and \
        outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def target_of(name, targets):
    for target in targets:
        if target in name:
            return target
    index = re.search(r"\[(\d+)\\?\]", name)
    if index and int(index.group(1)) < len(targets):
        return targets[int(index.group(1))]
    return None


def check(settings, masters, design, routed=False):
    errors = []

    # settings
    def number(key):
        if key not in settings:
            raise Unreadable(f"settings have no {key}")
        try:
            return float(settings[key])
        except (TypeError, ValueError):
            raise Unreadable(f"setting {key} is not a number")

    layout = settings["layout_name"]
    if layout not in LAYOUT_TARGETS:
        raise Unreadable(f"layout {layout} has no floorplan figures")
    figures = LAYOUT_TARGETS[layout]
    if abs(number("core_utilization") - figures["utilization"]) > 1e-9:
        errors.append(f"setting core_utilization is {settings['core_utilization']}, not {figures['utilization']}")
    if abs(number("aspect_ratio") - ASPECT_RATIO) > 1e-9:
        errors.append(f"setting aspect_ratio is {settings['aspect_ratio']}, not {ASPECT_RATIO}")
    for key in ("signal_layers", "clock_layers"):
        low, _, high = str(settings.get(key, "")).partition("-")
        if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS:
            errors.append(f"setting {key} {settings.get(key)} leaves met1 to met4")
    if settings.get("signal_layers") != "met1-met4":
        errors.append(f"setting signal_layers is {settings.get('signal_layers')}, not met1-met4")
    for key in ("pin_layer_vertical", "pin_layer_horizontal"):
        if settings.get(key) not in PIN_LAYERS:
            errors.append(f"setting {key} {settings.get(key)} is not one of {PIN_LAYERS}")
    if settings.get("pull_orient") != figures["orient"]["pull"] or settings.get("push_orient") != figures["orient"]["push"]:
        errors.append(f"settings do not turn pull buffers {figures['orient']['pull']} and push buffers "
                      f"{figures['orient']['push']}")
    # a gap setting is one width, or a width for each macro row
    gaps = settings.get("pair_gap")
    gaps = [float(value) for row in (gaps[1::2] if isinstance(gaps, list) else [settings.get("pair_gap")])
            for value in tcl_words(row)]
    if min(gaps) < figures["pair_gap_min"]:
        errors.append(f"setting pair_gap {settings['pair_gap']} is under {figures['pair_gap_min']}")
    if number("column_min") < figures["column_min"]:
        errors.append(f"setting column_min {settings['column_min']} is under {figures['column_min']}")
    halo = number("macro_halo")
    if halo <= 0:
        errors.append("setting macro_halo leaves no keep-out")
    scan_map = settings.get("scan_map")
    if not isinstance(scan_map, list) or len(scan_map) % 2:
        raise Unreadable("setting scan_map is not a list of pairs")
    plain = dict(zip(scan_map[0::2], scan_map[1::2]))
    for master in masters:
        base = re.match(r".*__([a-z]+)_\d+$", master)
        if base and re.match(r"e?df", base.group(1)) and base.group(1) not in plain:
            errors.append(f"scan_map has no scan flop for {master}")

    # outline
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    if abs(width / height - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
        errors.append(f"die {width:.2f} x {height:.2f} um is {width / height:.4f}:1, not {ASPECT_RATIO}:1")
    frozen = settings.get("frozen_die", [])
    if isinstance(frozen, str) or len(frozen) != 2:
        errors.append(f"setting frozen_die is {frozen!r}, not a width and a height")
    elif abs(width - float(frozen[0])) > 0.001 or abs(height - float(frozen[1])) > 0.001:
        errors.append(f"die {width:.3f} x {height:.3f} um is not the frozen outline {frozen[0]} x {frozen[1]} um")
    if figures["die_area_max"] is not None and width * height > figures["die_area_max"]:
        errors.append(f"die {width * height:.0f} um2 is over the slot of {figures['die_area_max']:.0f} um2")
    core = [min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), 0.0]
    row_height = None
    for kinds, size_x, size_y in masters.values():
        if kinds[:1] == ["CORE"] and len(kinds) == 1:
            row_height = size_y
            break
    if row_height is None:
        raise Unreadable("no core cell in the LEFs")
    core[3] = max(row[1] for row in design["rows"]) + row_height
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization and scan
    used = 0.0
    macros = []
    cells = []
    scan_flops = 0
    for name, master, status, location, orient in design["components"]:
        if master not in masters:
            raise Unreadable(f"component {name} has master {master}, which no LEF holds")
        kinds, size_x, size_y = masters[master]
        if status == "UNPLACED" or location is None:
            errors.append(f"{name} is not placed")
            continue
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        box = (location[0], location[1], location[0] + size_x, location[1] + size_y)
        if kinds[0] == "BLOCK":
            macros.append((name, master, status, box, orient))
            used += size_x * size_y
        elif kinds[0] == "CORE" and "SPACER" not in kinds:
            used += size_x * size_y
            cells.append((name, box))
            base = re.match(r".*__([a-z]+)_\d+$", master)
            if base and base.group(1) in plain:
                errors.append(f"{name} is a plain flop ({master})")
            elif base and base.group(1) in plain.values():
                scan_flops += 1
    utilization = used / core_area
    # Utilization is defined at global placement, so a routed layout only reports it.
    if not routed and abs(utilization - figures["utilization"]) > UTILIZATION_TOLERANCE:
        errors.append(f"utilization {100 * utilization:.2f} % is not {100 * figures['utilization']:.1f} %")
    if scan_flops == 0:
        errors.append("no scan flops")

    # macros
    targets = settings.get("target_names")
    slots = settings.get("target_slots")
    if not isinstance(targets, list) or not isinstance(slots, list):
        raise Unreadable("settings have no target names or slots")
    slot_of = {}
    for target, slot in zip(slots[0::2], slots[1::2]):
        slot_of[target] = tuple(tcl_words(slot))
    kind_of = {settings.get("pull_master"): "pull", settings.get("push_master"): "push"}
    orient_of = {kind: DEF_ORIENT[orient] for kind, orient in figures["orient"].items()}
    placed = {}
    for name, master, status, box, orient in macros:
        kind = kind_of.get(master)
        target = target_of(name, targets)
        if kind is None or target is None:
            errors.append(f"macro {name} ({master}) is no pull or push buffer of a target")
            continue
        if (target, kind) in placed:
            errors.append(f"{target} has two {kind} buffers")
        placed[(target, kind)] = box
        if orient != orient_of[kind]:
            errors.append(f"{target} {kind} buffer {name} has orientation {orient}, not {orient_of[kind]}")
        if status != "FIXED":
            errors.append(f"macro {name} is {status}, not FIXED")
        if not covers(core, box):
            errors.append(f"macro {name} leaves the core")
        offset = math.fmod(box[3], number("gcell_pitch"))
        window = [float(value) for value in settings.get("top_edge_window", [])]
        if len(window) != 2 or not window[0] - 1e-3 <= offset <= window[1] + 1e-3:
            errors.append(f"macro {name} top edge is {offset:.2f} um above a gcell line")
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(kind_ == "hard" and covers(blockage, keepout) for kind_, blockage in design["blockages"]):
            errors.append(f"macro {name} has no keep-out of {halo} um")
        for cell, cell_box in cells:
            if overlap(cell_box, keepout):
                errors.append(f"{cell} lies in the keep-out of {name}")
                break
    boxes = list(placed.items())
    for index, (key, box) in enumerate(boxes):
        for other_key, other in boxes[index + 1:]:
            if overlap(box, other):
                errors.append(f"{key[0]} {key[1]} buffer overlaps {other_key[0]} {other_key[1]} buffer")
    for target in targets:
        for kind in ("pull", "push"):
            if (target, kind) not in placed:
                errors.append(f"{target} has no {kind} buffer")
    if len(placed) == 2 * len(targets):
        rows = {}
        for target in targets:
            row, side = slot_of.get(target, (None, None))
            pull, push = placed[(target, "pull")], placed[(target, "push")]
            gap = max(push[0] - pull[2], pull[0] - push[2])
            if gap < figures["pair_gap_min"] - 0.5:
                errors.append(f"{target} macros are {gap:.1f} um apart, under {figures['pair_gap_min']}")
            span = (min(pull[0], push[0]), min(pull[1], push[1]), max(pull[2], push[2]), max(pull[3], push[3]))
            rows.setdefault(row, {})[side] = span
            if (side == "west") != (span[2] < (die_x0 + die_x1) / 2):
                errors.append(f"{target} macros are not in the {side} half")
        if set(rows) == {"A", "B"}:
            if min(span[1] for span in rows["B"].values()) <= max(span[3] for span in rows["A"].values()):
                errors.append("row B does not stand above row A")
            for row in rows.values():
                if "west" in row and "east" in row:
                    column = row["east"][0] - row["west"][2]
                    if column < figures["column_min"]:
                        errors.append(f"middle column is {column:.1f} um, under {figures['column_min']}")
                    for margin in (row["west"][0] - core[0], core[2] - row["east"][2]):
                        if margin < figures["margin_min"] - 0.5:
                            errors.append(f"an outer margin is {margin:.1f} um, under {figures['margin_min']}")
        for box in placed.values():
            for gap in (box[0] - core[0], core[2] - box[2], box[1] - core[1]):
                if 1e-3 < gap < CHANNEL_MIN:
                    errors.append(f"a macro leaves a {gap:.2f} um channel to the core edge, too narrow for taps")
        for index, (key, box) in enumerate(boxes):
            for other_key, other in boxes[index + 1:]:
                if box[1] < other[3] and other[1] < box[3]:
                    gap = max(other[0] - box[2], box[0] - other[2])
                else:
                    gap = max(other[1] - box[3], box[1] - other[3])
                if 1e-3 < gap < CHANNEL_MIN:
                    between = (min(box[2], other[2]), max(box[1], other[1]), max(box[0], other[0]),
                               min(box[3], other[3]))
                    closed = any(kind == "hard" and covers(blockage, between) for kind, blockage in design["blockages"])
                    rows_inside = [row for row in design["rows"] if between[1] <= row[1] < between[3]
                                   and row[0] < between[2] - 1e-3 and row[2] > between[0] + 1e-3]
                    if not figures["blocked_gaps"]:
                        errors.append(f"{key[0]} {key[1]} and {other_key[0]} {other_key[1]} leave a {gap:.2f} um channel")
                    elif not closed:
                        errors.append(f"{key[0]} {key[1]} and {other_key[0]} {other_key[1]} leave a {gap:.2f} um gap "
                                      "open to cells")
                    elif rows_inside:
                        errors.append(f"{key[0]} {key[1]} and {other_key[0]} {other_key[1]} leave rows in a {gap:.2f} um gap")
    if not any(kind == "soft" for kind, _ in design["blockages"]):
        errors.append("no soft blockage over the channels")

    # pins
    def edge_of(location):
        x, y = location
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        return edge if distances[edge] <= EDGE_DISTANCE else None

    eighth = width / 8.0
    for name, (use, layers, location) in design["pins"].items():
        if use in ("POWER", "GROUND"):
            continue
        if location is None:
            errors.append(f"pin {name} is not placed")
            continue
        for layer in layers:
            if layer not in PIN_LAYERS:
                errors.append(f"pin {name} is on {layer}")
        edge = edge_of(location)
        base = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        bit = int(bit.group(1)) if bit else 0
        prefix = name.split("_")[0]
        if name == "clk_core":
            if math.hypot(location[0] - die_x0, location[1] - die_y0) > CORNER_DISTANCE:
                errors.append("clk_core is not at the southwest corner")
        elif prefix in HALF_OF or base in ("phase_half", "phase_qtr"):
            if edge != "south":
                errors.append(f"pin {name} is not on the south edge")
            elif prefix in HALF_OF and (HALF_OF[prefix] == "west") != (location[0] < (die_x0 + die_x1) / 2):
                errors.append(f"pin {name} is not in the {HALF_OF[prefix]} half of the south edge")
        elif base in ("cmd_valid", "cmd_ready", "cmd_data", "pull_data_valid", "pull_data_ready", "pull_data"):
            engine = bit // 64 if base == "cmd_data" else bit // 32 if base == "pull_data" else bit
            if edge != "north":
                errors.append(f"pin {name} is not on the north edge")
            elif not engine * eighth <= location[0] - die_x0 <= (engine + 1) * eighth:
                errors.append(f"pin {name} is outside the north edge eighth of engine {engine}")
        elif base.startswith("pull_req_") or base.startswith("push_"):
            if edge != "north":
                errors.append(f"pin {name} is not on the north edge")
            elif abs(location[0] - (die_x0 + die_x1) / 2) > width / 8.0:
                errors.append(f"pin {name} is not at the middle of the north edge")
        elif base.startswith("ring_") or base in ("clk_ring", "rst_core_n", "rst_ring_n", "test_mode", "scan_en",
                                                 "scan_in", "scan_out"):
            if edge != "west":
                errors.append(f"pin {name} is not on the west edge")
        else:
            errors.append(f"pin {name} has no side in the floorplan")
    if "clk_core" not in design["pins"]:
        errors.append("no clk_core pin")

    # routing layers
    for layer in set(design["wires"]):
        if layer not in SIGNAL_LAYERS and layer not in ("li1",):
            errors.append(f"signal wires on {layer}")

    summary = (f"die {width:.2f} x {height:.2f} um ({width / height:.4f}:1), core {core_area:.0f} um2, "
               f"utilization {100 * utilization:.2f} %, {len(macros)} macros, {scan_flops} scan flops, "
               f"{len(design['pins'])} pins")
    return errors, summary


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow settings to the floorplan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", action="store_true", help="a routed layout, whose utilization is only reported")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        errors, summary = check(settings, masters, design, args.routed)
    except (OSError, Unreadable, ValueError, KeyError, IndexError, ZeroDivisionError) as problem:
        print(f"check_floorplan: FAIL, can not read the inputs: {problem}")
        return 1
    print(f"check_floorplan: {summary}")
    for error in errors:
        print(f"check_floorplan: {error}")
    print(f"check_floorplan: {'FAIL' if errors else 'PASS'} ({len(errors)} misses)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
