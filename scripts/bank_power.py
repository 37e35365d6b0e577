#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FLOP = re.compile(r"^sky130_fd_sc_hd__sdf[rs]tp_\d+$")
GATE_CELL = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
SUFFIX = re.compile(r"\$_\w+$")
LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")
SLICE = re.compile(r"^(.*)\[(\d+)(?::(\d+))?\]$")
NUMBER = re.compile(r"^-?[\d.]*$")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# flops that are not candidates for a new bank gate, checked against the RTL
OUTSIDE = [
    (re.compile(r"(^|\.)u_\w*rstsync\."), "reset synchronizer"),
    (re.compile(r"^u_clkgen\."), "clock divider"),
    (re.compile(r"^u_ring_(node|resp)\."), "ring domain"),
    (re.compile(r"^u_pull\.pull_req_(xfer|len|ctx)$"), "behind u_request_gate"),
    (re.compile(r"^u_push\.g_output\[\d+\]\.(xfer|last_word|error)$"), "behind u_word_gate"),
    (re.compile(r"^u_push\.g_output\[\d+\]\.(engine|ctx|select)$"), "behind u_burst_gate"),
    (re.compile(r"^g_target\[\d+\]\.u_tgt\.u_write\."), "divided clock"),
    (re.compile(r"^g_target\[\d+\]\.u_tgt\.(credit_in|cmd_valid|cmd_op|cmd_len)$"), "divided clock"),
    (re.compile(r"^g_target\[\d+\]\.u_tgt\.u_read\.(push_in_valid|push_in_err|written|push_word|complete_ptr"
                r"|error_flag)$"), "divided clock"),
]


class Failure(Exception):
    pass


