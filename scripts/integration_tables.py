#!/usr/bin/env python3
"""Print the figures of the integration notes from one revision's views.

Reads the pin table, the abstract LEF and the timing models that make views
wrote, the clock report of the run and the bump feed points of the sign-off
configuration, and prints reStructuredText tables: ports by bus and edge,
clock latency per corner, the M9 supply straps and the bump feed points.

    python3 scripts/integration_tables.py --views build/views/magdalena_toa \
        --design magdalena_toa --clock-report build/magdalena_toa/reports/clock_report.txt \
        --bumps signoff/magdalena_toa.bumps.toml

Any input that is missing or that does not parse stops the script with
exit status 1; it never prints a table from part of its input.
"""

import argparse
import collections
import csv
import os
import re
import sys


def fail(message):
    print(f"INTEGRATION TABLES FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def pins(views, design):
    path = os.path.join(views, f"{design}.pins.csv")
    text = read(path)
    rows = list(csv.DictReader(text.splitlines()))
    need = {"pin", "direction", "edge", "layer", "x_um", "y_um", "width", "height"}
    if not rows or not need <= set(rows[0]):
        fail(f"{path} has no rows or lacks a column of {sorted(need)}")
    buses = collections.OrderedDict()
    for row in rows:
        match = re.fullmatch(r"([A-Za-z0-9_]+)(?:\[(\d+)\])?", row["pin"])
        if not match:
            fail(f"{path}: pin name {row['pin']!r} does not parse")
        name, bit = match.group(1), match.group(2)
        key = (name, row["edge"])
        buses.setdefault(key, []).append((int(bit) if bit is not None else None, row))
    out = []
    edges = collections.Counter(row["edge"] for row in rows)
    for (name, edge), bits in buses.items():
        axis = "y_um" if edge in ("west", "east") else "x_um"
        label = "y" if axis == "y_um" else "x"
        bits.sort(key=lambda item: float(item[1][axis]))
        first_bit, first = bits[0]
        last_bit, last = bits[-1]
        direction = {"input": "in", "output": "out"}.get(first["direction"], first["direction"])
        first_text = f"{label} = {float(first[axis]):.3f}" + (f" (bit {first_bit})" if first_bit is not None else "")
        if len(bits) > 1:
            last_text = f"{label} = {float(last[axis]):.3f} ({last_bit})"
            steps = sorted({round(float(b[axis]) - float(a[axis]), 3)
                            for (_, a), (_, b) in zip(bits, bits[1:])})
            pitch = f"{steps[0]:.3f}" if len(steps) == 1 else f"{steps[0]:.3f} to {steps[-1]:.3f}"
        else:
            last_text, pitch = "", ""
        out.append([f"``{name}``", direction, edge, first_text, last_text, pitch])
    shapes = collections.Counter((row["edge"], row["layer"], row["width"], row["height"],
                                  row["x_um"] if row["edge"] in ("west", "east") else row["y_um"])
                                 for row in rows)
    shape_rows = [[edge, layer, f"{width} x {height}", f"{'x' if edge in ('west', 'east') else 'y'} = {where}", count]
                  for (edge, layer, width, height, where), count in sorted(shapes.items())]
    text = table(["Pins", "Dir", "Edge", "First centre (um)", "Last centre (um)", "Pitch (um)"], out)
    text += "\n\n" + table(["Edge", "Layer", "Shape (um)", "Centre line (um)", "Pins"], shape_rows)
    text += "\n\n" + f"{len(rows)} signal pins: " + ", ".join(f"{edges[edge]} {edge}" for edge in
                                                               ("west", "north", "east", "south") if edges[edge])
    return text


def latency(views, design, clock_report):
    """The models' clock tree arcs per corner, and the clock report's arrivals."""
    rows = []
    for corner in ("SS", "TT", "FF"):
        path = os.path.join(views, "lib", f"{design}_{corner}.lib")
        lib = read(path)
        cells = [corner]
        for clock in ("core_clk", "reg_clk"):
            block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % clock, lib, re.S)
            if not block:
                fail(f"{path}: no pin {clock}")
            values = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arc = re.search(r"timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\(\"([-0-9.]+)\"\)" % kind,
                                block.group(1))
                if not arc:
                    fail(f"{path}: {clock} has no rising {kind}")
                values.append(float(arc.group(1)))
            cells.append(f"{values[0]:.0f} to {values[1]:.0f} ps")
        rows.append(cells)
    text = table(["Corner", "core_clk, model", "reg_clk, model"], rows)

    report_rows = []
    lines = read(clock_report).splitlines()
    header = ["corner", "clock", "group", "sinks", "min_ps", "mean_ps", "max_ps", "skew_ps", "from_mean_ps"]
    if not lines or lines[0].split() != header:
        fail(f"{clock_report}: the header is not {' '.join(header)}")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != len(header):
            fail(f"{clock_report}: line does not parse: {line!r}")
        corner, clock, group, sinks = fields[:4]
        report_rows.append([corner, clock, group, sinks, f"{float(fields[4]):.0f}, {float(fields[5]):.0f}, "
                            f"{float(fields[6]):.0f} ps", f"{float(fields[7]):.0f} ps"])
    if not report_rows:
        fail(f"{clock_report}: no figures")
    text += "\n\n" + table(["Corner", "Clock", "Sinks", "Count", "Arrival min, mean, max", "Skew"], report_rows)
    return text


