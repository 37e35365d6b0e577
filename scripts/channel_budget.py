#!/usr/bin/env python3
"""Vertical routing channels beside the macro rows: tracks offered against nets that cross.

For each row of macros, the channels are the spans of the core between the macros' keep-outs
(and between the core edges and the outer macros). A channel offers the met2 and met4 tracks
of the DEF's track grid that lie inside it, less the met4 tracks that a power strap or its
spacing covers. A net crosses a channel when its global route guide on a vertical layer
(met2 or met4) spans the row's middle line with its centre inside the channel. Channels run
from macro edge to macro edge (--halo narrows them), because the keep-out round a macro
holds no cells but does hold wires; a guide is one routing cell (6.9 um) wide, so a channel
edge is only known to that cell. The nets that cross are
grouped by the units of their pins, so that the report says what passes where.

Usage:
  channel_budget.py --def PLACED_OR_ROUTED.def --lef A.lef ... [--guides 9_route_global.guide]
                    [--congestion 9_route_global.congestion.rpt] [--halo 5] [--top 8]
Without --guides only the tracks are reported. With --congestion the global router's report of
overflowing routing cells is summed per channel (vertical overflow, cells whose centre lies in
the channel and in the row's macro span). Exit 1 on an unreadable input.
"""
import argparse
import collections
import re
import sys

VERTICAL = ("met2", "met4")
TARGETS = ["qdr0", "qdr1", "dram", "hash"]
# a power strap blocks the tracks within its half width, the spacing and half a wire
STRAP_SPACING = {"met4": 0.3}
WIRE_WIDTH = {"met2": 0.14, "met4": 0.3}


