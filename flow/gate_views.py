#!/usr/bin/env python3
# ============================================================================
# gate_views.py : sequential Liberty without the clock gates' arc condition
# ============================================================================
"""Writes a run-time copy of a kit's sequential Liberty in which the clock
gates' falling CLK to GCLK arc carries no 'when' condition.

The condition reads (ENA) + (!ENA * SE). With scan_en held at 1 by case
analysis, OpenSTA passes no clock edge through the gate on it, so in shift
the registers behind every clock gate are left untimed. The gate passes the
clock whenever ENA or SE is high, so the arc holds in both modes."""

import gzip
import re
import sys

CONDITION = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
CELL = re.compile(r'^\s*cell \((\S+)\)')
PIN = re.compile(r'^\s*pin \((\S+)\)')
GROUP = re.compile(r'^\s*(timing|internal_power) \(\) \{')


def main(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.readlines()

    cell = None
    pin = None
    group = None
    removed = {}
    kept = []
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        match = PIN.match(line)
        if match:
            pin = match.group(1)
        match = GROUP.match(line)
        if match:
            group = match.group(1)
        if cell and cell.startswith("ICG") and pin == "GCLK" and group == "timing" and CONDITION.match(line):
            removed[cell] = removed.get(cell, 0) + 1
            continue
        kept.append(line)

    gates = {match.group(1) for match in map(CELL.match, lines)
             if match and match.group(1).startswith("ICG")}
    if not gates:
        sys.exit(f"{source}: no clock gate cell")
    missing = sorted(gates - set(removed))
    if missing:
        sys.exit(f"{source}: no arc condition found in {' '.join(missing)}")

    with open(target, "w") as handle:
        handle.writelines(kept)
    print(f"{target}: condition removed from {sum(removed.values())} arcs of {len(gates)} clock gates")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: gate_views.py SOURCE.lib TARGET.lib")
    main(sys.argv[1], sys.argv[2])
