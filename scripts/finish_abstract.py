#!/usr/bin/env python3
import argparse
import os
import re
import sys

HEADER = f"# Written by make {os.environ.get('CFAR_VIEWS_TARGET', 'views')} from the final layout.\n"


def read_outline(def_path, rectangle=False):
    """Die and notch boxes in database units, from the DEF's die area and the notch's placement blockage. A
    rectangle has no notch, and a blockage at its northeast corner is an error."""
    die = None
    notch = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.lstrip().startswith("- PLACEMENT"):
                box = [int(value) for value in re.findall(r"-?\d+", line)]
                if die and box[2:] == die[2:]:
                    notch = box
            elif line.startswith("END BLOCKAGES"):
                break
    if rectangle and notch is not None:
        sys.exit(f"finish_abstract: {def_path} has a notch blockage, and the outline was given as a rectangle")
    if die is None or notch is None and not rectangle:
        sys.exit(f"finish_abstract: no die area or notch blockage in {def_path}")
    return die, notch


def read_spacing(tech_path):
    """Minimum spacing of each routing layer, in database units."""
    spacing = {}
    layer = None
    with open(tech_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["SPACING"] and layer and layer not in spacing:
                spacing[layer] = round(float(words[1]) * 1000)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    return spacing


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cut):
    """The parts of box outside cut, as up to four boxes."""
    if not overlaps(box, cut):
        return [box]
    x0, y0, x1, y1 = box
    parts = []
    if cut[1] > y0:
        parts.append((x0, y0, x1, cut[1]))
    if cut[3] < y1:
        parts.append((x0, cut[3], x1, y1))
    middle_y0, middle_y1 = max(y0, cut[1]), min(y1, cut[3])
    if cut[0] > x0:
        parts.append((x0, middle_y0, cut[0], middle_y1))
    if cut[2] < x1:
        parts.append((cut[2], middle_y0, x1, middle_y1))
    return parts


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def to_dbu(words):
    return tuple(round(float(word) * 1000) for word in words)


def way_out(box, die, notch, clearance):
    """The pin's box stretched to the die or notch edge that it faces, widened by the layer's spacing."""
    x0, y0, x1, y1 = box
    if x0 <= die[0]:
        return (die[0] - 1, y0 - clearance, x1 + clearance, y1 + clearance)
    if y0 <= die[1]:
        return (x0 - clearance, die[1] - 1, x1 + clearance, y1 + clearance)
    if notch and y1 <= notch[1] and notch[0] <= x0:
        return (x0 - clearance, y0 - clearance, x1 + clearance, notch[1])
    if x1 >= die[2]:
        return (x0 - clearance, y0 - clearance, die[2] + 1, y1 + clearance)
    if y1 >= die[3]:
        return (x0 - clearance, y0 - clearance, x1 + clearance, die[3] + 1)
    return (x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance)


def main():
    parser = argparse.ArgumentParser(usage="finish_abstract.py [--rectangle] FINAL.def TECH.lef cfar.lef")
    parser.add_argument("--rectangle", action="store_true", help="the die is the outline, without a notch")
    parser.add_argument("def_path")
    parser.add_argument("tech_path")
    parser.add_argument("lef_path")
    arguments = parser.parse_args()
    def_path, tech_path, lef_path = arguments.def_path, arguments.tech_path, arguments.lef_path
    die, notch = read_outline(def_path, arguments.rectangle)
    spacing = read_spacing(tech_path)
    with open(lef_path) as source:
        lines = source.readlines()

    # PIN SHAPES
    cuts = {}
    pin = None
    supply = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, supply = words[1], False
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply = True
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin and not supply:
            box = to_dbu(words[1:5])
            cuts.setdefault(layer, []).append(way_out(box, die, notch, spacing.get(layer, 0)))

    # OBSTRUCTIONS
    output = [HEADER]
    inside = False
    layer = None
    trimmed = 0
    for line in lines:
        words = line.split()
        if line.startswith("#"):
            continue
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and words[:1] == ["RECT"]:
            indent = line[: len(line) - len(line.lstrip())]
            parts = subtract(to_dbu(words[1:5]), notch) if notch else [to_dbu(words[1:5])]
            for cut in cuts.get(layer, []):
                parts = [piece for part in parts for piece in subtract(part, cut)]
            if parts != [to_dbu(words[1:5])]:
                trimmed += 1
                output.extend(f"{indent}RECT  {' '.join(microns(v) for v in part)} ;\n" for part in parts)
                continue
        output.append(line)

    with open(lef_path, "w") as target:
        target.writelines(output)
    ways = sum(len(boxes) for boxes in cuts.values())
    if notch:
        print(f"finish_abstract: {trimmed} OBS rectangles cut back from the notch and from {ways} pin ways out")
    else:
        print(f"finish_abstract: {trimmed} OBS rectangles cut back from {ways} pin ways out, no notch")


if __name__ == "__main__":
    main()
