#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Pin edges of the floorplan: input stream west, output stream on the notch's lower edge, the rest south.
EDGES = [("s_axis_*", "west"), ("m_axis_*", "notch"), ("*", "south")]
NOTCH_REACH = 1000                      # nm, longest gap from an output pin to the notch edge
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
COVERED_MIN = 0.80                      # M1 share of the L under OBS; rows and macros give 0.87


def fail(message):
    print(f"FAIL {message}")
    return 1


def to_dbu(words):
    return tuple(round(float(word) * 1000) for word in words)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_outline(def_path):
    die = None
    notch = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("DIEAREA"):
                die = tuple(int(value) for value in re.findall(r"-?\d+", line))
            elif line.lstrip().startswith("- PLACEMENT"):
                box = tuple(int(value) for value in re.findall(r"-?\d+", line))
                if die and box[2:] == die[2:]:
                    notch = box
            elif line.startswith("END BLOCKAGES"):
                break
    return die, notch


def read_ports(netlist_path):
    ports = {}
    with open(netlist_path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                for bit in range(min(int(low or 0), int(high or 0)), max(int(low or 0), int(high or 0)) + 1):
                    if high is not None:
                        ports[f"{name}[{bit}]"] = direction
            elif ports and line.strip():
                break
    return ports


def tcl_words(text):
    """The words of a Tcl list, braces grouping and removed."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_settings(paths):
    """Top-level 'set NAME VALUE' lines of the flow settings, later files overriding earlier ones. A braced value
    is kept as its text."""
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) +", text, re.M):
            start = match.end()
            if text[start] == "{":
                settings[match.group(1)] = tcl_words(text[start:])[0]
            else:
                settings[match.group(1)] = text[start:].split(None, 1)[0]
    return settings


def read_abstract(lef_path):
    size = None
    pins = {}
    supplies = set()
    obstructions = {}
    pin = None
    inside = False
    layer = None
    with open(lef_path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["SIZE"]:
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                pins[pin] = []
            elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND") and pin:
                supplies.add(pin)
            elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
                pin = None
            elif words == ["OBS"]:
                inside = True
            elif inside and words == ["END"]:
                inside = False
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and inside:
                obstructions.setdefault(layer, []).append(to_dbu(words[1:5]))
            elif words[:1] == ["RECT"] and pin:
                pins[pin].append((layer, to_dbu(words[1:5])))
    return size, pins, supplies, obstructions


def way_out(box, edge, die, notch):
    """The pin's box stretched to its edge, or None where the box does not face that edge."""
    x0, y0, x1, y1 = box
    if edge == "west":
        return (die[0], y0, x1, y1) if x0 == die[0] else None
    if edge == "south":
        return (x0, die[1], x1, y1) if y0 == die[1] else None
    if edge == "east":
        return (x0, y0, die[2], y1) if x1 == die[2] else None
    if edge == "north":
        return (x0, y0, x1, die[3]) if y1 == die[3] else None
    if notch[0] <= x0 and x1 <= notch[2] and 0 <= notch[1] - y1 <= NOTCH_REACH:
        return (x0, y0, x1, notch[1])
    return None


def covered_share(boxes, die, notch):
    """Share of the L's 1 um grid points that lie under a box."""
    rows = {}
    for box in boxes:
        for row in range(box[1] // 1000, box[3] // 1000 + 1):
            rows.setdefault(row, []).append(box)
    points = 0
    covered = 0
    for y in range(die[1] + 500, die[3], 1000):
        for x in range(die[0] + 500, die[2], 1000):
            if notch and x > notch[0] and y > notch[1]:
                continue
            points += 1
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in rows.get(y // 1000, [])):
                covered += 1
    return covered / points


def main():
    parser = argparse.ArgumentParser(
        usage="check_abstract.py [--rectangle --settings FILE ...] cfar.lef FINAL.def cfar.v")
    parser.add_argument("--rectangle", action="store_true",
                        help="the die is the outline; pin edges, pin layers and clearances come from the settings")
    parser.add_argument("--settings", action="append", default=[], help="flow settings, later ones overriding")
    parser.add_argument("lef_path")
    parser.add_argument("def_path")
    parser.add_argument("netlist_path")
    arguments = parser.parse_args()
    if arguments.rectangle and not arguments.settings:
        sys.exit("check_abstract: --rectangle needs the flow settings")
    size, pins, supplies, obstructions = read_abstract(arguments.lef_path)
    die, notch = read_outline(arguments.def_path)
    ports = read_ports(arguments.netlist_path)
    if arguments.rectangle:
        return check_rectangle(arguments, size, pins, supplies, obstructions, die, notch, ports)
    failures = 0

    # OUTLINE
    if die is None or notch is None or size is None:
        print(f"FAIL outline: die {die}, notch {notch}, abstract size {size}")
        print("ABSTRACT CHECK FAIL")
        return 1
    if die[:2] != (0, 0) or size != die[2:]:
        failures += fail(f"abstract size {size} differs from the die {die}")
    print(f"outline: die {die[2] / 1000} x {die[3] / 1000} um, notch from ({notch[0] / 1000}, {notch[1] / 1000})")

    # OBSTRUCTIONS
    in_notch = [(layer, box) for layer, boxes in obstructions.items() for box in boxes if overlaps(box, notch)]
    if in_notch:
        failures += fail(f"{len(in_notch)} OBS shapes over the notch, first {in_notch[0]}")
    else:
        print("PASS no OBS over the notch")
    missing = [layer for layer in SIGNAL_LAYERS if not obstructions.get(layer)]
    if missing:
        failures += fail(f"no OBS on {' '.join(missing)}")
    share = covered_share(obstructions.get("M1", []), die, notch) if "M1" not in missing else 0.0
    if share < COVERED_MIN:
        failures += fail(f"OBS covers {share:.2f} of the L on M1, under {COVERED_MIN}")
    else:
        print(f"PASS OBS on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, covering {share:.2f} of the L on M1")

    # PINS
    lost = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - supplies)
    if lost or extra:
        failures += fail(f"pins missing {lost[:5]}, pins not in the netlist {extra[:5]}")
    misplaced = []
    blocked = []
    for name in sorted(set(pins) & set(ports)):
        edge = next(edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern))
        ways = [(layer, way_out(box, edge, die, notch)) for layer, box in pins[name]]
        ways = [(layer, way) for layer, way in ways if way]
        shapes_in_notch = [box for layer, box in pins[name] if overlaps(box, notch)]
        if not ways or shapes_in_notch:
            misplaced.append(f"{name} ({edge})")
        elif all(any(overlaps(way, box) for box in obstructions.get(layer, [])) for layer, way in ways):
            blocked.append(name)
    if misplaced:
        failures += fail(f"{len(misplaced)} pins off their edge: {', '.join(misplaced[:5])}")
    if blocked:
        failures += fail(f"{len(blocked)} pins with OBS between pin and edge: {', '.join(blocked[:5])}")
    if not misplaced and not blocked:
        print(f"PASS {len(ports)} pins on their edges, each with a clear way out")

    print("ABSTRACT CHECK PASS" if failures == 0 else "ABSTRACT CHECK FAIL")
    return 1 if failures else 0


def check_rectangle(arguments, size, pins, supplies, obstructions, die, notch, ports):
    """A rectangular block whose east edge a neighbour abuts: the flow settings give its die, pin edges and
    layers, the supply pin layer and each layer's clearance from the east edge."""
    settings = read_settings(arguments.settings)
    failures = 0
    try:
        die_size = tuple(round(float(value) * 1000) for value in tcl_words(settings["die_size"]))
        groups = tcl_words(settings["pin_groups"])
        edges = [(pattern, groups[i]) for i in range(0, len(groups), 3) for pattern in tcl_words(groups[i + 1])]
        edge_layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                       "south": settings["pin_layer_vertical"], "north": settings["pin_layer_vertical"]}
        supply_layer = settings["supply_pin_layer"]
        words = tcl_words(settings["notch_clearance"])
        clearances = {words[i]: round(float(words[i + 1]) * 1000) for i in range(0, len(words), 2)}
    except (KeyError, IndexError, ValueError) as error:
        print(f"FAIL flow settings {' '.join(arguments.settings)}: {error!r}")
        print("ABSTRACT CHECK FAIL")
        return 1

    # OUTLINE
    if die is None or size is None:
        print(f"FAIL outline: die {die}, abstract size {size}")
        print("ABSTRACT CHECK FAIL")
        return 1
    if die[:2] != (0, 0) or size != die[2:] or die[2:] != die_size:
        failures += fail(f"abstract size {size} and die {die}, the settings' die {die_size}")
    if notch is not None:
        failures += fail(f"a notch blockage from ({notch[0] / 1000}, {notch[1] / 1000}) in a rectangle")
    print(f"outline: die {die[2] / 1000} x {die[3] / 1000} um, rectangle")

    # OBSTRUCTIONS
    # The neighbour on the east edge may draw metal of any width up to it, so OBS keeps each layer's clearance.
    # The output pins reach the edge on their layer, and the abstract writer's OBS between them reach it too. Those
    # are kept, so that the top routes nothing between the pins, and are excused within the pins' span.
    pin_layer = edge_layers["east"]
    east_pins = [box for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern, edge in edges
                                             if edge == "east") for layer, box in pins[name] if layer == pin_layer]
    span = (min(box[1] for box in east_pins), max(box[3] for box in east_pins)) if east_pins else None
    nearest = {}
    closer = []
    excused = 0
    for layer, boxes in obstructions.items():
        if layer not in clearances:
            continue
        for box in boxes:
            gap = die[2] - box[2]
            if gap >= clearances[layer] - 0.5:
                nearest[layer] = min(nearest.get(layer, gap), gap)
            elif layer == pin_layer and span and span[0] <= box[1] and box[3] <= span[1]:
                excused += 1
            else:
                closer.append((layer, box))
    if closer:
        failures += fail(f"{len(closer)} OBS shapes inside their layer's clearance from the east edge, first "
                         f"{closer[0][0]} {' '.join(str(value / 1000) for value in closer[0][1])}")
    elif not nearest:
        failures += fail("no OBS on a layer with an east-edge clearance")
    else:
        margin, layer, gap = min((gap - clearances[layer], layer, gap) for layer, gap in nearest.items())
        print(f"PASS OBS keep each layer's clearance from the east edge, least margin on {layer} ({gap / 1000:.3f} um "
              f"for {clearances[layer] / 1000:.3f}); {excused} {pin_layer} shapes between the output pins reach it")
    missing = [layer for layer in SIGNAL_LAYERS if not obstructions.get(layer)]
    if missing:
        failures += fail(f"no OBS on {' '.join(missing)}")
    share = covered_share(obstructions.get("M1", []), die, None) if "M1" not in missing else 0.0
    if share < COVERED_MIN:
        failures += fail(f"OBS covers {share:.2f} of the die on M1, under {COVERED_MIN}")
    else:
        print(f"PASS OBS on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, covering {share:.2f} of the die on M1")

    # PINS
    lost = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - supplies)
    if lost or extra:
        failures += fail(f"pins missing {lost[:5]}, pins not in the netlist {extra[:5]}")
    misplaced = []
    blocked = []
    wrong_layer = []
    counts = {}
    for name in sorted(set(pins) & set(ports)):
        edge = next((edge for pattern, edge in edges if fnmatch.fnmatchcase(name, pattern)), None)
        if edge is None:
            misplaced.append(f"{name} (no edge in the settings)")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        ways = [(layer, way_out(box, edge, die, notch)) for layer, box in pins[name]]
        ways = [(layer, way) for layer, way in ways if way]
        if not ways:
            misplaced.append(f"{name} ({edge})")
        elif all(any(overlaps(way, box) for box in obstructions.get(layer, [])) for layer, way in ways):
            blocked.append(name)
        layers = sorted({layer for layer, _ in pins[name]})
        if layers != [edge_layers[edge]]:
            wrong_layer.append(f"{name} on {' '.join(layers)}, not {edge_layers[edge]}")
    if misplaced:
        failures += fail(f"{len(misplaced)} pins off their edge: {', '.join(misplaced[:5])}")
    if blocked:
        failures += fail(f"{len(blocked)} pins with OBS between pin and edge: {', '.join(blocked[:5])}")
    if not misplaced and not blocked:
        print(f"PASS {len(ports)} pins on their edges, each with a clear way out "
              f"({', '.join(f'{count} {edge}' for edge, count in sorted(counts.items()))})")
    if wrong_layer:
        failures += fail(f"{len(wrong_layer)} pins off their layer: {', '.join(wrong_layer[:5])}")
    else:
        print(f"PASS pins on {edge_layers['west']} on the west and east edges, "
              f"{edge_layers['south']} on the south edge")

    # SUPPLY PINS
    supply_layers = {name: sorted({layer for layer, _ in pins[name]}) for name in sorted(supplies)}
    off_layer = [f"{name} on {' '.join(layers) or 'no layer'}" for name, layers in supply_layers.items()
                 if layers != [supply_layer]]
    if len(supplies) < 2 or off_layer:
        failures += fail(f"supply pins {' '.join(sorted(supplies)) or 'none'}, {', '.join(off_layer) or 'all'} "
                         f"off {supply_layer}")
    else:
        print(f"PASS supply pins {' '.join(sorted(supplies))} on {supply_layer}")

    print("ABSTRACT CHECK PASS" if failures == 0 else "ABSTRACT CHECK FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
