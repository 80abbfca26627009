#!/usr/bin/env python3
# ============================================================================
# check_handoff.py : hand-off folder against the signed-off runs
# ============================================================================

import argparse
import hashlib
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

TOP = "ocl_lifter"
PARTITION = "ocl_sampler"
LEVELS = [PARTITION, TOP]
MODES = ["func", "shift"]
CORNERS = ["ss", "tt", "ff"]
SIGNOFF_DIR = Path("build/signoff")
LIB_CORNERS = {"slow": "ss", "typical": "tt", "fast": "ff"}
TABLE_BORDER = re.compile(r"=+( +=+)+")


class Check:
    def __init__(self, name):
        self.name = name
        self.faults = []

    def note(self, message):
        print(f"check-handoff {self.name}: {message}")

    def fault(self, message):
        self.faults.append(message)
        print(f"check-handoff {self.name}: {message}")

    def finish(self, passed):
        if self.faults:
            print(f"check-handoff {self.name}: FAIL, {len(self.faults)} faults")
            sys.exit(1)
        print(f"check-handoff {self.name}: pass, {passed}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args, binary=False):
    result = subprocess.run(["git", *args], capture_output=True, text=not binary)
    return result.returncode, result.stdout


def rst_tables(text):
    """Simple tables of a reStructuredText file: (title, header cells, rows of cells)"""
    lines = text.splitlines()
    tables = []
    title = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"=+", lines[index + 1]) and line.strip():
            title = line.strip()
        if not TABLE_BORDER.fullmatch(line):
            index += 1
            continue
        starts = [match.start() for match in re.finditer(r"=+", line)]

        def cells(row):
            return [row[start:end].strip() for start, end in zip(starts, starts[1:] + [None])]

        header = cells(lines[index + 1])
        if not TABLE_BORDER.fullmatch(lines[index + 2]):
            raise ValueError(f"table under '{title}' has no header border")
        rows = []
        index += 3
        while index < len(lines) and not TABLE_BORDER.fullmatch(lines[index]):
            rows.append(cells(lines[index]))
            index += 1
        tables.append((title, header, rows))
        index += 1
    return tables


# ============================================================================
# Files
# ============================================================================

def read_manifest(check, folder):
    path = folder / "MANIFEST"
    if not path.is_file():
        check.fault(f"{path} is missing")
        return None, {}
    header = {}
    listed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        entry = re.fullmatch(r"([0-9a-f]{64})\s+(\d+)\s+(\S+)", line)
        field = re.fullmatch(r"(run|commit|signoff)\s+(\S.*)", line)
        if entry:
            listed[entry.group(3)] = entry.group(1)
        elif field:
            header[field.group(1)] = field.group(2)
        else:
            check.fault(f"MANIFEST line {number} does not parse: {line}")
    for key in ("run", "commit", "signoff"):
        if key not in header:
            check.fault(f"MANIFEST names no {key}")
    return header, listed


def check_manifest(check, folder, header, listed):
    present = {str(path.relative_to(folder)): path for path in folder.rglob("*")
               if path.is_file() and path.name != "MANIFEST"}
    for name in sorted(set(present) - set(listed)):
        check.fault(f"{name} is in the folder but not in MANIFEST")
    for name in sorted(set(listed) - set(present)):
        check.fault(f"{name} is in MANIFEST but not in the folder")
    for name in sorted(set(listed) & set(present)):
        if sha256(present[name]) != listed[name]:
            check.fault(f"{name} differs from its MANIFEST checksum")
    if header and not re.fullmatch(r"[a-z0-9_]+", header.get("run", "")):
        check.fault(f"MANIFEST run '{header.get('run')}' is not a run name")
    return len(listed)