class Unreadable(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            kind = re.search(r"CLASS\s+BLOCK", match.group(2))
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if kind and size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        raise Unreadable("no block macro in the LEF files")
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"DEF has no {name} section")
    return match.group(1)


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable("DEF has no units")
    dbu = float(units.group(1))
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise Unreadable("DEF has no die area")
    die = [int(v) / dbu for v in die.groups()]
    rows = [(int(m.group(1)) / dbu, int(m.group(2)) / dbu, int(m.group(3)) * int(m.group(4)) / dbu) for m in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        raise Unreadable("DEF has no rows")
    row_height = sorted({y for _, y, _ in rows})[1] - sorted({y for _, y, _ in rows})[0]
    core = (min(x for x, _, _ in rows), min(y for _, y, _ in rows), max(x + w for x, _, w in rows),
            max(y for _, y, _ in rows) + row_height)
    tracks = {}
    for m in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks[m.group(4)] = (int(m.group(1)) / dbu, int(m.group(2)), int(m.group(3)) / dbu)
    for layer in VERTICAL:
        if layer not in tracks:
            raise Unreadable(f"DEF has no vertical tracks on {layer}")
    macros = []
    for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = m.groups()
        if master not in sizes:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise Unreadable(f"macro {name} is not placed")
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        w, h = sizes[master]
        if place.group(3) in ("W", "E", "FW", "FE"):
            w, h = h, w
        macros.append({"name": name.replace("\\", ""), "master": master, "box": (x, y, x + w, y + h),
                       "orient": place.group(3)})
    if not macros:
        raise Unreadable("DEF places no macro of the LEF files")
    straps = []
    special = section(text, "SPECIALNETS")
    for m in re.finditer(r"(met4)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         special):
        layer, width, x0, y0, x1, y1 = m.groups()
        if x0 == x1:
            straps.append((layer, int(x0) / dbu, int(width) / dbu, min(int(y0), int(y1)) / dbu,
                           max(int(y0), int(y1)) / dbu))
    nets = {}
    clock_nets = set()
    for m in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        name, body = m.groups()
        head = body.split("+ ROUTED")[0]
        nets[name.replace("\\", "")] = [(a.replace("\\", ""), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        if "USE CLOCK" in body:
            clock_nets.add(name.replace("\\", ""))
    return dbu, die, core, tracks, macros, straps, nets, clock_nets


def read_guides(path, dbu):
    crossing = collections.defaultdict(list)
    text = open(path).read()
    for m in re.finditer(r"^(\S+)\s*\n\(\n(.*?)^\)", text, re.M | re.S):
        name = m.group(1).replace("\\", "")
        for line in m.group(2).splitlines():
            parts = line.split()
            if len(parts) != 5:
                raise Unreadable(f"guide line '{line}' of net {name}")
            if parts[4] in VERTICAL:
                x0, y0, x1, y1 = (int(v) / dbu for v in parts[:4])
                crossing[name].append((parts[4], x0, y0, x1, y1))
    if not crossing:
        raise Unreadable("no guide on a vertical layer")
    return crossing


def read_congestion(path):
    cells = []
    text = open(path).read()
    for m in re.finditer(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*"
                         r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S):
        direction, _, _, over, x0, y0, x1, y1 = m.groups()
        cells.append((direction, int(over), (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2))
    if text.strip() and not cells:
        raise Unreadable(f"{path}: no congestion entry understood")
    return cells


def macro_label(name):
    for index, target in enumerate(TARGETS):
        if f"g_target[{index}]" in name or target in name:
            kind = "pull" if "pull" in name else "push" if "push" in name else "macro"
            return f"{target} {kind}"
    return name


def unit_of(inst, pin):
    if inst == "PIN":
        for target in TARGETS:
            if pin.startswith(target + "_"):
                return f"{target} coprocessor pins"
        if pin.startswith(("scan_", "test_mode")):
            return "scan pins"
        if pin.startswith(("clk_", "rst_")):
            return "clock and reset pins"
        if pin.startswith("ring_"):
            return "ring pins"
        if pin.startswith("phase_"):
            return "phase pins"
        return "north pins"
    match = re.match(r"g_target\[(\d)\]\.u_tgt\.(\w+)", inst)
    if match:
        target = TARGETS[int(match.group(1))]
        if match.group(2) in ("u_pull_buffer", "u_push_buffer"):
            part = match.group(2)[2:6] + (" macro" if ".u_macro" in inst else " buffer logic")
        else:
            part = "logic"
        return f"{target} {part}"
    match = re.match(r"g_target\[(\d)\]\.(\w+)", inst)
    if match:
        return f"{TARGETS[int(match.group(1))]} {match.group(2)[2:]}"
    first = re.split(r"[.\[]", inst)[0]
    if first.startswith(("clkbuf", "clkinv", "clkload", "cts", "clock")):
        return "clock tree"
    if first.startswith(("spare", "PHY", "TAP", "FILLER", "tie")):
        return "other cells"
    return "unit " + first.lstrip("u_") if first.startswith("u_") else "other cells"


def channels_of(macros, core, halo):
    rows = []
    for macro in sorted(macros, key=lambda m: m["box"][1]):
        for row in rows:
            if macro["box"][1] < row["y1"] and macro["box"][3] > row["y0"]:
                row["macros"].append(macro)
                row["y0"] = min(row["y0"], macro["box"][1])
                row["y1"] = max(row["y1"], macro["box"][3])
                break
        else:
            rows.append({"macros": [macro], "y0": macro["box"][1], "y1": macro["box"][3]})
    for index, row in enumerate(rows):
        row["name"] = "row " + "ABCDEFGH"[index]
        row["mid"] = (row["y0"] + row["y1"]) / 2.0
        row["macros"].sort(key=lambda m: m["box"][0])
        edges = [("core edge", core[0])]
        spans = []
        for macro in row["macros"]:
            spans.append((edges[-1], (macro_label(macro["name"]), macro["box"][0] - halo)))
            edges.append((macro_label(macro["name"]), macro["box"][2] + halo))
        spans.append((edges[-1], ("core edge", core[2])))
        row["channels"] = [{"left": a[0], "right": b[0], "x0": a[1], "x1": b[1]} for a, b in spans if b[1] > a[1]]
    return rows


def offered(channel, mid, tracks, straps):
    counts = {}
    for layer in VERTICAL:
        start, count, step = tracks[layer]
        xs = [start + i * step for i in range(count)]
        inside = [x for x in xs if channel["x0"] + WIRE_WIDTH[layer] / 2 <= x <= channel["x1"] - WIRE_WIDTH[layer] / 2]
        blocked = 0
        for x in inside:
            for s_layer, sx, width, y0, y1 in straps:
                if s_layer == layer and y0 <= mid <= y1 and \
                        abs(x - sx) < width / 2 + STRAP_SPACING[layer] + WIRE_WIDTH[layer] / 2:
                    blocked += 1
                    break
        counts[layer] = (len(inside), blocked)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--congestion")
    parser.add_argument("--halo", type=float, default=0.0)
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()
    try:
        sizes = read_lef_sizes(args.lef)
        dbu, die, core, tracks, macros, straps, nets, clock_nets = read_def(args.def_file, sizes)
        guides = read_guides(args.guides, dbu) if args.guides else None
        congestion = read_congestion(args.congestion) if args.congestion else None
    except (Unreadable, OSError) as error:
        print(f"channel_budget: {error}")
        return 1
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[0]:.2f} {core[1]:.2f} "
          f"{core[2]:.2f} {core[3]:.2f}, {len(macros)} macros, halo {args.halo} um")
    for row in channels_of(macros, core, args.halo):
        print(f"\n{row['name']}: macros from y {row['y0']:.2f} to {row['y1']:.2f}, middle line y {row['mid']:.2f}")
        print(f"{'channel':34} {'x from':>8} {'x to':>8} {'width':>7} {'met2':>5} {'met4':>5} {'strap':>5} "
              f"{'offer':>5}" + (f" {'m2use':>5} {'m4use':>5} {'nets':>5} {'use%':>5}" if guides else "")
              + (f" {'ovfl':>5} {'cells':>5}" if congestion is not None else ""))
        totals = collections.Counter()
        for channel in row["channels"]:
            counts = offered(channel, row["mid"], tracks, straps)
            offer = counts["met2"][0] + counts["met4"][0] - counts["met4"][1]
            name = f"{channel['left']} | {channel['right']}"
            line = (f"{name:34} {channel['x0']:8.1f} {channel['x1']:8.1f} {channel['x1'] - channel['x0']:7.1f} "
                    f"{counts['met2'][0]:5d} {counts['met4'][0]:5d} {counts['met4'][1]:5d} {offer:5d}")
            totals.update({"width": channel["x1"] - channel["x0"], "offer": offer})
            if congestion is not None:
                over = [c for c in congestion if c[0] == "Vertical" and row["y0"] <= c[3] < row["y1"]
                        and channel["x0"] <= c[2] < channel["x1"]]
                overflow = (f" {sum(c[1] for c in over):5d} {len(over):5d}")
                totals.update({"overflow": sum(c[1] for c in over)})
            else:
                overflow = ""
            if guides:
                used = {layer: set() for layer in VERTICAL}
                for net, rects in guides.items():
                    for layer, x0, y0, x1, y1 in rects:
                        if y0 < row["mid"] < y1 and channel["x0"] <= (x0 + x1) / 2.0 < channel["x1"]:
                            used[layer].add(net)
                crossing = used["met2"] | used["met4"]
                line += (f" {len(used['met2']):5d} {len(used['met4']):5d} {len(crossing):5d} "
                         f"{100.0 * len(crossing) / offer if offer else 0.0:5.0f}") + overflow
                totals.update({"nets": len(crossing)})
                groups = collections.Counter()
                for net in crossing:
                    if net in clock_nets:
                        groups["clock nets"] += 1
                        continue
                    units = sorted({unit_of(inst, pin) for inst, pin in nets.get(net, [])})
                    groups[" + ".join(units) if units else "no pins read"] += 1
                print(line)
                for group, count in groups.most_common(args.top):
                    print(f"    {count:5d}  {group}")
                if args.top and len(groups) > args.top:
                    print(f"    {sum(groups.values()) - sum(c for _, c in groups.most_common(args.top)):5d}  "
                          f"{len(groups) - args.top} more groups")
            else:
                print(line + overflow)
        print(f"{'all channels of ' + row['name']:34} {'':8} {'':8} {totals['width']:7.1f} {'':5} {'':5} {'':5} "
              f"{totals['offer']:5d}" + (f" {'':5} {'':5} {totals['nets']:5d} {'':5}" if guides else "")
              + (f" {totals['overflow']:5d}" if congestion is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
