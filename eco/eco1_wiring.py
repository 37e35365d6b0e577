#!/usr/bin/env python3
import argparse
import re
import sys

ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW)\s+(\S+)")


def read_nets(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        stripped = line.strip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            order.append(name)
            blocks[name] = []
        if name is None:
            raise SystemExit(f"{path}: unparsed line in NETS: {stripped}")
        blocks[name].append(line)
    return lines[:start + 1], blocks, order, lines[end:]


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def layers(block):
    found = set()
    for line in block:
        for match in ROUTE_LAYER.finditer(line):
            found.add(match.group(1))
        for via in re.findall(r"\b((?:L1|M\d)M\d_PR\w*)\b", line):
            found.add(via)
    return found


def splice(args):
    head, blocks, order, tail = read_nets(args.base)
    _, routed, _, _ = read_nets(args.routed)
    for name in read_list(args.nets):
        if name not in blocks or name not in routed:
            raise SystemExit(f"splice: net {name} is missing from one of the layouts")
        if not any("ROUTED" in line for line in routed[name]):
            raise SystemExit(f"splice: net {name} has no routing in {args.routed}")
        blocks[name] = routed[name]
    with open(args.out, "w") as handle:
        handle.writelines(head)
        for name in order:
            handle.writelines(blocks[name])
        handle.writelines(tail)
    print(f"splice: {len(read_list(args.nets))} nets taken from {args.routed}")


def compare(args):
    _, base, _, _ = read_nets(args.base)
    _, changed_layout, _, _ = read_nets(args.changed)
    listed = set(read_list(args.nets))
    misses = []
    for name in sorted(set(base) | set(changed_layout)):
        if name in listed:
            continue
        if name not in base or name not in changed_layout:
            misses.append(f"net {name} is only in one layout")
        elif base[name] != changed_layout[name]:
            clock = any("USE CLOCK" in line for line in base[name])
            misses.append(f"{'clock ' if clock else ''}net {name} is wired differently")
    clock_nets = [name for name, block in base.items() if any("USE CLOCK" in line for line in block)]
    before = set()
    after = set()
    for name in listed:
        if name in base:
            before |= layers(base[name])
        if name in changed_layout:
            after |= layers(changed_layout[name])
    print(f"compare: {len(base) - len(listed & set(base))} nets held, {len(clock_nets)} of them clock nets, "
          f"{len(listed)} nets routed again")
    print(f"compare: layers and vias of the rerouted nets before: {' '.join(sorted(before)) or 'none'}")
    print(f"compare: layers and vias of the rerouted nets after: {' '.join(sorted(after)) or 'none'}")
    for miss in misses[:20]:
        print(f"compare: {miss}")
    if misses:
        print(f"compare: FAIL ({len(misses)} nets outside the list changed)")
        return 1
    print("compare: PASS (every other net, clock nets included, is wired as in the base)")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_args = commands.add_parser("splice")
    splice_args.add_argument("--base", required=True)
    splice_args.add_argument("--routed", required=True)
    splice_args.add_argument("--nets", required=True)
    splice_args.add_argument("--out", required=True)
    compare_args = commands.add_parser("compare")
    compare_args.add_argument("--base", required=True)
    compare_args.add_argument("--changed", required=True)
    compare_args.add_argument("--nets", required=True)
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
