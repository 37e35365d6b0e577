#!/usr/bin/env python3
"""Hold the ring handshake's two crossings to the bounds of the frame delay."""
import argparse
import re
import sys

ROW = re.compile(r"^(request|acknowledge)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(\d+\.\d+)\s+(\S+ -> \S+)$")


def check(path, args):
    crossings = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3 or not lines[2].startswith("crossing"):
        return [f"{path}: no table of crossings"]
    for line in lines[3:]:
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            return [f"{path}: unparsed line '{line}'"]
        name = match.group(1)
        if name in crossings:
            return [f"{path}: {name} listed twice"]
        crossings[name] = [float(match.group(k)) for k in (2, 5, 6)]
    misses = [f"{path}: no {name} crossing" for name in ("request", "acknowledge") if name not in crossings]
    if misses:
        return misses
    total = 0.0
    for name, (data_path, difference, distance) in crossings.items():
        total += data_path + difference
        print(f"{path}: {name} data path {data_path:.3f} ns, clock difference {difference:+.3f} ns, "
              f"registers {distance:.1f} um apart")
        if data_path > args.path_limit:
            misses.append(f"{path}: {name} data path {data_path:.3f} ns over {args.path_limit} ns")
        if difference > args.difference_limit:
            misses.append(f"{path}: {name} clock difference {difference:.3f} ns over {args.difference_limit} ns")
    print(f"{path}: both crossings with their clock differences {total:.3f} ns")
    if total >= args.sum_limit:
        misses.append(f"{path}: both crossings take {total:.3f} ns, not under {args.sum_limit} ns")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="ring reports of the flow, one per corner")
    parser.add_argument("--path-limit", type=float, default=4.0)
    parser.add_argument("--difference-limit", type=float, default=3.5)
    parser.add_argument("--sum-limit", type=float, default=16.0)
    args = parser.parse_args()
    misses = []
    for path in args.reports:
        misses += check(path, args)
    for miss in misses:
        print(miss)
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
