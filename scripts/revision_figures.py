#!/usr/bin/env python3
"""Print the figures in which revision B differs from the base.

Reads each revision's sign-off output (report.json, the timing tables of each
mode and corner, the static drop logs) and the project's clock report and
added-instance count, and prints a reStructuredText table: figure, base,
revision B and the change. The run that made each folder is named on the
command line and printed in the table's header.

    python3 scripts/revision_figures.py --run 20 \
        --base build/signoff/magdalena_toa --revb build/signoff/magdalena_toa_revb \
        --base-clock build/magdalena_toa/reports/clock_report.txt \
        --revb-clock build/magdalena_toa_revb/reports/clock_report.txt \
        --revb-eco build/magdalena_toa_revb/reports/revb_eco.txt \
        --base-floorplan build/magdalena_toa/reports/floorplan.txt \
        --revb-outline build/magdalena_toa_revb/reports/revb_outline.txt

A missing file, figure or line that does not parse stops the script with exit
status 1.
"""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"REVISION FIGURES FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(c).ljust(w) for c, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


class Revision:
    def __init__(self, signoff, clock_report):
        self.dir = signoff
        report = json.loads(read(os.path.join(signoff, "report.json")))
        self.verdict = report.get("verdict")
        self.figures = report.get("figures", {})
        self.clock_report = clock_report

    def figure(self, name):
        if name not in self.figures:
            fail(f"{self.dir}/report.json has no figure {name}")
        return float(self.figures[name])

    def tns(self, mode, corner, kind):
        """Sum of the negative slacks over the endpoints of the sign-off run's timing table."""
        path = os.path.join(self.dir, "timing", mode, corner, "sta.tsv")
        worst = {}
        seen = False
        for line in read(path).splitlines():
            fields = line.split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 6:
                fail(f"{path}: slack line does not parse: {line!r}")
            if fields[2] != kind:
                continue
            seen = True
            slack = float(fields[4])
            endpoint = fields[5]
            worst[endpoint] = min(slack, worst.get(endpoint, slack))
        if not seen:
            fail(f"{path}: no {kind} slack line")
        return sum(min(0.0, slack) for slack in worst.values())

    def drop(self, rail):
        path = os.path.join(self.dir, "ir", f"{rail}.log")
        text = read(path)
        match = re.search(r"Percentage drop\s*:\s*([0-9.]+) %", text)
        volts = re.search(r"Worstcase IR drop:\s*([0-9.eE+-]+) V", text)
        if not match or not volts:
            fail(f"{path}: no percentage or worst-case drop line")
        return float(match.group(1)), float(volts.group(1)) * 1000

    def clock(self):
        rows = {}
        lines = read(self.clock_report).splitlines()
        for line in lines[1:]:
            fields = line.split()
            if len(fields) != 9:
                fail(f"{self.clock_report}: line does not parse: {line!r}")
            rows[(fields[0], fields[1], fields[2])] = [float(value) for value in fields[4:]]
        if not rows:
            fail(f"{self.clock_report}: no figures")
        return rows


def added(path):
    text = read(path)
    match = re.search(r"^added_instances (\d+)", text, re.M)
    base = re.search(r"^base_instances (\d+)", text, re.M)
    allowed = re.search(r"^added_allowed (\d+)", text, re.M)
    if not match or not base or not allowed:
        fail(f"{path}: no added_instances, base_instances or added_allowed line")
    return int(match.group(1)), int(base.group(1)), int(allowed.group(1))


