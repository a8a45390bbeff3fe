#!/usr/bin/env python3
import re
import sys
from itertools import combinations

from check_liberty import parse

# LEF definitions that share one name space in a library of several macros. The macro views define none of them,
# but one that appears must match any other of the same name.
DEFINITIONS = ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
BLOCKS = {"UNITS", "PROPERTYDEFINITIONS"}
HEADER = ("BUSBITCHARS", "DIVIDERCHAR")

# Liberty attributes that must agree between the views of one corner, so that they time as one library set.
NOMINAL = ("nom_process", "nom_temperature", "nom_voltage")
DEFINE = re.compile(r'^\s*define\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', re.M)
VOLTAGE_MAP = re.compile(r'^\s*voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-\d.eE]+)\s*\)', re.M)
CORNER = re.compile(r"_([^_/]+)\.lib$")


def fail(message):
    print(f"FAIL {message}")
    return 1


def read_lef(path):
    """Header statements, named definitions, property definitions, macros with their FOREIGN names, and every
    layer that a macro names."""
    lef = {"header": {}, "definitions": {}, "properties": {}, "macros": {}, "layers": set()}
    lines = [line.split("#", 1)[0].strip() for line in open(path)]
    position = 0
    while position < len(lines):
        words = lines[position].replace(";", " ;").split()
        position += 1
        if not words:
            continue
        keyword = words[0]
        if keyword in HEADER:
            lef["header"][keyword] = " ".join(words[1:-1])
        elif keyword in BLOCKS or keyword in DEFINITIONS or keyword == "MACRO":
            name = keyword if keyword in BLOCKS else words[1]
            body = []
            while position < len(lines) and lines[position].split()[:2] != ["END", name]:
                body.append(" ".join(lines[position].replace(";", " ;").split()))
                position += 1
            if position == len(lines):
                raise ValueError(f"{path}: {keyword} {name} has no END")
            position += 1
            if keyword == "UNITS":
                lef["header"]["UNITS"] = " ".join(body)
            elif keyword == "PROPERTYDEFINITIONS":
                for statement in body:
                    fields = statement.split()
                    if len(fields) >= 3:
                        lef["properties"][(fields[0], fields[1])] = statement
            elif keyword == "MACRO":
                foreign = [line.split()[1] for line in body if line.startswith("FOREIGN ")]
                lef["macros"][name] = foreign[0] if foreign else name
                lef["layers"] |= {line.split()[1] for line in body if line.startswith("LAYER ")}
            else:
                lef["definitions"][(keyword, name)] = "\n".join(body)
    return lef


def check_lefs(tech_path, paths):
    failures = 0
    tech = read_lef(tech_path)
    tech_layers = {name for kind, name in tech["definitions"] if kind == "LAYER"}
    if not tech_layers:
        return fail(f"no LAYER in {tech_path}"), set()
    lefs = {path: read_lef(path) for path in paths}

    # MACRO NAMES
    owners = {}
    for path, lef in lefs.items():
        for macro, foreign in lef["macros"].items():
            for name in {macro, foreign}:
                owners.setdefault(name, set()).add(path)
    shared = sorted(name for name, files in owners.items() if len(files) > 1)
    empty = [path for path, lef in lefs.items() if not lef["macros"]]
    if shared:
        failures += fail(f"LEF macro or FOREIGN names in more than one view: {', '.join(shared)}")
    if empty:
        failures += fail(f"no MACRO in {' '.join(empty)}")
    if not shared and not empty:
        print(f"PASS LEF macros {', '.join(sorted(m for lef in lefs.values() for m in lef['macros']))} "
              f"and their FOREIGN names differ")

    # SHARED DEFINITIONS
    clashes = []
    count = 0
    for first, second in combinations(lefs.values(), 2):
        for group in ("header", "definitions", "properties"):
            for key in first[group].keys() & second[group].keys():
                count += 1
                if first[group][key] != second[group][key]:
                    clashes.append(" ".join(key) if isinstance(key, tuple) else key)
    if clashes:
        failures += fail(f"LEF statements of one name that differ: {', '.join(clashes[:5])}")
    else:
        definitions = sum(len(lef["definitions"]) + len(lef["properties"]) for lef in lefs.values())
        print(f"PASS {count} shared LEF header statements agree; {definitions} SITE, VIA, LAYER or property "
              f"definitions in the views")

    # ONE TECHNOLOGY
    unknown = {path: sorted(lef["layers"] - tech_layers) for path, lef in lefs.items() if lef["layers"] - tech_layers}
    units = {path: key for path, lef in lefs.items() for key in lef["header"].keys() & tech["header"].keys()
             if lef["header"][key] != tech["header"][key]}
    if unknown or units or not all(lef["layers"] for lef in lefs.values()):
        failures += fail(f"layers outside the technology LEF: {unknown or 'none'}; "
                         f"header statements unlike the technology LEF's: {units or 'none'}")
    else:
        used = sorted(set().union(*(lef["layers"] for lef in lefs.values())))
        only = {path: sorted(lef["layers"] - set.intersection(*(l["layers"] for l in lefs.values())))
                for path, lef in lefs.items()}
        only = {path: layers for path, layers in only.items() if layers}
        print(f"PASS every layer of the views is one of the technology LEF's: {' '.join(used)}"
              + (f" (only in one view: {only})" if only else ""))
    return failures, {macro for lef in lefs.values() for macro in lef["macros"]}