def check_signoff_inputs(check, reports, commit):
    """Every file that a sign-off run read is still the same, in the build and at the commit"""
    if commit is None or git("cat-file", "-e", f"{commit}^{{commit}}")[0] != 0:
        check.fault(f"MANIFEST commit {commit} is not a commit of this repository")
        return 0
    compared = 0
    for level, report in reports.items():
        for name, recorded in report["inputs"].items():
            status, blob = git("show", f"{commit}:{name}", binary=True)
            if status == 0:
                found = hashlib.sha256(blob).hexdigest()
                where = f"commit {commit[:7]}"
            elif Path(name).is_file():
                found = sha256(name)
                where = "the build"
            else:
                check.fault(f"{name}, read by the sign-off run of {level}, is missing")
                continue
            if found != recorded:
                check.fault(f"{name} in {where} is not the file that the sign-off run of {level} read")
            compared += 1
    return compared


def check_views(check, folder, config, reports):
    """Hand-off views against the files that the sign-off runs read"""
    top_inputs = reports[TOP]["inputs"]
    expected = {f"{TOP}/{TOP}.gds": config[TOP]["files"]["gds"]}
    macros = [macro for macro in config[TOP].get("macro", []) if macro.get("name") == PARTITION]
    if len(macros) != 1:
        check.fault(f"signoff/{TOP}.toml names {len(macros)} [[macro]] tables for {PARTITION}")
        return
    macro = macros[0]
    expected[f"{PARTITION}/{PARTITION}.lef"] = macro.get("lef")
    expected[f"{PARTITION}/{PARTITION}.gds"] = macro.get("gds")
    for key, corner in LIB_CORNERS.items():
        expected[f"{PARTITION}/{PARTITION}_{corner}.lib"] = macro.get("lib", {}).get(key)
    for name, source in expected.items():
        path = folder / name
        if source is None:
            check.fault(f"signoff/{TOP}.toml names no source of {name}")
        elif source not in top_inputs:
            check.fault(f"the sign-off run of {TOP} read no {source}")
        elif not path.is_file():
            check.fault(f"{path} is missing")
        elif sha256(path) != top_inputs[source]:
            check.fault(f"{path} is not {source} as the sign-off run of {TOP} read it")
        else:
            check.note(f"{name} is {source} of the sign-off run of {TOP}")

    partition_gds = config[PARTITION]["files"]["gds"]
    if reports[PARTITION]["inputs"].get(partition_gds) != top_inputs.get(macro.get("gds")):
        check.fault(f"{TOP} read another partition GDS than the sign-off run of {PARTITION}")

    for level in LEVELS:
        for view in ("v", "spef"):
            path = folder / level / f"{level}.{view}"
            source = Path("build") / level / "final" / f"final.{view}"
            if not path.is_file() or not source.is_file() or sha256(path) != sha256(source):
                check.fault(f"{path} is not {source}")


def check_standalone_sdc(check, folder):
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = folder / level / f"{level}_{mode}_{corner}.sdc"
                if not path.is_file():
                    check.fault(f"{path} is missing")
                    continue
                text = path.read_text()
                for word in ("/opt/signoff", "clock_arrival", "clock_tree_built", "timing_model_session"):
                    if word in text:
                        check.fault(f"{path} still depends on {word}")
                if re.search(r"^\s*source\s", text, re.M):
                    check.fault(f"{path} sources another file")
                pins = set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", text))
                if len(pins) != 1:
                    check.fault(f"{path} names {len(pins)} reference pins")


# ----------------------------------------------------------------------------
# Budget record
# ----------------------------------------------------------------------------

SDC_DELAY = re.compile(r"set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(-?\d+(?:\.\d+)?)\s+"
                       r"\[get_ports \{?([^}\]]+)\}?\]")


def partition_sdc_budgets(check):
    budgets = {}
    for mode in MODES:
        path = Path("constraints") / PARTITION / f"{mode}.sdc"
        if not path.is_file():
            check.fault(f"{path} is missing")
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if not re.match(r"\s*set_(input|output)_delay", line):
                continue
            match = SDC_DELAY.fullmatch(line.strip())
            if not match:
                check.fault(f"{path} line {number} does not parse: {line.strip()}")
                continue
            direction, side, value, ports = match.groups()
            key = (mode, tuple(ports.split()))
            budgets.setdefault(key, {"direction": direction})[side] = round(float(value))
    return budgets


