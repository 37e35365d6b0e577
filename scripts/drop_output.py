#!/usr/bin/env python3
"""Copy a gate netlist with some outputs of its top module turned into plain wires."""

import argparse
import re
import sys


def drop(text, top, names):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    found = header.search(text)
    if not found:
        sys.exit(f"drop_output: no non-ANSI header for module {top}")
    ports = [port.strip() for port in found.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit(f"drop_output: {', '.join(names)} not all among the ports of {top}")
    text = text[:found.start(1)] + ",\n    ".join(kept) + text[found.end(1):]

    for name in names:
        declaration = re.compile(r"\boutput\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;")
        text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{name};", text, count=1)
        if not count:
            sys.exit(f"drop_output: no output declaration for {name}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()
