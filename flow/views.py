#!/usr/bin/env python3
"""Inputs, checks and manifest of the hand-off views.

The views are made only from a sign-off run that read the very database and
GDS of the build folder, because the models take that run's parasitics and
the folder carries its reports.
"""

import argparse
import hashlib
import json
import pathlib
import re
import sys

EDGES = ("west", "north", "east", "south")
ARCS = ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path")
PIN_COLUMNS = "pin,direction,edge,layer,x_um,y_um,width,height"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_inputs(args):
    signoff = pathlib.Path(args.signoff)
    build = pathlib.Path(args.build)
    needed = [build / "final.odb", build / "final.gds", signoff / "report.json"]
    needed += [signoff / "parasitics" / f"{corner}.spef" for corner in args.corners]
    for mode in args.modes:
        needed.append(signoff / "timing" / mode / args.corners[0] / "effective.sdc")
        for corner in args.corners:
            needed += [signoff / "timing" / mode / corner / f"{name}.rpt" for name in ("setup", "hold")]
    for rail in args.rails:
        needed += [signoff / "ir" / f"{rail}.{kind}" for kind in ("log", "voltage.csv", "current.csv")]
    return needed


def inputs(args):
    missing = [str(path) for path in signoff_inputs(args) if not path.is_file() or path.stat().st_size == 0]
    if missing:
        print(f"VIEWS FAIL inputs: {len(missing)} missing: {' '.join(missing)}")
        return 1
    read = json.loads((pathlib.Path(args.signoff) / "report.json").read_text()).get("inputs", {})
    problems = []
    for name, suffix in (("final.odb", ".odb"), ("final.gds", ".gds")):
        path = pathlib.Path(args.build) / name
        if sha256(path) not in [value for key, value in read.items() if key.endswith(suffix)]:
            problems.append(f"the sign-off run in {args.signoff} did not read {path} (no {suffix} input with its hash)")
    for problem in problems:
        print(f"VIEWS FAIL inputs: {problem}")
    if problems:
        return 1
    print(f"VIEWS PASS inputs: {args.build}/final.odb and final.gds are those of the sign-off run in {args.signoff}")
    return 0


def lef_macro(path, design):
    pins = {}
    obstructions = set()
    section = None
    name = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif name != design:
            continue
        elif words[0] == "PIN":
            section = words[1]
            pins[section] = {"use": None, "layers": set()}
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "END" and len(words) > 1 and words[1] in (section, design):
            section = None
        elif words[0] == "USE" and section in pins:
            pins[section]["use"] = words[1]
        elif words[0] == "LAYER" and section == "OBS":
            obstructions.add(words[1])
        elif words[0] == "LAYER" and section in pins:
            pins[section]["layers"].add(words[1])
    return pins, obstructions


def liberty_cell(path):
    text = path.read_text()
    library = re.search(r"^library\s*\(\s*\"?([^\")]+)", text, re.M)
    cell = re.search(r"^\s*cell\s*\(\s*\"?([^\")]+)", text, re.M)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)", text, re.M))
    arcs = {arc: len(re.findall(rf"timing_type\s*:\s*{arc}\s*;", text)) for arc in ARCS}
    return (library.group(1) if library else None), (cell.group(1) if cell else None), pins, arcs


def clock_to_output(path):
    """The first clock-to-output delay (cell_rise at the smallest load) of each
    pin's rising_edge arc, by pin."""
    delays = {}
    pattern = re.compile(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\()", re.S | re.M)
    for match in pattern.finditer(path.read_text()):
        arc = re.search(r"timing_type\s*:\s*rising_edge\s*;.*?cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*\"([-0-9.eE+]+)",
                        match.group(2), re.S)
        if arc:
            delays[match.group(1)] = float(arc.group(1))
    return delays


def verilog_ports(path, design):
    ports = set()
    module = None
    with open(path) as handle:
        for line in handle:
            if module is None:
                found = re.match(r"\s*module\s+(\S+)", line)
                if found:
                    module = found.group(1)
                continue
            if re.match(r"\s*(wire|assign)\b", line):
                break
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)\s*;", line)
            if found:
                name = found.group(4)
                if found.group(2) is None:
                    ports.add(name)
                else:
                    high, low = int(found.group(2)), int(found.group(3))
                    ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    return (ports if module == design else None), module


def pin_table(path, signal_layers, problems):
    lines = path.read_text().splitlines()
    if not lines or lines[0] != PIN_COLUMNS:
        problems.append(f"{path.name}: header is not {PIN_COLUMNS}")
        return set()
    pins = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split(",")
        if len(fields) != 8:
            problems.append(f"{path.name} line {number}: {len(fields)} fields")
            continue
        if fields[0] in pins:
            problems.append(f"{path.name} line {number}: {fields[0]} twice")
        if fields[2] not in EDGES or fields[3] not in signal_layers:
            problems.append(f"{path.name} line {number}: {fields[0]} on edge {fields[2]}, layer {fields[3]}")
        pins.add(fields[0])
    return pins


