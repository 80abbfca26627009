#!/usr/bin/env python3
"""Sign-off DRC windows of the top that hold a partition bank signal pin
beside a bank supply pin, and which of them given DRC runs drew.

usage: bank_pin_windows.py PINS INSTANCES PARTITION_WIDTH DRC_DIR [DRC_DIR ...]

PINS and INSTANCES come from scripts/bank_pin_windows.tcl. Sign-off's deck
tiles the die into windows of about 10 um (ceil(width / 10) by
ceil(height / 10), equal sizes) and checks a draw of them; each drawn window
is a clip of the GDS (DRC_DIR/windowN.gds), whose window is read from the
centre of its shapes on GDS layer 21/0, which the clip cuts at the window's
edges (the row rails of layers 19 and 20 run past them). Prints the target
windows, the draw of each run, and the windows that no run drew. Exits 1
when an input holds nothing.
"""
import glob
import math
import re
import sys

import klayout.db as db


def read_rows(path, kind):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == kind:
                rows.append(fields[1:])
    return rows


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    pins_file, instances_file, partition_width = sys.argv[1], sys.argv[2], float(sys.argv[3])
    runs = sys.argv[4:]
    pins = read_rows(pins_file, "pin")
    instances = read_rows(instances_file, "instance")
    die = read_rows(instances_file, "die")
    if not pins or not instances or len(die) != 1:
        print(f"bank pin windows: FAIL, no pins in {pins_file} or no instances or die in {instances_file}")
        return 1
    die_x, die_y = float(die[0][0]), float(die[0][1])
    nx, ny = math.ceil(die_x / 10 - 1e-9), math.ceil(die_y / 10 - 1e-9)
    step_x, step_y = die_x / nx, die_y / ny

    def window(x, y):
        return (min(nx - 1, int(x // step_x)), min(ny - 1, int(y // step_y)))

    targets = {}
    for name, x0, y0, x1, y1, orient in instances:
        x0, y0 = float(x0), float(y0)
        for bank, pin, px0, py0, px1, py1 in pins:
            cx = (float(px0) + float(px1)) / 2
            cy = (float(py0) + float(py1)) / 2
            if orient == "R0":
                tx = x0 + cx
            elif orient == "MY":
                tx = x0 + partition_width - cx
            else:
                print(f"bank pin windows: FAIL, orientation {orient} of {name}")
                return 1
            targets.setdefault(window(tx, y0 + cy), set()).add(name)

    drawn_by = {}
    for run in runs:
        files = glob.glob(f"{run}/window*.gds")
        if not files:
            print(f"bank pin windows: FAIL, no window clips in {run}")
            return 1
        drawn = set()
        unplaced = 0
        for path in files:
            layout = db.Layout()
            layout.read(path)
            box = db.Region(layout.top_cell().begin_shapes_rec(layout.layer(21, 0))).bbox().to_dtype(layout.dbu)
            if box.empty():
                # A window with no cells, over a top bank: it holds no
                # partition pin, and is counted apart.
                unplaced += 1
                continue
            drawn.add(window(box.center().x, box.center().y))
        if unplaced:
            print(f"{run}: {unplaced} windows without cells (layer 21/0), not placed")
        drawn_by[run] = drawn
        hit = sorted(set(targets) & drawn)
        print(f"{run}: {len(files)} windows drawn, {len(hit)} of the {len(targets)} target windows")

    covered = set().union(*drawn_by.values())
    missing = sorted(set(targets) - covered)
    print(f"target windows {len(targets)}, drawn by some run {len(set(targets) & covered)}, never drawn {len(missing)}")
    for key in missing:
        print(f"  never drawn: window x {key[0] * step_x:.1f} to {(key[0] + 1) * step_x:.1f} um, "
              f"y {key[1] * step_y:.2f} to {(key[1] + 1) * step_y:.2f} um ({', '.join(sorted(targets[key]))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
