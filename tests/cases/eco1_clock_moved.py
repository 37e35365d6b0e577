#!/usr/bin/env python3
# Copies a DEF with the first routed point of its first clock net moved by one track pitch.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
in_nets = False
in_clock = False
moved = False
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if line.startswith("NETS "):
            in_nets = True
        if in_nets and line.strip().startswith("- "):
            in_clock = False
        if in_nets and "USE CLOCK" in line:
            in_clock = True
        if in_clock and not moved and "ROUTED" in line:
            match = re.search(r"\( (\d+) (\d+) \)", line)
            if match:
                x = int(match.group(1)) + 460
                line = line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]
                moved = True
        out.write(line)
if not moved:
    sys.exit("no routed clock net found")
