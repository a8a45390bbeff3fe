#!/usr/bin/env python3
"""Spare cells of a layout: mix, clusters, reach, capacity, area, leakage and tie loads.

Usage: spare_report.py DEF [--spares LIST.csv] [--report OUT]

The logic cells come from the DEF, and the spares from the same DEF (cells named spare_*) or from the stage's
list, whose cells are not in the DEF yet. Exits 1 when a type lies farther than the reach from a logic cell, a
cluster lacks a type, or a tie cell drives more loads than allowed.
"""
import argparse
import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

import numpy

REQUIRED_TYPES = ["inv", "nand2", "nor2", "ao22", "xnor2", "sdfh", "tiehi", "tielo"]
PATCH_TYPES = ["inv", "nand2", "nor2", "ao22", "xnor2", "sdfh", "tiehi"]
REACH_MAX_UM = 30.0
NTH_SPARES = [1, 2, 4, 8, 12]
TIE_FANOUT_MAX = 8
TIE_MASTERS = ("TIEHI", "TIELO")
SEQUENTIAL_MASTERS = ("SDFH", "DFF", "DHL", "DLL", "ICG", "fakeram")
UNTRACED_PINS = {"CLK", "SE", "SI"}
UNITS = ["u_regs", "u_config", "u_output"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_lef_cells():
    """Size and output pins of every master in the platform's LEFs."""
    sizes = {}
    outputs = defaultdict(set)
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs[macro].add(pin)
    return sizes, outputs


def read_def(path):
    """Components as (name, master, x, y) in um at the lower left, and every net's connections."""
    components = []
    nets = {}
    scale = 1000.0
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section:
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text, re.S)
                    if match:
                        name, master, x, y = match.groups()
                        components.append((name, master, int(x) / scale, int(y) / scale))
                    elif re.match(r"\s*-\s", text):
                        raise SystemExit(f"spare report: unplaced or unread component: {text.split()[1]}")
                elif re.match(r"\s*-\s", text):
                    head = text.split(" + ")[0].split("\n+")[0]
                    nets[text.split()[1]] = CONNECTION.findall(head)
    if not nets:
        raise SystemExit(f"spare report: no NETS section read in {path}")
    return components, nets


def tie_loads_by_cell(masters, nets):
    """Every tie cell with its output net and the number of pins on that net besides its own."""
    ties = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if masters.get(inst, "").startswith(TIE_MASTERS):
                if inst in ties:
                    raise SystemExit(f"spare report: tie cell {inst} on two nets")
                ties[inst] = (net, sum(1 for other, _ in pins if other != inst))
    for inst, master in masters.items():
        if master.startswith(TIE_MASTERS) and inst not in ties:
            ties[inst] = ("", 0)
    return ties


def unit_cones(masters, nets, outputs):
    """For each unit, its registers and the logic in their fan-in up to the next register, macro or port.

    Clock, scan-enable and scan-input pins are not followed, so the clock tree and the chains stay out."""
    driver = {}
    inputs = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in outputs.get(masters.get(inst, ""), ()):
                driver[net] = inst
            else:
                inputs[inst].append((pin, net))
    cones = {}
    for unit in UNITS:
        registers = [name for name, master in masters.items()
                     if name.startswith(unit + ".") and master.startswith(SEQUENTIAL_MASTERS)]
        cone = set(registers)
        stack = [net for name in registers for pin, net in inputs[name] if pin not in UNTRACED_PINS]
        while stack:
            inst = driver.get(stack.pop())
            if inst is None or inst in cone or masters[inst].startswith(SEQUENTIAL_MASTERS):
                continue
            cone.add(inst)
            if not masters[inst].startswith(TIE_MASTERS):
                stack.extend(net for _, net in inputs[inst])
        cones[unit] = (len(registers), cone)
    return cones


def leakage_low(masters):
    """Leakage at TT of each master with every input low, in nW; the worst output state where it matters."""
    wanted = set(masters)
    found = {}
    for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_*_LVT_TT_nldm_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for master in wanted - set(found):
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 10)
            body = text[start:end if end > 0 else None]
            unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)', text).group(1)
            factor = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[unit]
            inputs = set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?input', body, re.S))
            worst = None
            for entry in re.findall(r"leakage_power\s*\(\)\s*\{(.*?)\}", body, re.S):
                value = float(re.search(r'value\s*:\s*"?([-\d.eE+]+)', entry).group(1))
                when = re.search(r'when\s*:\s*"([^"]*)"', entry)
                if not when or value <= 0:
                    continue
                literals = [term.strip("() ") for term in when.group(1).split("*")]
                if all(not (literal.lstrip("!") in inputs and not literal.startswith("!")) for literal in literals):
                    worst = value if worst is None else max(worst, value)
            if worst is None:
                raise SystemExit(f"spare report: no leakage state with inputs low for {master}")
            found[master] = worst * factor
    missing = wanted - set(found)
    if missing:
        raise SystemExit(f"spare report: no TT Liberty for {sorted(missing)}")
    return found