def read_activity(path):
    registers = {}
    gates = {}
    try:
        with open(path) as source:
            reader = csv.reader(source, delimiter="\t")
            header = next(reader)
            if header[:3] != ["kind", "name", "bits"] or len(header) < 4:
                raise Failure(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(header) or row[0] not in ("register", "gate"):
                    raise Failure(f"{path}:{number}: unparsed row")
                values = dict(zip(header[3:], map(float, row[3:])))
                values["bits"] = int(row[2]) if row[2] else None
                (registers if row[0] == "register" else gates)[row[1]] = values
    except (OSError, StopIteration, ValueError) as error:
        raise Failure(f"{path}: {error}")
    return header[3:], registers, gates


def group_of(name, registers):
    """The activity row that a flop belongs to, else its register without the bit index."""
    match = LAST_INDEX.match(name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    if base in registers:
        return base
    if bit is not None:
        for label in registers:
            piece = SLICE.match(label)
            if piece and piece.group(1) == base:
                high = int(piece.group(2))
                low = int(piece.group(3)) if piece.group(3) else high
                if low <= bit <= high:
                    return label
    return base


def unit_of(group):
    parts = group.split(".")[:-1]
    modules = [index for index, part in enumerate(parts) if part.startswith("u_")]
    return ".".join(parts[:modules[-1] + 1]) if modules else "(top)"


def outside(group):
    for pattern, reason in OUTSIDE:
        if pattern.search(group):
            return reason
    return ""


def read_power(path, registers, gates):
    groups = {}
    try:
        with open(path) as source:
            reader = csv.reader(source, delimiter="\t")
            if tuple(next(reader)) != COLUMNS:
                raise Failure(f"{path}: the columns are not {', '.join(COLUMNS)}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(COLUMNS):
                    raise Failure(f"{path}:{number}: unparsed row")
                instance, cell = row[0].replace("\\", ""), row[1]
                if FLOP.match(cell):
                    group = group_of(SUFFIX.sub("", instance), registers)
                    kind = "flop"
                elif GATE_CELL.match(cell) and any(instance.startswith(gate + ".") for gate in gates):
                    group = next(gate for gate in gates if instance.startswith(gate + "."))
                    kind = "bank gate"
                else:
                    continue
                entry = groups.setdefault(group, {"kind": kind, "cells": 0, "internal": 0.0, "total": 0.0})
                entry["cells"] += 1
                entry["internal"] += float(row[2])
                entry["total"] += float(row[5])
    except (OSError, StopIteration, ValueError) as error:
        raise Failure(f"{path}: {error}")
    return groups


def milliwatts(watts, places):
    return f"{round(watts * 1e3, places) + 0.0:.{places}f}"


def text_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    out = ["  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip()]
    for row in body:
        out.append("  ".join(cell.rjust(width) if index and NUMBER.match(cell) else cell.ljust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    return "\n".join(out)


def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in body] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="instances.tsv of a sign-off power run")
    parser.add_argument("--activity", help="activity.tsv of bank_activity.py")
    parser.add_argument("--text", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    try:
        tests, registers, gates = read_activity(args.activity) if args.activity else ([], {}, {})
        groups = read_power(args.power, registers, gates)
        if not any(entry["kind"] == "flop" for entry in groups.values()):
            raise Failure(f"{args.power}: no sdfrtp or sdfstp flops")
        for group, entry in groups.items():
            entry["pool"] = outside(group) if entry["kind"] == "flop" else "bank gate"
            entry["activity"] = registers.get(group) or gates.get(group)
        if args.activity:
            unexplained = [group for group, entry in groups.items() if not entry["pool"] and not entry["activity"]]
            if unexplained:
                raise Failure(f"flops in the pool with no activity row: {', '.join(sorted(unexplained))}")
    except Failure as failure:
        print(f"bank_power: {failure}", file=sys.stderr)
        return 1

    # groups, dearest first
    header = ["Register", "Flops", "Total (mW)", "Internal (mW)"] + [f"{test} (%)" for test in tests] + ["Pool"]
    body = []
    for group, entry in sorted(groups.items(), key=lambda item: (-item[1]["total"], item[0])):
        activity = entry["activity"]
        body.append([group, str(entry["cells"]), milliwatts(entry["total"], 4), milliwatts(entry["internal"], 4)]
                    + [f"{activity[test] * 100:.1f}" if activity else "" for test in tests]
                    + [entry["pool"] or "yes"])

    # units
    units = {}
    for group, entry in groups.items():
        unit = units.setdefault(unit_of(group), [0, 0.0, 0, 0.0])
        unit[0] += entry["cells"]
        unit[1] += entry["total"]
        if not entry["pool"]:
            unit[2] += entry["cells"]
            unit[3] += entry["total"]
    unit_header = ["Unit", "Flops", "Total (mW)", "Pool flops", "Pool (mW)"]
    unit_body = [[unit, str(flops), milliwatts(total, 3), str(pool_flops), milliwatts(pool, 3)]
                 for unit, (flops, total, pool_flops, pool) in sorted(units.items(), key=lambda item: -item[1][1])]

    flops = [entry for entry in groups.values() if entry["kind"] == "flop"]
    pool = [entry for entry in flops if not entry["pool"]]
    summary = [
        f"reset flops: {sum(entry['cells'] for entry in flops)} flops, "
        f"{sum(entry['total'] for entry in flops) * 1e3:.3f} mW",
        f"pool: {sum(entry['cells'] for entry in pool)} flops, {sum(entry['total'] for entry in pool) * 1e3:.3f} mW, "
        f"of which {sum(entry['internal'] for entry in pool) * 1e3:.3f} mW internal",
    ]
    for reason in sorted({entry["pool"] for entry in flops if entry["pool"]}):
        members = [entry for entry in flops if entry["pool"] == reason]
        summary.append(f"outside the pool, {reason}: {sum(entry['cells'] for entry in members)} flops, "
                       f"{milliwatts(sum(entry['total'] for entry in members), 3)} mW")
    bank_gates = [entry for entry in groups.values() if entry["kind"] == "bank gate"]
    if bank_gates:
        summary.append(f"bank gates: {sum(entry['cells'] for entry in bank_gates)} cells, "
                       f"{sum(entry['total'] for entry in bank_gates) * 1e3:.3f} mW")
    unmatched = sorted(set(registers) - set(groups))
    if unmatched:
        summary.append(f"activity rows with no flop in the report: {', '.join(unmatched)}")
    resized = sorted(name for name in set(registers) & set(groups) if registers[name]["bits"] != groups[name]["cells"])
    if resized:
        summary.append(f"activity rows whose flops differ from their RTL width: {', '.join(resized)}")
    elif registers:
        summary.append(f"all {len(registers)} activity rows have as many flops as their RTL width")

    text = (text_table(header, body) + "\n\n" + text_table(unit_header, unit_body) + "\n\n"
            + "\n".join(summary) + "\n")
    with open(args.text, "w") as out:
        out.write(text)
    with open(args.rst, "w") as out:
        out.write(rst_table(header, body) + "\n\n" + rst_table(unit_header, unit_body) + "\n")
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