def toml_budgets(config):
    budgets = []
    for port in config[PARTITION].get("timing", {}).get("port", []):
        for direction in ("input", "output"):
            if f"{direction}_ns" in port:
                low, high = port[f"{direction}_ns"]
                budgets.append({"name": port["name"], "modes": port.get("modes", MODES),
                                "direction": direction, "min": round(low * 1000), "max": round(high * 1000)})
    return budgets


def check_budget_record(check, record, config):
    sdc = partition_sdc_budgets(check)
    toml = toml_budgets(config)
    try:
        tables = [table for table in rst_tables(record.read_text()) if "After" in table[1]]
    except (OSError, ValueError, IndexError) as error:
        check.fault(f"{record} cannot be read: {error}")
        return 0
    if not tables:
        check.fault(f"{record} has no table with an After column")
        return 0

    compared = 0
    used_toml = set()
    for title, header, rows in tables:
        after = header.index("After")
        covered = set()
        for row in rows:
            if not row[0]:
                continue
            group = re.fullmatch(r"``([^`]+)``(?:\s+\((func|shift)\))?", row[0])
            budget = re.fullmatch(r"(-?\d+) / (-?\d+)", row[after])
            if not group or not budget:
                check.fault(f"{record}, table of '{title}': row '{row[0]}' does not parse")
                continue
            ports = tuple(group.group(1).split())
            low, high = int(budget.group(1)), int(budget.group(2))
            for mode in [group.group(2)] if group.group(2) else MODES:
                covered.add((mode, ports))
                entry = sdc.get((mode, ports))
                if entry is None:
                    check.fault(f"'{title}': {' '.join(ports)} has no budget in {mode}.sdc")
                    continue
                if (entry.get("min"), entry.get("max")) != (low, high):
                    check.fault(f"'{title}': {' '.join(ports)} {low} / {high} in {mode}, "
                                f"{entry.get('min')} / {entry.get('max')} in {mode}.sdc")
                for pattern in ports:
                    matches = [index for index, port in enumerate(toml)
                               if port["name"] == pattern and mode in port["modes"]
                               and port["direction"] == entry["direction"]]
                    if len(matches) != 1:
                        check.fault(f"'{title}': signoff/{PARTITION}.toml has {len(matches)} "
                                    f"{entry['direction']} budgets for {pattern} in {mode}")
                        continue
                    used_toml.add(matches[0])
                    port = toml[matches[0]]
                    if (port["min"], port["max"]) != (low, high):
                        check.fault(f"'{title}': {pattern} {low} / {high} in {mode}, "
                                    f"{port['min']} / {port['max']} in signoff/{PARTITION}.toml")
                compared += 1
        for mode, ports in sorted(set(sdc) - covered):
            check.fault(f"'{title}': no row for {' '.join(ports)} of {mode}.sdc")
    for index, port in enumerate(toml):
        if index not in used_toml:
            check.fault(f"signoff/{PARTITION}.toml budget of {port['name']} is in no row of the record")
    return compared


# ----------------------------------------------------------------------------
# Pins and outline
# ----------------------------------------------------------------------------

def lef_pins(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body)]
        pins[name] = (direction.group(1).lower() if direction else "", boxes)
    return (float(size.group(1)), float(size.group(2))), pins


def port_table(check, interface, title):
    for table_title, header, rows in rst_tables(interface.read_text()):
        if table_title == title and header[:4] == ["Port", "Width", "Dir", "Edge"]:
            ports = {}
            for row in rows:
                name = re.fullmatch(r"``(\w+)``", row[0])
                if not name or not row[1].isdigit() or row[2] not in ("in", "out"):
                    check.fault(f"'{title}': row '{row[0]}' does not parse")
                    continue
                ports[name.group(1)] = (int(row[1]), row[2], row[3])
            return ports
    check.fault(f"{interface} has no port table under '{title}'")
    return {}


def side_of(box, size):
    x1, y1, x2, y2 = box
    sides = {"west": x1 <= 0.0, "east": x2 >= size[0], "south": y1 <= 0.0, "north": y2 >= size[1]}
    touched = [side for side, hit in sides.items() if hit]
    return touched[0] if len(touched) == 1 else None


