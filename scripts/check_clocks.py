#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_half", "clk_qtr", "clk_ring")
# shift mode adds the capture pairs between the ring and the other domains
SKEW_PAIRS = {"func": 10, "shift": 16}

LATENCY = re.compile(r"^(clk_\w+)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([\d.]+)\s+(\S+)$")
SKEW = re.compile(r"^(clk_\w+)\s+(clk_\w+)\s+(\d+)\s+(-?[\d.]+)\s+([\d.]+)(?:\s+(.*))?$")
HEADINGS = (
    re.compile(r"^\S+, (func|shift) mode, (slow|fast) corner: clock latency"),
    re.compile(r"^clock\s+sinks\s+min early"),
    re.compile(r"^worst skew on register pairs"),
    re.compile(r"^from\s+to\s+pairs\s+skew"),
)


class Unreadable(Exception):
    pass


def check(path, insertion_limit, skew_limit):
    errors = []
    latencies = {}
    skews = []
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    heading = HEADINGS[0].match(lines[0]) if lines else None
    if not heading:
        raise Unreadable(f"{path}: no clock report heading")
    mode, corner = heading.groups()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or any(heading.match(text) for heading in HEADINGS):
            continue
        match = LATENCY.match(text)
        if match:
            clock, sinks, _, late, _, _, sink = match.groups()
            latencies[clock] = (int(sinks), float(late), sink)
            continue
        match = SKEW.match(text)
        if match:
            source, target, paths, skew, _, worst = match.groups()
            skews.append((source, target, int(paths), float(skew), worst or ""))
            continue
        raise Unreadable(f"{path}:{number}: unparsed line: {text}")

    missing = [clock for clock in CLOCKS if clock not in latencies]
    if missing:
        raise Unreadable(f"{path}: no latency for {', '.join(missing)}")
    if len(skews) != SKEW_PAIRS[mode]:
        raise Unreadable(f"{path}: {len(skews)} skew rows, not {SKEW_PAIRS[mode]}")

    for clock in CLOCKS:
        sinks, late, sink = latencies[clock]
        if sinks == 0:
            errors.append(f"{path}: {clock} has no sinks")
        if late > insertion_limit:
            errors.append(f"{path}: {clock} reaches {sink} {late:.3f} ns after its pin, over {insertion_limit} ns")
    for source, target, paths, skew, worst in skews:
        if abs(skew) > skew_limit:
            errors.append(f"{path}: skew {skew:.3f} ns from {source} to {target} ({worst}), over {skew_limit} ns")
    worst_late = max(late for _, late, _ in latencies.values())
    worst_skew = max(abs(row[3]) for row in skews)
    return errors, (f"{path}: {mode} mode, {corner} corner, latest sink {worst_late:.3f} ns "
                    f"(margin {insertion_limit - worst_late:.3f} ns), worst skew {worst_skew:.3f} ns")


def main():
    parser = argparse.ArgumentParser(description="Hold the flow's clock reports to the insertion and skew limits.")
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    args = parser.parse_args()
    errors = []
    for path in args.reports:
        try:
            found, summary = check(path, args.insertion_limit, args.skew_limit)
        except (OSError, Unreadable, ValueError) as problem:
            print(f"check_clocks: FAIL, can not read {problem}")
            return 1
        print(f"check_clocks: {summary}")
        errors += found
    for error in errors:
        print(f"check_clocks: {error}")
    print(f"check_clocks: {'FAIL' if errors else 'PASS'} ({len(errors)} misses)")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