def describe(args, signoff_corner):
    design = args.design
    build = args.build
    signoff = args.signoff
    first = args.corners[0]
    descriptions = [
        (f"{design}.gds", f"copy of {build}/final.gds"),
        (f"{design}.lef", f"write_abstract_lef -bloat_occupied_layers on {build}/final.odb"),
        (f"{design}.v", f"write_verilog on {build}/final.odb, without supply pins, physical-only cells removed"),
        (f"{design}.pg.v", f"write_verilog -include_pwr_gnd on {build}/final.odb, physical-only cells removed"),
        (f"{design}.pins.csv", f"signal pins of {build}/final.odb, centre and size in um, each edge in pin order"),
        (f"sdc/{design}.func.model.sdc",
         f"write_sdc of constraints/{design}.func.sdc read at {first} with {signoff}/parasitics/{first}.spef, "
         "set_driving_cell lines removed"),
    ]
    for corner in args.corners:
        descriptions.append((f"lib/{design}_{corner}.lib",
                             f"write_timing_model in a session with only the {corner} Liberty, "
                             f"{signoff}/parasitics/{corner}.spef and sdc/{design}.func.model.sdc"))
        descriptions.append((f"spef/{design}_{corner}.spef", f"copy of {signoff}/parasitics/{corner}.spef"))
    for mode in args.modes:
        descriptions.append((f"sdc/{design}.{mode}.sdc",
                             f"copy of {signoff}/timing/{mode}/{signoff_corner}/effective.sdc, the SDC that "
                             f"the sign-off run applied in mode {mode} at {signoff_corner}"))
        for corner in args.corners:
            descriptions.append((f"reports/timing/{mode}/{corner}/*.rpt",
                                 f"copies of {signoff}/timing/{mode}/{corner}/*.rpt"))
    for rail in args.rails:
        descriptions.append((f"reports/ir/{rail}.*", f"copies of {signoff}/ir/{rail}.log, .voltage.csv, .current.csv"))
    return descriptions