def straps(views, design):
    path = os.path.join(views, f"{design}.lef")
    lef = read(path)
    rows = []
    for net in ("VDD", "VSS"):
        block = re.search(r"PIN %s\b(.*?)END %s" % (net, net), lef, re.S)
        if not block:
            fail(f"{path}: no pin {net}")
        boxes = []
        layer = None
        for line in block.group(1).splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT") and layer == "M9":
                x0, y0, x1, y1 = (float(value) for value in line.split()[1:5])
                boxes.append((x0, y0, x1, y1))
        if not boxes:
            fail(f"{path}: {net} has no M9 shape")
        centres = sorted(round((x0 + x1) / 2, 3) for x0, _, x1, _ in boxes)
        widths = sorted({round(x1 - x0, 3) for x0, _, x1, _ in boxes})
        steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        extent = f"y = {min(b[1] for b in boxes):.3f} to {max(b[3] for b in boxes):.3f}"
        pitch = ", ".join(f"{step:g}" for step in steps)
        rows.append([net, "M9", " / ".join(f"{w:g} um" for w in widths),
                     f"{len(centres)} from x = {centres[0]:g} to {centres[-1]:g}, pitch {pitch} um", extent])
    return table(["Net", "Layer", "Width", "Strap centres", "Extent"], rows)


def bumps(path):
    text = read(path)
    rows = []
    for net in ("VDD", "VSS"):
        block = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S)
        if not block:
            fail(f"{path}: no sources.{net}")
        points = re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', block.group(1))
        if not points:
            fail(f"{path}: sources.{net} has no M9 point")
        columns = collections.OrderedDict()
        for x, y in sorted(points, key=lambda p: (float(p[0]), float(p[1]))):
            columns.setdefault(x, []).append(float(y))
        for x, ys in columns.items():
            runs = [[ys[0], ys[0]]]
            for y in ys[1:]:
                if y - runs[-1][1] > 2.001:
                    runs.append([y, y])
                else:
                    runs[-1][1] = y
            rows.append([net, f"x = {float(x):.2f}", "; ".join(f"y = {a:.2f} to {b:.2f}" for a, b in runs)])
    return table(["Net", "Strap", "Feed points, 2 um apart"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()
    print(f"Ports of {args.design}\n")
    print(pins(args.views, args.design))
    print(f"\nClock latency of {args.design}, rising edge: the timing models' clock tree arcs, then the"
          " clock report's arrivals at the sinks\n")
    print(latency(args.views, args.design, args.clock_report))
    print(f"\nSupply pins of {args.design}\n")
    print(straps(args.views, args.design))
    print(f"\nBump feed points of {args.design}\n")
    print(bumps(args.bumps))


if __name__ == "__main__":
    main()
