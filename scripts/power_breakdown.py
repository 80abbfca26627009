#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of a level by unit, kind and clock gate
# ============================================================================

import argparse
import collections
import json
import re
import sys
import tomllib

# Both bank views charge this on each clock edge (pin clk, rise and fall).
BANK_EDGE_J = 1.345e-12

CLOCK_KINDS = ("clock_buffer", "clock_inverter", "clock_gate")
KINDS = ("clock_tree", "clock_gate", "register", "logic", "bank", "partition")
UNITS_COLUMNS = ["instance", "unit", "kind", "gate", "enable"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# The slew buffers of the top's tree share the clk_chain names of the balance
# chains and are told apart by their size (clock_slew_buffer, BUFx8).
NAME_KINDS = [
    ("clk_feed", r"^clk_feed_"),
    ("slew buffer", r"^clk_chain_.*\tBUFx8_"),
    ("clk_chain balance", r"^clk_chain_"),
    ("clkload", r"^clkload"),
    ("delaybuf", r"(^|/)delaybuf_"),
    ("clkbuf_leaf", r"^clkbuf_leaf_"),
    ("clkbuf", r"^clkbuf_"),
]


def fail(message):
    print(f"power breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path} line {number} has {len(fields)} fields, expected {len(columns)}")
            row = dict(zip(columns, fields))
            if row["instance"] in rows:
                fail(f"{path} line {number} repeats {row['instance']}")
            rows[row["instance"]] = row
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                pin = match.group(1).replace("\\[", "[").replace("\\]", "]")
                activity[pin] = float(match.group(2))
    return activity


def flavor(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return match.group(1) if match else "macro"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def print_table(out, title, header, rows, note=None):
    print(f"\n{title}", file=out)
    print("-" * len(title), file=out)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[i]) if i == 0 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        print("  ".join(cells).rstrip(), file=out)
    if note:
        print(note, file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--units", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--activity")
    parser.add_argument("--partition-report", action="append", default=[],
                        metavar="MASTER=REPORT")
    parser.add_argument("--out")
    args = parser.parse_args()

    units = read_table(args.units, UNITS_COLUMNS)
    power = read_table(args.power, POWER_COLUMNS)

    # Join
    unmatched = sorted(set(power) - set(units))
    extra = sorted(set(units) - set(power))
    if unmatched:
        fail(f"{len(unmatched)} of {len(power)} instances of {args.power} have no row in "
             f"{args.units}, first {unmatched[:3]}")
    if extra:
        fail(f"{len(extra)} instances of {args.units} have no power row, first {extra[:3]}")

    rows = []
    for name, row in power.items():
        joined = dict(units[name])
        joined["cell"] = row["cell"]
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            joined[column] = float(row[column])
        rows.append(joined)

    report = json.load(open(args.report))
    figures = report["checks"]["power"]["figures"]
    period_ns = report["figures"]["period_ns"]
    allowance = tomllib.load(open(args.limits, "rb")).get("power", {}).get("macro_mw", {})
    partition_mw = {}
    for item in args.partition_report:
        master, path = item.split("=", 1)
        partition_mw[master] = json.load(open(path))["figures"]["power_mw"]

    # Fixed power of banks and partitions
    for row in rows:
        row["fixed_w"] = 0.0
        if row["kind"] == "bank":
            row["fixed_w"] = allowance.get(row["cell"], 0.0) * 1e-3
        elif row["kind"] == "partition":
            if row["cell"] not in partition_mw:
                fail(f"no power of partition {row['cell']}, name its report with --partition-report")
            row["fixed_w"] = partition_mw[row["cell"]] * 1e-3
            if row["total_w"] != 0.0:
                fail(f"partition {row['instance']} has power of its own in {args.power}")
        row["all_w"] = row["total_w"] + row["fixed_w"]
        row["group"] = "clock_tree" if row["kind"] in ("clock_buffer", "clock_inverter") else row["kind"]

    if any(row["kind"] not in CLOCK_KINDS + ("register", "logic", "bank", "partition", "physical")
           for row in rows):
        fail("unknown kind in " + args.units)

    out = open(args.out, "w") if args.out else sys.stdout
    level = report["top"]
    print(f"Power of {level}, {figures['power_mw']['value']:.2f} mW at TT on the workload", file=out)

    # ------------------------------------------------------------------------
    # Groups against sign-off
    # ------------------------------------------------------------------------
    def total(select, column="total_w"):
        return sum(row[column] for row in rows if select(row))

    clock = total(lambda row: row["kind"] in CLOCK_KINDS)
    registers = total(lambda row: row["kind"] == "register")
    logic = total(lambda row: row["kind"] in ("logic", "physical"))
    banks = total(lambda row: row["kind"] == "bank")
    bank_fixed = total(lambda row: row["kind"] == "bank", "fixed_w")
    partitions = total(lambda row: row["kind"] == "partition", "fixed_w")
    everything = clock + registers + logic + banks + bank_fixed + partitions
    macro = banks + bank_fixed + partitions
    checks = [
        ("clock network", clock, "clock_power_mw"),
        ("registers", registers, "sequential_power_mw"),
        ("other logic", logic, "combinational_power_mw"),
        ("banks, Liberty", banks, None),
        ("banks, allowance", bank_fixed, None),
        ("partitions", partitions, None),
        ("banks and partitions", macro, "macro_power_mw"),
        ("total", everything, "power_mw"),
    ]
    table = []
    worst = 0.0
    for name, watts, key in checks:
        if key:
            signoff = figures[key]["value"]
            difference = watts * 1e3 - signoff
            worst = max(worst, abs(difference))
            table.append([name, mw(watts), f"{signoff:.3f}", f"{difference * 1e3:+.3f}"])
        else:
            table.append([name, mw(watts), "", ""])
    print_table(out, "Groups against sign-off (mW, difference in uW)",
                ["group", "table", "sign-off", "difference"], table)

    # ------------------------------------------------------------------------
    # Power by unit and kind
    # ------------------------------------------------------------------------
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    cells = collections.Counter()
    for row in rows:
        if row["kind"] == "physical":
            continue
        by_unit[row["unit"]][row["group"]] += row["all_w"]
        cells[row["unit"]] += 1
    table = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        table.append([unit, cells[unit]] + [mw(by_unit[unit][kind]) for kind in KINDS]
                     + [mw(sum(by_unit[unit].values()))])
    table.append(["total", sum(cells.values())]
                 + [mw(sum(by_unit[unit][kind] for unit in by_unit)) for kind in KINDS]
                 + [mw(everything)])
    print_table(out, "Power by unit and kind (mW)",
                ["unit", "cells", "tree", "gates", "registers", "logic", "banks", "partitions",
                 "total"], table,
                "Banks include their fixed allowance, partitions their own run's total.")

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------
    activity = read_activity(args.activity) if args.activity else {}
    cycles_per_second = 1e9 / period_ns

    def per_cycle(pin):
        key = pin.replace("/", ".")
        if key not in activity:
            fail(f"no activity for {key} in {args.activity}")
        return activity[key] / cycles_per_second

    register_rows = [row for row in rows if row["kind"] == "register"]
    table = []
    idle = collections.Counter()
    idle_w = collections.defaultdict(float)
    for unit in sorted({row["unit"] for row in register_rows}):
        members = [row for row in register_rows if row["unit"] == unit]
        gated = [row for row in members if row["gate"] != "none"]
        free = [row for row in members if row["gate"] == "none"]
        line = [unit, len(members), len(gated), f"{100.0 * len(gated) / len(members):.0f}",
                mw(sum(row["total_w"] for row in gated)), mw(sum(row["total_w"] for row in free))]
        if activity:
            changes = [per_cycle(row["instance"] + "/QN") for row in free]
            for row, change in zip(free, changes):
                if change < 0.05:
                    idle[unit] += 1
                    idle_w[unit] += row["total_w"]
            line += [f"{100.0 * sum(changes) / max(1, len(changes)):.0f}", idle[unit], mw(idle_w[unit])]
        table.append(line)
    gated_all = [row for row in register_rows if row["gate"] != "none"]
    line = ["total", len(register_rows), len(gated_all),
            f"{100.0 * len(gated_all) / max(1, len(register_rows)):.0f}",
            mw(sum(row["total_w"] for row in gated_all)),
            mw(sum(row["total_w"] for row in register_rows if row["gate"] == "none"))]
    header = ["unit", "registers", "gated", "gated %", "gated mW", "free mW"]
    note = None
    if activity:
        changes = [per_cycle(row["instance"] + "/QN") for row in register_rows if row["gate"] == "none"]
        line += [f"{100.0 * sum(changes) / max(1, len(changes)):.0f}",
                 sum(idle.values()), mw(sum(idle_w.values()))]
        header += ["free change %", "quiet", "quiet mW"]
        note = ("Free registers are clocked on every cycle. Change is the mean share of cycles "
                "on which their output changes, and quiet ones change on fewer than 5%.")
    table.append(line)
    print_table(out, "Registers by unit", header, table, note)

    # ------------------------------------------------------------------------
    # Clock tree by name
    # ------------------------------------------------------------------------
    tree = collections.defaultdict(list)
    for row in rows:
        if row["kind"] not in ("clock_buffer", "clock_inverter"):
            continue
        key = row["instance"] + "\t" + row["cell"]
        name = next((label for label, pattern in NAME_KINDS if re.search(pattern, key)), "other")
        tree[name].append(row)
    table = []
    for name, _ in NAME_KINDS + [("other", None)]:
        members = tree.get(name, [])
        if not members:
            continue
        sizes = collections.Counter(re.sub(r"_ASAP7_75t_.*", "", row["cell"]) for row in members)
        table.append([name, len(members),
                      " ".join(f"{size}:{count}" for size, count in sizes.most_common(3)),
                      mw(sum(row["internal_w"] for row in members)),
                      mw(sum(row["switching_w"] for row in members)),
                      mw(sum(row["leakage_w"] for row in members)),
                      mw(sum(row["total_w"] for row in members))])
    members = [row for row in rows if row["kind"] in ("clock_buffer", "clock_inverter")]
    table.append(["total", len(members), "",
                  mw(sum(row["internal_w"] for row in members)),
                  mw(sum(row["switching_w"] for row in members)),
                  mw(sum(row["leakage_w"] for row in members)),
                  mw(sum(row["total_w"] for row in members))])
    print_table(out, "Clock tree cells by name (mW)",
                ["name", "cells", "largest groups", "internal", "switching", "leakage", "total"],
                table, "Switching includes the wires of the clock nets that the cells drive.")

    # ------------------------------------------------------------------------
    # Clock gates
    # ------------------------------------------------------------------------
    gates = [row for row in rows if row["kind"] == "clock_gate"]
    behind = collections.defaultdict(collections.Counter)
    tree_w = collections.defaultdict(float)
    for row in rows:
        if row["gate"] not in ("-", "none"):
            behind[row["gate"]][row["kind"]] += 1
            if row["kind"] in ("clock_buffer", "clock_inverter"):
                tree_w[row["gate"]] += row["total_w"]
    sharing = collections.Counter(row["enable"] for row in gates)
    table = []
    for row in sorted(gates, key=lambda row: (row["unit"], row["instance"])):
        name = row["instance"]
        line = [name, behind[name]["register"], behind[name]["bank"], behind[name]["clock_gate"],
                f"{row['total_w'] * 1e6:.1f}", f"{tree_w[name] * 1e6:.1f}",
                sharing[row["enable"]]]
        if activity:
            line.append(f"{per_cycle(name + '/GCLK') / 2:.2f}")
        table.append(line)
    header = ["gate", "registers", "banks", "gates", "gate uW", "tree uW", "same enable"]
    if activity:
        header.append("clocked")
    print_table(out, "Clock gates", header, table,
                "Same enable counts the gates whose enable comes from one driver behind "
                "buffers; clocked is the share of cycles with a clock pulse.")
    groups = [enable for enable, count in sharing.items() if count > 1]
    print(f"{len(gates)} gates, {len(groups)} enables shared by "
          f"{sum(sharing[enable] for enable in groups)} gates", file=out)
    for enable in sorted(groups):
        members = sorted(row["instance"] for row in gates if row["enable"] == enable)
        registers = sum(behind[name]["register"] for name in members)
        print(f"  {enable}: {len(members)} gates, {registers} registers, tree "
              f"{sum(tree_w[name] for name in members) * 1e6:.1f} uW, gates "
              f"{sum(row['total_w'] for row in gates if row['enable'] == enable) * 1e6:.1f} uW", file=out)
        for name in members:
            print(f"    {name}", file=out)

    # ------------------------------------------------------------------------
    # Banks
    # ------------------------------------------------------------------------
    table = []
    for row in sorted((row for row in rows if row["kind"] == "bank"), key=lambda row: row["instance"]):
        edges = row["internal_w"] / BANK_EDGE_J / cycles_per_second
        line = [row["instance"], row["gate"], mw(row["internal_w"]), mw(row["switching_w"]),
                mw(row["leakage_w"]), f"{edges:.3f}"]
        if activity:
            line.append(f"{per_cycle(row['instance'] + '/clk'):.3f}")
        table.append(line)
    if table:
        header = ["bank", "gate", "internal", "switching", "leakage", "edges/cycle"]
        if activity:
            header.append("clk toggles/cycle")
        print_table(out, "Banks (mW, Liberty only)", header, table,
                    f"Edges per cycle are the internal power over {BANK_EDGE_J * 1e12:.3f} pJ "
                    f"at {period_ns} ns, so they include the other pins' small share.")

    # ------------------------------------------------------------------------
    # Leakage by flavor
    # ------------------------------------------------------------------------
    leakage = collections.defaultdict(float)
    count = collections.Counter()
    for row in rows:
        if row["kind"] in ("physical", "partition"):
            continue
        key = flavor(row["cell"])
        leakage[key] += row["leakage_w"]
        count[key] += 1
    all_leakage = sum(leakage.values())
    table = [[key, count[key], mw(leakage[key]), f"{100.0 * leakage[key] / all_leakage:.1f}",
              f"{leakage[key] / max(1, count[key]) * 1e9:.2f}"]
             for key in ("L", "SL", "R", "macro")]
    table.append(["total", sum(count.values()), mw(all_leakage), "100.0", ""])
    print_table(out, "Leakage by flavor", ["flavor", "cells", "mW", "%", "nW per cell"], table,
                "Partitions are left out; fill and taps have none.")

    if worst > 0.01:
        fail(f"a group differs from sign-off's by {worst:.3f} mW")
    print(f"\nJoined {len(rows)} instances, none unmatched; groups within {worst * 1e3:.3f} uW "
          f"of sign-off's", file=out)
    if args.out:
        out.close()
        print(open(args.out).read(), end="")


if __name__ == "__main__":
    main()