def check(args):
    folder = pathlib.Path(args.dir)
    design = args.design
    cell = args.cell or design
    rails = set(args.rails)
    signal_layers = set(args.signal_layers)
    problems = []

    expected = [f"{design}.{kind}" for kind in ("gds", "lef", "v", "pg.v", "pins.csv")]
    expected += [f"lib/{design}_{corner}.lib" for corner in args.corners]
    expected += [f"spef/{design}_{corner}.spef" for corner in args.corners]
    expected += [f"sdc/{design}.{mode}.sdc" for mode in args.modes] + [f"sdc/{design}.func.model.sdc"]
    for mode in args.modes:
        for corner in args.corners:
            expected += [f"reports/timing/{mode}/{corner}/{name}.rpt" for name in ("setup", "hold")]
    expected += [f"reports/ir/{rail}.{kind}" for rail in args.rails for kind in ("log", "voltage.csv", "current.csv")]
    missing = [name for name in expected if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    for name in missing:
        problems.append(f"{name} is missing or empty")

    pins = set()
    if f"{design}.pins.csv" not in missing:
        pins = pin_table(folder / f"{design}.pins.csv", signal_layers, problems)
        if not pins:
            problems.append(f"{design}.pins.csv: no signal pin")

    if f"{design}.lef" not in missing:
        lef_pins, obstructions = lef_macro(folder / f"{design}.lef", cell)
        signal = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
        supply = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
        if not lef_pins:
            problems.append(f"{design}.lef: no macro {cell} with pins")
        if signal != pins:
            problems.append(f"{design}.lef: signal pins differ from the pin table: {sorted(signal ^ pins)[:6]}")
        if supply != rails:
            problems.append(f"{design}.lef: supply pins {sorted(supply)}, not {sorted(rails)}")
        high = sorted(name for name in signal if not lef_pins[name]["layers"] <= signal_layers)
        if high:
            problems.append(f"{design}.lef: signal pins outside {' '.join(sorted(signal_layers))}: {high[:6]}")
        if not signal_layers <= obstructions:
            problems.append(f"{design}.lef: no obstruction on {' '.join(sorted(signal_layers - obstructions))}")

    for name, with_supply in ((f"{design}.v", False), (f"{design}.pg.v", True)):
        if name not in missing:
            ports, module = verilog_ports(folder / name, cell)
            wanted = pins | rails if with_supply else pins
            if ports is None:
                problems.append(f"{name}: module {module}, not {cell}")
            elif ports != wanted:
                problems.append(f"{name}: ports differ from the pin table{' and supply' if with_supply else ''}: "
                                f"{sorted(ports ^ wanted)[:6]}")

    arcs = {}
    delays = {}
    for corner in args.corners:
        name = f"lib/{design}_{corner}.lib"
        if name in missing:
            continue
        library, lib_cell, lib_pins, arcs[corner] = liberty_cell(folder / name)
        if library != f"{design}_{corner}" or lib_cell != cell:
            problems.append(f"{name}: library {library}, cell {lib_cell}")
        if lib_pins - rails != pins:
            problems.append(f"{name}: pins differ from the pin table: {sorted((lib_pins - rails) ^ pins)[:6]}")
        empty = [arc for arc, count in arcs[corner].items() if count == 0]
        if empty:
            problems.append(f"{name}: no {' or '.join(empty)} arc")
        delays[corner] = clock_to_output(folder / name)
        if not delays[corner]:
            problems.append(f"{name}: no clock-to-output delay read")

    # the corners are given from slow to fast, and each model must be faster
    # than the one before at every output: a model written with a slower
    # corner loaded beside its own takes that corner's clock-to-output
    read = [corner for corner in args.corners if delays.get(corner)]
    for slower, faster in zip(read, read[1:]):
        pins_both = sorted(set(delays[slower]) & set(delays[faster]))
        if set(delays[slower]) != set(delays[faster]):
            problems.append(f"lib/{design}_{faster}.lib: clock-to-output arcs on other pins than in "
                            f"lib/{design}_{slower}.lib: {sorted(set(delays[slower]) ^ set(delays[faster]))[:6]}")
        late = [pin for pin in pins_both if delays[faster][pin] >= delays[slower][pin]]
        if late:
            pin = late[0]
            problems.append(f"lib/{design}_{faster}.lib: clock-to-output not below {slower}'s at {len(late)} of "
                            f"{len(pins_both)} pins, {pin} {delays[faster][pin]:.1f} ps against {delays[slower][pin]:.1f} ps")

    for name in [f"sdc/{design}.{mode}.sdc" for mode in args.modes] + [f"sdc/{design}.func.model.sdc"]:
        if name not in missing:
            text = (folder / name).read_text()
            if not re.search(r"^create_clock\b", text, re.M):
                problems.append(f"{name}: no create_clock")
            if name.endswith(".model.sdc") and re.search(r"^set_driving_cell\b", text, re.M):
                problems.append(f"{name}: set_driving_cell still in the models' constraints")

    for rail in args.rails:
        name = f"reports/ir/{rail}.log"
        if name not in missing and "Worstcase IR drop" not in (folder / name).read_text():
            problems.append(f"{name}: no worst-case drop")

    for problem in problems:
        print(f"VIEWS FAIL check: {problem}")
    if problems:
        print(f"VIEWS FAIL: {len(problems)} problems in {folder}")
        return 1

    report = json.loads((pathlib.Path(args.signoff) / "report.json").read_text())
    lines = [
        f"hand-off views of {design}",
        f"database {args.build}/final.odb, sha256 {sha256(pathlib.Path(args.build) / 'final.odb')}",
        f"sign-off run {args.signoff}, verdict {report.get('verdict')}",
        f"signal pins {len(pins)}, supply pins {' '.join(sorted(rails))}",
    ]
    for corner, counts in arcs.items():
        lines.append(f"model {corner}: " + ", ".join(f"{count} {arc}" for arc, count in counts.items()))
        lines.append(f"model {corner}: clock-to-output {min(delays[corner].values()):.1f} to "
                     f"{max(delays[corner].values()):.1f} ps at the smallest load, {len(delays[corner])} pins")
    lines.append("")
    patterns = describe(args, args.corners[0])
    for path in sorted(item for item in folder.rglob("*") if item.is_file() and item.name != "manifest.txt"):
        relative = path.relative_to(folder).as_posix()
        how = next((text for pattern, text in patterns if pathlib.PurePosixPath(relative).match(pattern)), None)
        if how is None:
            print(f"VIEWS FAIL check: {relative} is no view of this rule")
            return 1
        lines.append(f"{relative}  {path.stat().st_size} bytes  sha256 {sha256(path)}")
        lines.append(f"    {how}")
    manifest = folder / "manifest.txt"
    manifest.unlink(missing_ok=True)
    manifest.write_text("\n".join(lines) + "\n")
    print(f"VIEWS PASS: {len(pins)} pins, {len(args.corners)} models, {len(expected)} files checked in {folder}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("inputs", "check"):
        command = sub.add_parser(name)
        command.add_argument("--build", required=True)
        command.add_argument("--signoff", required=True)
        command.add_argument("--corners", nargs="+", required=True)
        command.add_argument("--modes", nargs="+", required=True)
        command.add_argument("--rails", nargs="+", required=True)
        if name == "check":
            command.add_argument("--dir", required=True)
            command.add_argument("--design", required=True)
            command.add_argument("--cell", help="the module and cell name, if not the design's (revision B keeps the base's)")
            command.add_argument("--signal-layers", nargs="+", required=True)
    args = parser.parse_args()
    return inputs(args) if args.command == "inputs" else check(args)


if __name__ == "__main__":
    sys.exit(main())