def check_pins(check, level, lef, ports, places):
    """Each pin on its edge, and at the place that the table gives"""
    size, pins = lef_pins(lef)
    signals = {name: pin for name, pin in pins.items() if name not in ("VDD", "VSS")}
    bits = {}
    for name in signals:
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", name)
        bits.setdefault(match.group(1), []).append((int(match.group(2) or 0), name))
    for port in sorted(set(bits) - set(ports)):
        check.fault(f"{level} pin {port} is not in the interface table")
    for port in sorted(set(ports) - set(bits)):
        check.fault(f"{level} port {port} of the interface table has no pin")
    checked = 0
    for port, (width, direction, edge) in ports.items():
        if port not in bits:
            continue
        if len(bits[port]) != width:
            check.fault(f"{level} {port}: {len(bits[port])} pins, width {width} in the table")
        words = [word.strip() for word in edge.split(",", 1)]
        for index, name in bits[port]:
            pin_direction, boxes = signals[name]
            if pin_direction != {"in": "input", "out": "output"}[direction]:
                check.fault(f"{level} {name} is {pin_direction}, {direction} in the table")
            if not boxes:
                check.fault(f"{level} {name} has no shape")
                continue
            for box in boxes:
                side = side_of(box, size)
                if side != words[0]:
                    check.fault(f"{level} {name} lies on the {side or 'no'} edge, {words[0]} in the table")
                if len(words) > 1:
                    place = places(port, index, words[1])
                    centre = (box[0] + box[2]) / 2
                    if place is None:
                        check.fault(f"{level} {port}: place '{words[1]}' is not known to the check")
                    elif not place[0] <= centre <= place[1]:
                        check.fault(f"{level} {name} at x = {centre:.3f} um, outside {words[1]} "
                                    f"({place[0]:.3f} to {place[1]:.3f} um)")
            checked += 1
    return checked


def gds_outline(check, path, cell_name):
    """Size of the top cell and the boxes of the instances of PARTITION in it"""
    try:
        import klayout.db as kdb
    except ImportError:
        check.fault("the klayout module is not available")
        return None, []
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        check.fault(f"{path} cannot be read: {error}")
        return None, []
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != cell_name:
        check.fault(f"{path} top cells {[cell.name for cell in tops]}, expected {cell_name}")
        return None, []
    box = tops[0].dbbox()
    instances = sorted(((inst.dbbox().left, inst.dbbox().right) for inst in tops[0].each_inst()
                        if inst.cell.name == PARTITION))
    return (box.left, box.bottom, box.right, box.top), instances