def start_utilization(path):
    match = re.search(r"^utilization ([0-9.]+)$", read(path), re.M)
    if not match:
        fail(f"{path}: no utilization line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="the run that made both sign-off folders")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revb", required=True)
    parser.add_argument("--base-clock", required=True)
    parser.add_argument("--revb-clock", required=True)
    parser.add_argument("--revb-eco", required=True)
    parser.add_argument("--base-floorplan", required=True, help="the base's reports/floorplan.txt")
    parser.add_argument("--revb-outline", required=True, help="revision B's reports/revb_outline.txt")
    args = parser.parse_args()
    base = Revision(args.base, args.base_clock)
    revb = Revision(args.revb, args.revb_clock)
    rows = []

    def row(name, a, b, form, unit="", change=True, change_unit=None):
        text_a = form.format(a) + unit
        text_b = form.format(b) + unit
        unit_c = unit if change_unit is None else change_unit
        text_c = (("+" if b - a >= 0 else "") + form.format(b - a) + unit_c) if change else ""
        rows.append([name, text_a, text_b, text_c])

    rows.append(["sign-off verdict", str(base.verdict).upper(), str(revb.verdict).upper(), ""])
    for mode in MODES:
        for corner in CORNERS:
            name = f"setup_slack_{mode}_{corner}_ns"
            row(f"setup WNS, {mode}, {corner}", base.figure(name) * 1000, revb.figure(name) * 1000, "{:.1f}", " ps")
            row(f"setup TNS, {mode}, {corner}", base.tns(mode, corner, "setup") * 1000,
                revb.tns(mode, corner, "setup") * 1000, "{:.1f}", " ps")
    for mode in MODES:
        for corner in CORNERS:
            name = f"hold_slack_{mode}_{corner}_ns"
            row(f"hold WNS, {mode}, {corner}", base.figure(name) * 1000, revb.figure(name) * 1000, "{:.1f}", " ps")
    for rail in ("VDD", "VSS"):
        (pa, ma), (pb, mb) = base.drop(rail), revb.drop(rail)
        rows.append([f"static drop, {rail}", f"{pa:.2f}% ({ma:.1f} mV)", f"{pb:.2f}% ({mb:.1f} mV)",
                     f"{pb - pa:+.2f} points"])
    rows.append(["die", f"{base.figure('die_width_um'):.3f} x {base.figure('die_height_um'):.3f} um",
                 f"{revb.figure('die_width_um'):.3f} x {revb.figure('die_height_um'):.3f} um", ""])
    row("die area", base.figure("die_area_um2"), revb.figure("die_area_um2"), "{:,.0f}", " um2")
    rows.append(["core", f"{base.figure('core_width_um'):.3f} x {base.figure('core_height_um'):.3f} um",
                 f"{revb.figure('core_width_um'):.3f} x {revb.figure('core_height_um'):.3f} um", ""])
    for what in ("die", "core"):
        row(f"aspect ratio, {what}", base.figure(f"{what}_width_um") / base.figure(f"{what}_height_um"),
            revb.figure(f"{what}_width_um") / revb.figure(f"{what}_height_um"), "{:.3f}")
    row("utilization at the start", start_utilization(args.base_floorplan) * 100,
        start_utilization(args.revb_outline) * 100, "{:.2f}", "%", change_unit=" points")
    row("utilization at the end", base.figure("utilisation_pct"), revb.figure("utilisation_pct"), "{:.2f}", "%",
        change_unit=" points")
    row("placed standard cells", base.figure("placed_cells"), revb.figure("placed_cells"), "{:,.0f}")
    row("standard-cell area", base.figure("cell_area_um2"), revb.figure("cell_area_um2"), "{:,.1f}", " um2")
    count, base_count, allowed = added(args.revb_eco)
    rows.append(["instances added to the base's", "", f"{count} of at most {allowed} (3% of {base_count:,})", ""])
    row("wire length", base.figure("wire_length_um"), revb.figure("wire_length_um"), "{:,.0f}", " um")
    row("vias", base.figure("vias"), revb.figure("vias"), "{:,.0f}")
    row("power, workload, typical corner", base.figure("power_mw"), revb.figure("power_mw"), "{:.2f}", " mW")
    row("leakage power", base.figure("leakage_power_mw"), revb.figure("leakage_power_mw"), "{:.3f}", " mW")
    row("clock skew at the registers (sign-off)", base.figure("clock_skew_ns") * 1000,
        revb.figure("clock_skew_ns") * 1000, "{:.1f}", " ps")
    row("port skew (sign-off)", base.figure("port_skew_ns") * 1000, revb.figure("port_skew_ns") * 1000,
        "{:.1f}", " ps")
    row("clock slew (sign-off)", base.figure("clock_slew_ps"), revb.figure("clock_slew_ps"), "{:.1f}", " ps")
    for corner in CORNERS:
        for clock in ("core_clk", "reg_clk"):
            name = f"clock_arrival_{clock}_func_{corner}_ns"
            row(f"mean clock latency, {clock}, {corner}", base.figure(name) * 1000, revb.figure(name) * 1000,
                "{:.1f}", " ps")
    clock_a, clock_b = base.clock(), revb.clock()
    for key in sorted(clock_a):
        if key not in clock_b:
            fail(f"{args.revb_clock} lacks {' '.join(key)}")
        if key[2] != "registers":
            continue
        row(f"skew at the {key[2]}, {key[1]}, {key[0]} (clock report)", clock_a[key][3], clock_b[key][3],
            "{:.1f}", " ps")
    print(f"Figures of run {args.run}: base from {args.base}, revision B from {args.revb}\n")
    print(table(["Figure", "Base", "Revision B", "Change"], rows))


if __name__ == "__main__":
    main()