def type_distances(points, spares, clusters):
    """Manhattan distances from each point to the spares of one type, sorted up to the largest n, with the count
    within the reach and the distance to the nearest spare outside the nearest one's cluster."""
    distances = (numpy.abs(points[:, 0:1] - spares[None, :, 0]) + numpy.abs(points[:, 1:2] - spares[None, :, 1]))
    depth = min(max(NTH_SPARES), spares.shape[0])
    nearest = numpy.sort(numpy.partition(distances, depth - 1, axis=1)[:, :depth], axis=1)
    within = (distances <= REACH_MAX_UM).sum(axis=1)
    home = clusters[distances.argmin(axis=1)]
    other = numpy.where(clusters[None, :] == home[:, None], numpy.inf, distances).min(axis=1)
    return nearest, within, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spares", help="spare list of the spare stage, for spares not yet in the DEF")
    parser.add_argument("--report", help="report file, besides standard output")
    parser.add_argument("--after-change", action="store_true",
                        help="a layout whose change used spares: reach and cluster sets are reported, not judged")
    args = parser.parse_args()

    sizes, outputs = read_lef_cells()
    components, nets = read_def(args.def_file)
    masters = {name: master for name, master, _, _ in components}

    def centre(master, x, y):
        if master not in sizes:
            raise SystemExit(f"spare report: no LEF size for {master}")
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    # A spare gate or flip-flop whose output drives a net is used by a change and no longer counts as a spare.
    driving = {inst for connections in nets.values() for inst, pin in connections
               if pin in outputs.get(masters.get(inst, ""), ())}
    spares = []
    used = []
    logic = []
    for name, master, x, y in components:
        match = SPARE_NAME.match(name)
        if match and name in driving and not master.startswith(TIE_MASTERS):
            used.append(name)
        elif match:
            if not args.spares:
                cx, cy = centre(master, x, y)
                spares.append((name, match.group(2), match.group(1), cx, cy, master))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            logic.append((name, centre(master, x, y)))
    ties = tie_loads_by_cell(masters, nets)
    if args.spares:
        with open(args.spares) as source:
            for row in csv.DictReader(source):
                spares.append((row["name"], row["type"], row["cluster"], float(row["x"]), float(row["y"]),
                               row["master"]))
                if row["master"].startswith(TIE_MASTERS):
                    loads = int(row["tie_loads"]) if row["tie_loads"] else 0
                    net = row["name"].replace("tielo", "low") if loads else ""
                    ties[row["name"]] = (net, loads)
                    masters[row["name"]] = row["master"]
    if not spares or not logic:
        raise SystemExit(f"spare report: {len(spares)} spares and {len(logic)} logic cells in {args.def_file}")

    lines = []
    failures = []
    notes = []

    # TYPES
    by_type = defaultdict(list)
    cluster_of = defaultdict(list)
    masters_of = {}
    for name, kind, cluster, x, y, master in spares:
        by_type[kind].append((x, y))
        cluster_of[kind].append(int(cluster[1:]))
        masters_of.setdefault(kind, set()).add(master)
    leakage = leakage_low({master for *_, master in spares})
    area = sum(sizes[master][0] * sizes[master][1] for *_, master in spares)
    total_leakage = sum(leakage[master] for *_, master in spares)
    lines.append(f"spares: {len(spares)} cells, {len(logic)} logic cells ({100.0 * len(spares) / len(logic):.2f}%)")
    lines.append(f"used spares, left out of the figures below: {len(used)}" + (f" ({', '.join(sorted(used))})" if used else ""))
    lines.append(f"spare area: {area:.2f} um2; leakage at TT with inputs low: {total_leakage:.1f} nW")
    lines.append("")
    lines.append("type    master                   cells  area um2  leakage nW  farthest logic cell um")

    points = numpy.array([position for _, position in logic])
    measured = {}
    for kind in REQUIRED_TYPES:
        if kind not in by_type:
            failures.append(f"no spare of type {kind}")
            continue
        measured[kind] = type_distances(points, numpy.array(by_type[kind]), numpy.array(cluster_of[kind]))
        reach = measured[kind][0][:, 0]
        worst = int(reach.argmax())
        kind_area = sum(sizes[m][0] * sizes[m][1] for _, k, _, _, _, m in spares if k == kind)
        kind_leakage = sum(leakage[m] for _, k, _, _, _, m in spares if k == kind)
        lines.append(f"{kind:7s} {','.join(sorted(masters_of[kind])):24s} {len(by_type[kind]):5d} {kind_area:9.2f} "
                     f"{kind_leakage:11.1f}  {reach[worst]:5.1f} ({logic[worst][0]} at "
                     f"{points[worst][0]:.1f}, {points[worst][1]:.1f})")
        if reach[worst] > REACH_MAX_UM:
            (notes if args.after_change else failures).append(f"type {kind} lies {reach[worst]:.1f} um from {logic[worst][0]}, over {REACH_MAX_UM} um")
    for kind in sorted(set(by_type) - set(REQUIRED_TYPES)):
        lines.append(f"{kind:7s} {','.join(sorted(masters_of[kind])):24s} {len(by_type[kind]):5d}")

    # UNITS
    # A unit's registers carry its name, and the logic in their fan-in is classed with them.
    index_of = {name: index for index, (name, _) in enumerate(logic)}
    groups = [("block", len(logic), numpy.arange(len(logic)))]
    lines.append("")
    lines.append("farthest cell of a unit's cone (its registers and their fan-in logic) from the nearest spare (um)")
    lines.append("unit       registers  cone  " + " ".join(f"{kind:>6s}" for kind in REQUIRED_TYPES if kind in measured))
    for unit, (registers, cone) in unit_cones(masters, nets, outputs).items():
        members = numpy.array(sorted(index_of[name] for name in cone if name in index_of), dtype=int)
        if not registers or not len(members):
            failures.append(f"no register of {unit}")
            continue
        groups.append((unit, registers, members))
        figures = " ".join(f"{measured[kind][0][members, 0].max():6.1f}" for kind in REQUIRED_TYPES if kind in measured)
        lines.append(f"{unit:10s} {registers:9d} {len(members):5d}  {figures}")

    # CAPACITY
    lines.append("")
    lines.append(f"capacity: spares of each type within {REACH_MAX_UM:.0f} um of a cell, fewest and median over the "
                 "group's cells;")
    lines.append("distance to the n-th nearest spare and to the nearest in another cluster, largest over the group's "
                 "cells (um)")
    lines.append(f"group     type   within {REACH_MAX_UM:.0f}  " + " ".join(f"{'n=' + str(n):>6s}" for n in NTH_SPARES)
                 + "  other cluster")
    for group, _, members in groups:
        for kind in PATCH_TYPES:
            if kind not in measured:
                continue
            nearest, within, other = measured[kind]
            depths = " ".join(f"{nearest[members, n - 1].max():6.1f}" if n <= nearest.shape[1] else f"{'-':>6s}"
                              for n in NTH_SPARES)
            lines.append(f"{group:9s} {kind:6s} {within[members].min():3d} {int(numpy.median(within[members])):4d}  "
                         f"{depths}  {other[members].max():13.1f}")

    # CLUSTERS
    clusters = defaultdict(list)
    for name, kind, cluster, x, y, master in spares:
        clusters[cluster].append((kind, x, y))
    lines.append("")
    lines.append(f"clusters: {len(clusters)}")
    lines.append("cluster  cells  centre x  centre y  spread um  missing types")
    for cluster in sorted(clusters):
        members = clusters[cluster]
        cx = sum(x for _, x, _ in members) / len(members)
        cy = sum(y for _, _, y in members) / len(members)
        spread = max(abs(x - cx) + abs(y - cy) for _, x, y in members)
        missing = [kind for kind in REQUIRED_TYPES if kind not in {k for k, _, _ in members}]
        lines.append(f"{cluster:7s} {len(members):6d} {cx:9.1f} {cy:9.1f} {spread:10.1f}  {' '.join(missing) or '-'}")
        if missing:
            (notes if args.after_change else failures).append(f"cluster {cluster} lacks {' '.join(missing)}")

    # TIES
    # The limit holds for every tie cell, found by its master, so that a patch's renamed tie net stays counted.
    lines.append("")
    spare_ties = {name: entry for name, entry in ties.items() if SPARE_NAME.match(name)}
    other_ties = {name: entry for name, entry in ties.items() if name not in spare_ties}
    for label, group in (("spare", spare_ties), ("released", other_ties)):
        if not group:
            continue
        loads = sorted(count for _, count in group.values())
        kinds = defaultdict(int)
        for name in group:
            kinds[masters[name][:5]] += 1
        mix = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        lines.append(f"{label} tie cells: {len(loads)} ({mix}), loads from {loads[0]} to {loads[-1]}, "
                     f"{sum(loads)} pins in all")
    if not spare_ties:
        failures.append("no spare tie cell found")
    for name, (net, count) in sorted(ties.items()):
        if count > TIE_FANOUT_MAX:
            failures.append(f"tie cell {name} ({masters[name]}) drives {count} loads on net {net}, "
                            f"over {TIE_FANOUT_MAX}")

    lines.append("")
    lines.extend(f"NOTE {note}" for note in notes)
    if failures:
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append("SPARE REACH FAIL")
    elif args.after_change:
        lines.append(f"SPARE TIES PASS: every tie cell at most {TIE_FANOUT_MAX} loads; reach of the free spares "
                     f"reported above, not judged")
    else:
        lines.append(f"SPARE REACH PASS: every type within {REACH_MAX_UM:.0f} um of every logic cell, "
                     f"every tie cell at most {TIE_FANOUT_MAX} loads")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as target:
            target.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