def read_liberty(path):
    text = open(path).read()
    library = parse(text)["groups"][0]
    groups = {}
    for group in library["groups"]:
        groups.setdefault(group["kind"], {})[group["args"][0] if group["args"] else ""] = group
    return {
        "name": library["args"][0] if library["args"] else "",
        "cells": set(groups.get("cell", {})),
        "types": {name: group["attrs"] for name, group in groups.get("type", {}).items()},
        "defines": {(name, kind): value_type for name, kind, value_type in DEFINE.findall(text)},
        "nominal": {key: library["attrs"].get(key) for key in NOMINAL},
        "voltages": dict(VOLTAGE_MAP.findall(text)),
        "templates": len(groups.get("lu_table_template", {})),
    }


def check_liberties(paths, macros):
    failures = 0
    corners = {}
    for path in paths:
        match = CORNER.search(path)
        if not match:
            failures += fail(f"{path}: no corner in the file name")
            continue
        corners.setdefault(match.group(1), []).append(path)
    for corner, group in sorted(corners.items()):
        if len(group) < 2:
            failures += fail(f"{corner}: only {' '.join(group)}, nothing to compare")
            continue
        views = {path: read_liberty(path) for path in group}
        problems = []
        names = [view["name"] for view in views.values()]
        if len(set(names)) < len(names):
            problems.append(f"library names {' '.join(names)}")
        cells = [cell for view in views.values() for cell in view["cells"]]
        if len(set(cells)) < len(cells) or set(cells) != macros:
            problems.append(f"cells {' '.join(sorted(cells))} against the LEF macros {' '.join(sorted(macros))}")
        shared_types = 0
        shared_defines = 0
        for first, second in combinations(views.values(), 2):
            for name in first["types"].keys() & second["types"].keys():
                shared_types += 1
                if first["types"][name] != second["types"][name]:
                    problems.append(f"bus type {name} differs")
            for key in first["defines"].keys() & second["defines"].keys():
                shared_defines += 1
                if first["defines"][key] != second["defines"][key]:
                    problems.append(f"define {key[0]} on {key[1]} is {first['defines'][key]} and "
                                    f"{second['defines'][key]}")
            if first["nominal"] != second["nominal"] or first["voltages"] != second["voltages"]:
                problems.append(f"operating points {first['nominal']} {first['voltages']} and "
                                f"{second['nominal']} {second['voltages']}")
        if problems:
            failures += fail(f"{corner}: {'; '.join(problems[:5])}")
        else:
            print(f"PASS {corner}: libraries {' '.join(names)} with cells {' '.join(sorted(cells))}; "
                  f"{shared_types} bus types and {shared_defines} defines shared alike; one operating point; "
                  f"lu_table_templates ({' and '.join(str(v['templates']) for v in views.values())}) are kept "
                  f"per library and not compared")
    return failures


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_library.py TECH.lef VIEW.lef VIEW.lef ... VIEW_CORNER.lib ...")
    tech_path = sys.argv[1]
    lefs = [path for path in sys.argv[2:] if path.endswith(".lef")]
    liberties = [path for path in sys.argv[2:] if path.endswith(".lib")]
    if len(lefs) < 2 or not liberties or len(lefs) + len(liberties) != len(sys.argv) - 2:
        sys.exit("check_library: give two LEF views or more and their Liberty views")
    try:
        failures, macros = check_lefs(tech_path, lefs)
        failures += check_liberties(liberties, macros)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {error!r}")
        failures = 1
    print("LIBRARY CHECK PASS" if failures == 0 else "LIBRARY CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
