#!/usr/bin/env python3
"""Spare cells of a layout: mix, clusters, reach, area, leakage and tie fanout.

Usage: spare_report.py DEF [--spares LIST.csv] [--report OUT]

The logic cells come from the DEF, and the spares from the same DEF (cells named spare_*) or from the stage's
list, whose cells are not in the DEF yet. Exits 1 when a type lies farther than the reach from a logic cell, a
cluster lacks a type, or a tie cell has more loads than allowed.
"""
import argparse
import bisect
import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

REQUIRED_TYPES = ["inv", "nand2", "nor2", "ao22", "xnor2", "sdfh", "tiehi", "tielo"]
REACH_MAX_UM = 30.0
TIE_FANOUT_MAX = 8
UNITS = ["u_regs", "u_config", "u_output"]
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
SPARE_NAME = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")


def cell_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "*.lef")):
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components as (name, master, x, y) in um at the lower left, tie nets as name -> loads, and the scale."""
    components = []
    tie_loads = {}
    scale = 1000.0
    section = None
    statement = ""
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
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = statement, ""
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     text, re.S)
                    if match:
                        name, master, x, y = match.groups()
                        components.append((name, master, int(x) / scale, int(y) / scale))
                    elif re.match(r"\s*-\s", text):
                        raise SystemExit(f"spare report: unplaced or unread component: {text.split()[1]}")
                elif re.match(r"\s*-\s+spare_", text):
                    name = text.split()[1]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
                    tie_loads[name] = sum(1 for inst, pin in pins if pin not in ("L", "H"))
    return components, tie_loads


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


def nearest_distances(points, targets):
    """Manhattan distance from each point to its nearest target."""
    targets = sorted(targets)
    xs = [x for x, _ in targets]
    result = []
    for px, py in points:
        best = float("inf")
        right = bisect.bisect_left(xs, px)
        left = right - 1
        while left >= 0 or right < len(xs):
            step = False
            if right < len(xs) and xs[right] - px < best:
                best = min(best, xs[right] - px + abs(targets[right][1] - py))
                right += 1
                step = True
            if left >= 0 and px - xs[left] < best:
                best = min(best, px - xs[left] + abs(targets[left][1] - py))
                left -= 1
                step = True
            if not step:
                break
        result.append(best)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--spares", help="spare list of the spare stage, for spares not yet in the DEF")
    parser.add_argument("--report", help="report file, besides standard output")
    args = parser.parse_args()

    sizes = cell_sizes()
    components, tie_loads = read_def(args.def_file)

    def centre(master, x, y):
        if master not in sizes:
            raise SystemExit(f"spare report: no LEF size for {master}")
        width, height = sizes[master]
        return x + width / 2, y + height / 2

    spares = []
    logic = []
    for name, master, x, y in components:
        match = SPARE_NAME.match(name)
        if match:
            if not args.spares:
                cx, cy = centre(master, x, y)
                spares.append((name, match.group(2), match.group(1), cx, cy, master))
        elif not master.startswith(("FILLER", "DECAP", "TAPCELL", "fakeram")):
            logic.append((name, centre(master, x, y)))
    if args.spares:
        with open(args.spares) as source:
            for row in csv.DictReader(source):
                spares.append((row["name"], row["type"], row["cluster"], float(row["x"]), float(row["y"]),
                               row["master"]))
                if row["tie_loads"]:
                    tie_loads[row["name"].replace("tielo", "low")] = int(row["tie_loads"])
    if not spares or not logic:
        raise SystemExit(f"spare report: {len(spares)} spares and {len(logic)} logic cells in {args.def_file}")

    lines = []
    failures = []

    # TYPES
    by_type = defaultdict(list)
    masters = {}
    for name, kind, cluster, x, y, master in spares:
        by_type[kind].append((x, y))
        masters.setdefault(kind, set()).add(master)
    leakage = leakage_low({master for _, _, _, _, _, master in spares})
    area = sum(sizes[master][0] * sizes[master][1] for *_, master in spares)
    total_leakage = sum(leakage[master] for *_, master in spares)
    lines.append(f"spares: {len(spares)} cells, {len(logic)} logic cells ({100.0 * len(spares) / len(logic):.2f}%)")
    lines.append(f"spare area: {area:.2f} um2; leakage at TT with inputs low: {total_leakage:.1f} nW")
    lines.append("")
    lines.append("type    master                   cells  area um2  leakage nW  farthest logic cell um")

    points = [position for _, position in logic]
    reach = {}
    for kind in REQUIRED_TYPES:
        if kind not in by_type:
            failures.append(f"no spare of type {kind}")
            continue
        distances = nearest_distances(points, by_type[kind])
        worst = max(range(len(points)), key=distances.__getitem__)
        reach[kind] = distances
        kind_masters = sorted(masters[kind])
        kind_area = sum(sizes[m][0] * sizes[m][1] for _, k, _, _, _, m in spares if k == kind)
        kind_leakage = sum(leakage[m] for _, k, _, _, _, m in spares if k == kind)
        lines.append(f"{kind:7s} {','.join(kind_masters):24s} {len(by_type[kind]):5d} {kind_area:9.2f} "
                     f"{kind_leakage:11.1f}  {distances[worst]:5.1f} ({logic[worst][0]} at "
                     f"{points[worst][0]:.1f}, {points[worst][1]:.1f})")
        if distances[worst] > REACH_MAX_UM:
            failures.append(f"type {kind} lies {distances[worst]:.1f} um from {logic[worst][0]}, over {REACH_MAX_UM} um")
    for kind in sorted(set(by_type) - set(REQUIRED_TYPES)):
        lines.append(f"{kind:7s} {','.join(sorted(masters[kind])):24s} {len(by_type[kind]):5d}")

    lines.append("")
    lines.append("farthest cell of a unit from the nearest spare of each type (um)")
    lines.append("unit        cells  " + " ".join(f"{kind:>6s}" for kind in REQUIRED_TYPES if kind in reach))
    for unit in UNITS:
        members = [index for index, (name, _) in enumerate(logic) if name.startswith(unit + ".")]
        if not members:
            failures.append(f"no cell of {unit}")
            continue
        figures = " ".join(f"{max(reach[kind][index] for index in members):6.1f}"
                           for kind in REQUIRED_TYPES if kind in reach)
        lines.append(f"{unit:10s} {len(members):6d}  {figures}")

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
            failures.append(f"cluster {cluster} lacks {' '.join(missing)}")

    # TIES
    lines.append("")
    if tie_loads:
        loads = sorted(tie_loads.values())
        lines.append(f"tie nets: {len(loads)}, loads from {loads[0]} to {loads[-1]}, {sum(loads)} pins in all")
        over = [name for name, count in tie_loads.items() if count > TIE_FANOUT_MAX]
        if over:
            failures.append(f"{len(over)} tie nets over {TIE_FANOUT_MAX} loads: {' '.join(sorted(over)[:5])}")
    else:
        failures.append("no tie net found")

    lines.append("")
    if failures:
        lines.extend(f"FAIL {failure}" for failure in failures)
        lines.append("SPARE REACH FAIL")
    else:
        lines.append(f"SPARE REACH PASS: every type within {REACH_MAX_UM:.0f} um of every logic cell")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as target:
            target.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