def run_files(options):
    check = Check("files")
    folder = options.handoff
    config = {}
    reports = {}
    for level in LEVELS:
        try:
            config[level] = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
            reports[level] = json.loads((SIGNOFF_DIR / level / "report.json").read_text())
        except (OSError, ValueError) as error:
            check.fault(f"sign-off of {level} cannot be read: {error}")
    if len(reports) != len(LEVELS):
        check.finish("")

    header, listed = read_manifest(check, folder)
    files = check_manifest(check, folder, header, listed)
    commit = (header or {}).get("commit", "").split()[0] if (header or {}).get("commit") else None
    inputs = check_signoff_inputs(check, reports, commit)
    check.note(f"run {(header or {}).get('run')}, commit {commit}, sign-off {(header or {}).get('signoff')}")

    check_views(check, folder, config, reports)
    check_standalone_sdc(check, folder)

    handed = folder / "budget_record.rst"
    if not handed.is_file() or handed.read_bytes() != Path("doc/budget_record.rst").read_bytes():
        check.fault(f"{handed} is not doc/budget_record.rst")
    budgets = check_budget_record(check, options.budget_record, config)

    # Outline
    figures = reports[TOP]["figures"]
    die = (figures.get("die_width_um"), figures.get("die_height_um"))
    top_lef = folder / TOP / f"{TOP}.lef"
    top_gds = folder / TOP / f"{TOP}.gds"
    outline, partitions = gds_outline(check, top_gds, TOP) if top_gds.is_file() else (None, [])
    lef_size = lef_pins(top_lef)[0] if top_lef.is_file() else None
    if outline is None or lef_size is None:
        check.fault(f"no outline of {TOP} from {top_gds} and {top_lef}")
    else:
        size = (outline[2] - outline[0], outline[3] - outline[1])
        check.note(f"{top_gds} top cell {TOP}, {size[0]:.3f} x {size[1]:.3f} um at "
                   f"({outline[0]:.3f}, {outline[1]:.3f}); LEF {lef_size[0]} x {lef_size[1]} um; "
                   f"signed-off die {die[0]} x {die[1]} um")
        if outline[:2] != (0.0, 0.0) or any(abs(a - b) > 0.001 for a, b in zip(size, lef_size)) \
                or any(abs(a - b) > 0.001 for a, b in zip(size, die)):
            check.fault(f"{TOP} outline, LEF size and signed-off die disagree")
    partition_gds = folder / PARTITION / f"{PARTITION}.gds"
    partition_outline = gds_outline(check, partition_gds, PARTITION)[0] if partition_gds.is_file() else None
    partition_lef = folder / PARTITION / f"{PARTITION}.lef"
    if partition_outline is None or not partition_lef.is_file():
        check.fault(f"no outline of {PARTITION}")
    elif any(abs(a - b) > 0.001 for a, b in zip(partition_outline[2:], lef_pins(partition_lef)[0])):
        check.fault(f"{PARTITION} GDS outline {partition_outline} differs from its LEF size")

    # Pins
    # Partitions are numbered west to east, as the floorplan places them.
    pins = 0
    if len(partitions) != 4:
        check.fault(f"{top_gds} holds {len(partitions)} instances of {PARTITION}, expected 4")
    elif top_lef.is_file():
        centre = (partitions[1][1], partitions[2][0])
        widths = {name: (len(bits) if bits else 0) for name, bits in [
            (name, [pin for pin in lef_pins(top_lef)[1] if pin.startswith(name + "[")])
            for name in ("load_data", "res_data")]}
        channels = (widths["load_data"] - 256) // 64

        def places(port, index, words):
            if words == "centre":
                return centre
            if port == "load_data" and words == "above its consumer":
                field = index % (32 * channels + 128)
                return partitions[field // 8 // channels] if field < 32 * channels else centre
            if port == "res_data" and words == "below its partition":
                return partitions[index % (64 * channels) // 16 // channels]
            return None

        ports = port_table(check, options.interface, "1. Block Ports")
        pins += check_pins(check, TOP, top_lef, ports, places)
    if partition_lef.is_file():
        ports = port_table(check, options.interface, "5. Partition Ports")
        pins += check_pins(check, PARTITION, partition_lef, ports, lambda *args: None)

    check.finish(f"{files} files in MANIFEST, {inputs} sign-off inputs unchanged, "
                 f"{budgets} budgets equal in record, SDC and sign-off configuration, {pins} pins on their edges")


# ============================================================================
# Constraints against the signed-off session
# ============================================================================
# Sign-off writes the constraints as its session read them to
# timing/MODE/CORNER/effective.sdc, in ns and fF. Each handed-off file, in ps
# and fF, must hold the same commands with the same objects and values:
# the reference register of the port budgets among them.

TIME_COMMANDS = {"create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay",
                 "set_driving_cell", "set_clock_latency", "set_max_delay", "set_min_delay"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def sdc_commands(check, path, time_scale):
    """Commands of a written SDC file, numbers in ps and fF, as a sorted list"""
    if not path.is_file():
        check.fault(f"{path} is missing")
        return None
    commands = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#") or line.split()[0] in {"current_design", "set_units"}:
            continue
        words = line.split(" ")
        scale = time_scale if words[0] in TIME_COMMANDS else 1.0
        # Numbers stand alone as words; names hold theirs inside braces.
        words = [f"{float(word) * scale:.3f}" if NUMBER.fullmatch(word) else word for word in words]
        commands.append(" ".join(words))
    if not commands:
        check.fault(f"{path} holds no command")
        return None
    return sorted(commands)


def run_sdc(options):
    check = Check("sdc")
    compared = 0
    for case in options.cases:
        level, mode, corner = case.rsplit("_", 2)
        signed = sdc_commands(check, options.signoff / level / "timing" / mode / corner.upper() / "effective.sdc", 1000.0)
        handed = sdc_commands(check, options.handoff / level / f"{case}.sdc", 1.0)
        if signed is None or handed is None:
            continue
        compared += 1
        only_signed = sorted(set(signed) - set(handed))
        only_handed = sorted(set(handed) - set(signed))
        if len(signed) != len(handed):
            check.fault(f"{case}: {len(signed)} commands in the signed-off session, {len(handed)} in the hand-off")
        for line in only_signed[:3]:
            check.fault(f"{case}: signed-off '{line}' is not in the hand-off")
        for line in only_handed[:3]:
            check.fault(f"{case}: hand-off '{line}' is not in the signed-off session")
        if len(only_signed) + len(only_handed) > 6:
            check.fault(f"{case}: {len(only_signed) + len(only_handed) - 6} more differing commands")
        if not only_signed and not only_handed and len(signed) == len(handed):
            references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", " ".join(handed))))
            check.note(f"{case}: {len(handed)} commands equal, reference {', '.join(references) or 'none'}")
    check.finish(f"{compared} files equal to the signed-off sessions' constraints")


# ============================================================================
# Integrator timing
# ============================================================================

def signoff_slack(check, path):
    if not path.is_file():
        check.fault(f"{path} is missing")
        return None
    match = re.search(r"^\s+(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", path.read_text(), re.M)
    if not match:
        check.fault(f"{path} has no slack line")
        return None
    return float(match.group(1)) * 1000.0


def run_timing(options):
    check = Check("timing")
    rows = []
    for case in options.cases:
        mode, corner = case.split("_")
        path = options.reports / f"{case}.txt"
        lines = path.read_text().splitlines() if path.is_file() else []
        figures = dict(re.fullmatch(r"(setup|hold) (-?\d+\.\d+)", line).groups()
                       for line in lines if re.fullmatch(r"(setup|hold) (-?\d+\.\d+)", line))
        if not lines or lines[-1] != "end" or set(figures) != {"setup", "hold"}:
            check.fault(f"{path} is missing or incomplete")
            continue
        for check_type in ("setup", "hold"):
            reference = signoff_slack(check, options.signoff / "timing" / mode / corner.upper() / f"{check_type}.rpt")
            if reference is None:
                continue
            measured = float(figures[check_type])
            rows.append(f"{mode:<6} {corner:<3} {check_type:<6} {measured:9.1f} {reference:9.1f} {measured - reference:6.2f}")
            if abs(measured - reference) > options.tolerance:
                check.fault(f"{case} {check_type}: {measured:.1f} ps from the hand-off, "
                            f"{reference:.1f} ps in sign-off")
    check.note("mode   cor check   hand-off  sign-off   diff (ps)")
    for row in rows:
        check.note(row)
    check.finish(f"{len(rows)} slacks within {options.tolerance} ps of sign-off")


# ============================================================================
# Command line
# ============================================================================

parser = argparse.ArgumentParser()
parts = parser.add_subparsers(dest="part", required=True)

files = parts.add_parser("files")
files.add_argument("--handoff", type=Path, required=True)
files.add_argument("--budget-record", type=Path, required=True)
files.add_argument("--interface", type=Path, required=True)

sdc = parts.add_parser("sdc")
sdc.add_argument("--handoff", type=Path, required=True)
sdc.add_argument("--signoff", type=Path, default=SIGNOFF_DIR)
sdc.add_argument("cases", nargs="+")

timing = parts.add_parser("timing")
timing.add_argument("--reports", type=Path, required=True)
timing.add_argument("--signoff", type=Path, required=True)
timing.add_argument("--tolerance", type=float, default=1.0)
timing.add_argument("cases", nargs="+")

options = parser.parse_args()
{"files": run_files, "sdc": run_sdc, "timing": run_timing}[options.part](options)
