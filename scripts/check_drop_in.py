#!/usr/bin/env python3
import bisect
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

HEADER_STATEMENTS = ("BUSBITCHARS", "DIVIDERCHAR", "UNITS")
MACRO_DEFAULTS = {"ORIGIN": ("0", "0")}
PIN_DEFAULTS = {"USE": ("SIGNAL",)}
SUPPLY_USES = {"POWER", "GROUND"}
# Antenna figures follow the routing inside the block, and the top's antenna check reads them as they come.
IGNORED_PIN_PREFIX = "ANTENNA"


class LefError(Exception):
    pass


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        return None


def normal(words):
    """Words with numbers compared by value, so that 2.2 and 2.20 are equal."""
    return tuple(number(word) if number(word) is not None else word for word in words)


def read_lef(path):
    """Header statements and macros of a LEF file. Each macro holds its statements, pins and obstructions."""
    words = []
    with open(path) as source:
        for line_number, line in enumerate(source, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                words.append((word, line_number))
    position = 0

    def word_at(offset=0):
        if position + offset >= len(words):
            raise LefError(f"{path}: ends inside a statement")
        return words[position + offset][0]

    def statement():
        nonlocal position
        end = position
        while end < len(words) and words[end][0] != ";":
            end += 1
        if end == len(words):
            raise LefError(f"{path}: no ';' after line {words[position][1]}")
        found = [word for word, _ in words[position:end]]
        position = end + 1
        return found

    def geometry():
        """LAYER, RECT, POLYGON and VIA statements up to their END, as (layer, kind, values)."""
        nonlocal position
        shapes = []
        layer = None
        while word_at() != "END":
            line = words[position][1]
            parts = statement()
            keyword, values = parts[0], parts[1:]
            if keyword in ("RECT", "POLYGON") and values[:1] == ["MASK"]:
                values = values[2:]
            coordinates = [number(value) for value in values]
            if keyword == "LAYER" and values:
                layer = values[0]
            elif keyword == "RECT" and len(coordinates) == 4 and None not in coordinates and layer:
                x0, y0, x1, y1 = coordinates
                shapes.append((layer, "RECT", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif keyword == "POLYGON" and len(coordinates) >= 6 and len(coordinates) % 2 == 0 \
                    and None not in coordinates and layer:
                shapes.append((layer, "POLYGON", tuple(coordinates)))
            elif keyword == "VIA" and len(values) >= 3 and None not in coordinates[:2]:
                shapes.append((values[2], "VIA", tuple(coordinates[:2])))
            elif keyword == "CLASS":
                shapes.append(("", "CLASS", tuple(values)))
            else:
                raise LefError(f"{path}:{line}: cannot read {' '.join(parts)}")
        position += 1
        return shapes

    header = {}
    macros = {}
    while position < len(words):
        keyword = word_at()
        if keyword == "MACRO":
            name = word_at(1)
            position += 2
            macro = {"statements": {}, "pins": {}, "obstructions": []}
            while not (word_at() == "END" and word_at(1) == name):
                if word_at() == "PIN":
                    pin_name = word_at(1)
                    position += 2
                    pin = {"statements": {}, "shapes": []}
                    while not (word_at() == "END" and word_at(1) == pin_name):
                        if word_at() == "PORT":
                            position += 1
                            pin["shapes"].extend(geometry())
                        else:
                            parts = statement()
                            pin["statements"].setdefault(parts[0], []).append(normal(parts[1:]))
                    position += 2
                    macro["pins"][pin_name] = pin
                elif word_at() == "OBS":
                    position += 1
                    macro["obstructions"].extend(geometry())
                else:
                    parts = statement()
                    macro["statements"].setdefault(parts[0], []).append(normal(parts[1:]))
            position += 2
            macros[name] = macro
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            position += 1
            entries = []
            while not (word_at() == "END" and word_at(1) == keyword):
                entries.append(normal(statement()))
            position += 2
            header[keyword] = [tuple(sorted(entries, key=str))]
        elif keyword == "END" and word_at(1) == "LIBRARY":
            position += 2
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            parts = statement()
            header[keyword] = [normal(parts[1:])]
        else:
            raise LefError(f"{path}:{words[position][1]}: cannot read {keyword}")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return header, macros


def microns(values):
    return " ".join(f"{value.normalize():f}" for value in values)


def extent(shape):
    """Bounding box of a shape; a via counts as its point."""
    layer, kind, values = shape
    if kind == "RECT":
        return values
    if kind == "POLYGON":
        xs, ys = values[0::2], values[1::2]
        return (min(xs), min(ys), max(xs), max(ys))
    if kind == "VIA":
        return (values[0], values[1], values[0], values[1])
    return None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def outline(macro):
    """The macro's box in its own coordinates, from ORIGIN and SIZE."""
    origin = macro["statements"].get("ORIGIN", [MACRO_DEFAULTS["ORIGIN"]])[0]
    size = macro["statements"].get("SIZE", [None])[0]
    if size is None or len(size) != 3 or size[1] != "BY":
        raise LefError("macro has no SIZE w BY h")
    return (-Decimal(origin[0]), -Decimal(origin[1]), size[0] - Decimal(origin[0]), size[2] - Decimal(origin[1]))


def free_corner(shapes, box):
    """The largest rectangle at the box's northeast corner that no shape reaches into."""
    boxes = sorted((extent(shape) for shape in shapes if extent(shape)), key=lambda bounds: bounds[2])
    rights = [bounds[2] for bounds in boxes]
    tops = [box[1]] * (len(boxes) + 1)
    for index in range(len(boxes) - 1, -1, -1):
        tops[index] = max(tops[index + 1], boxes[index][3])
    best = None
    for left in sorted({box[0]} | {right for right in rights if box[0] < right < box[2]}):
        bottom = tops[bisect.bisect_right(rights, left)]
        area = (box[2] - left) * (box[3] - bottom)
        if bottom < box[3] and (best is None or area > best[0]):
            best = (area, (left, bottom, box[2], box[3]))
    return best[1] if best else None


def compare_statements(label, reference, new, defaults, ignored=None):
    differences = []
    for keyword in sorted(set(reference) | set(new)):
        if ignored and keyword.startswith(ignored):
            continue
        default = [normal(defaults[keyword])] if keyword in defaults else []
        was = sorted(reference.get(keyword, default), key=str)
        now = sorted(new.get(keyword, default), key=str)
        if keyword == "SYMMETRY":
            was = [tuple(sorted(entry)) for entry in was]
            now = [tuple(sorted(entry)) for entry in now]
        if was != now:
            show = lambda entries: "; ".join(" ".join(map(str, entry)) for entry in entries) or "none"
            differences.append(f"{label} {keyword}: {show(was)} in the reference, {show(now)} in the new abstract")
    return differences


def compare_shapes(label, reference, new):
    was = Counter(reference)
    now = Counter(new)
    if was == now:
        return []
    gone = sorted((was - now).elements(), key=str)
    added = sorted((now - was).elements(), key=str)
    if len(gone) == 1 and len(added) == 1 and gone[0][:2] == added[0][:2] and gone[0][1] == "RECT":
        layer, kind, old = gone[0]
        box = added[0][2]
        if box[2] - box[0] == old[2] - old[0] and box[3] - box[1] == old[3] - old[1]:
            return [f"{label}: {layer} RECT {microns(old)} moved by {microns((box[0] - old[0], box[1] - old[1]))} "
                    f"to {microns(box)}"]
        return [f"{label}: {layer} RECT {microns(old)} is now {microns(box)}"]
    lines = [f"{label}: {layer} {kind} {microns(values)} only in the reference" for layer, kind, values in gone]
    lines += [f"{label}: {layer} {kind} {microns(values)} only in the new abstract" for layer, kind, values in added]
    return lines


def rename_macro(macros, new_name, reference_name):
    """A macro of another name takes the reference's place, and its FOREIGN names the reference's cell."""
    if new_name not in macros:
        raise LefError(f"no macro {new_name} in the new abstract")
    macro = macros.pop(new_name)
    foreign = macro["statements"].get("FOREIGN", [])
    macro["statements"]["FOREIGN"] = [(reference_name,) + tuple(entry[1:]) if entry and entry[0] == new_name
                                      else entry for entry in foreign]
    macros[reference_name] = macro
    print(f"macro {new_name}: compared with the reference's {reference_name}, with its MACRO and FOREIGN names")


def compare(reference_path, new_path, notch_corner, clearances, new_name=None):
    reference_header, reference_macros = read_lef(reference_path)
    new_header, new_macros = read_lef(new_path)
    if new_name is not None:
        if len(reference_macros) != 1:
            raise LefError(f"{reference_path}: a renamed macro needs a reference with one macro")
        rename_macro(new_macros, new_name, next(iter(reference_macros)))
    differences = compare_statements("library", {key: reference_header.get(key, []) for key in HEADER_STATEMENTS},
                                     {key: new_header.get(key, []) for key in HEADER_STATEMENTS}, {})
    for name in sorted(set(new_macros) - set(reference_macros)):
        differences.append(f"macro {name}: not in the reference")
    for name in sorted(reference_macros):
        if name not in new_macros:
            differences.append(f"macro {name}: missing")
            continue
        reference = reference_macros[name]
        new = new_macros[name]

        # MACRO
        differences += compare_statements(f"macro {name}", reference["statements"], new["statements"],
                                          MACRO_DEFAULTS)

        # PINS
        signal = supply = 0
        for pin_name in sorted(set(reference["pins"]) | set(new["pins"])):
            if pin_name not in new["pins"]:
                differences.append(f"pin {pin_name}: missing")
                continue
            if pin_name not in reference["pins"]:
                differences.append(f"pin {pin_name}: not in the reference")
                continue
            was = reference["pins"][pin_name]
            now = new["pins"][pin_name]
            is_supply = was["statements"].get("USE", [("SIGNAL",)])[0][0] in SUPPLY_USES
            supply += is_supply
            signal += not is_supply
            label = f"{'supply pin' if is_supply else 'pin'} {pin_name}"
            differences += compare_statements(label, was["statements"], now["statements"], PIN_DEFAULTS,
                                              IGNORED_PIN_PREFIX)
            differences += compare_shapes(label, was["shapes"], now["shapes"])

        # NOTCH AND OUTLINE
        # The notch is the die's fixed notch corner, and every shape keeps its layer's clearance from it, as the
        # integration notes promise the block beside it (the flow settings hold both figures). The reference
        # must leave that keep-out free itself. Shapes nearer to the notch than any of the reference's are
        # listed as notes, since the promise holds for them.
        box = outline(reference)
        notch_x, notch_y = notch_corner
        if not (box[0] < notch_x < box[2] and box[1] < notch_y < box[3]):
            raise LefError(f"notch corner ({microns(notch_corner)}) is not inside macro {name}")
        reference_shapes = [shape for pin in reference["pins"].values() for shape in pin["shapes"]]
        free = free_corner(reference_shapes + reference["obstructions"], box)
        if free is None:
            raise LefError(f"{reference_path}: no free northeast corner in macro {name}")
        print(f"macro {name}: {signal} signal and {supply} supply pins in the reference, "
              f"notch from ({microns(notch_corner)}) to the northeast corner; the reference is free from "
              f"({microns(free[:1])}, {microns(free[1:2])})")

        def keep_out(layer):
            # Routing and cut layers keep their clearance; any other layer (implants) stays out of the notch.
            if layer not in clearances and re.fullmatch(r"[MV]\d+", layer):
                raise LefError(f"no notch clearance for layer {layer}")
            gap = clearances.get(layer, Decimal(0))
            return (notch_x - gap, notch_y - gap, box[2], box[3])

        for owner, shape in [("reference", shape) for shape in reference_shapes + reference["obstructions"]]:
            bounds = extent(shape)
            if bounds is not None and overlaps(bounds, keep_out(shape[0])):
                raise LefError(f"the reference has a {shape[0]} shape inside the notch clearance")
        new_shapes = []
        for pin_name, pin in new["pins"].items():
            is_supply = pin["statements"].get("USE", [("SIGNAL",)])[0][0] in SUPPLY_USES
            new_shapes += [(f"{'supply pin' if is_supply else 'pin'} {pin_name}", shape) for shape in pin["shapes"]]
        new_shapes += [("OBS", shape) for shape in new["obstructions"]]
        intruders = Counter()
        nearer = Counter()
        outside = Counter()
        for owner, shape in new_shapes:
            bounds = extent(shape)
            if bounds is None:
                continue
            if overlaps(bounds, keep_out(shape[0])):
                intruders[(owner, shape[0])] += 1
            elif overlaps(bounds, free):
                nearer[(owner, shape[0])] += 1
                gap = max(notch_x - bounds[2], notch_y - bounds[3])
                print(f"note: {owner} {shape[0]} {shape[1]} {microns(bounds)} lies {microns([gap])} um from the "
                      f"notch, nearer than the reference's shapes, outside the {microns([clearances.get(shape[0], Decimal(0))])} um "
                      f"clearance")
        for (owner, layer), count in sorted(intruders.items()):
            differences.append(f"{owner}: {count} {layer} shapes inside the notch or its clearance")
        for (owner, layer), count in sorted(outside.items()):
            differences.append(f"{owner}: {count} {layer} shapes outside the outline")
    return differences


def read_notch(settings_path):
    """The notch corner and the clearance of each layer from the flow settings."""
    text = open(settings_path).read()
    corner = re.search(r"^set notch_corner \{([\d.]+) ([\d.]+)\}", text, re.M)
    table = re.search(r"^set notch_clearance \{([^}]*)\}", text, re.M)
    if not corner or not table:
        raise LefError(f"{settings_path}: no notch_corner or notch_clearance")
    words = table.group(1).split()
    if len(words) % 2:
        raise LefError(f"{settings_path}: notch_clearance is not layer, value pairs")
    clearances = {words[i]: Decimal(words[i + 1]) for i in range(0, len(words), 2)}
    return (Decimal(corner.group(1)), Decimal(corner.group(2))), clearances


def main():
    arguments = sys.argv[1:]
    new_name = None
    if len(arguments) == 5 and arguments[0] == "--macro":
        new_name = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: check_drop_in.py [--macro NAME] REFERENCE.lef NEW.lef FLOW_SETTINGS.tcl")
    try:
        notch_corner, clearances = read_notch(arguments[2])
        differences = compare(arguments[0], arguments[1], notch_corner, clearances, new_name)
    except (OSError, LefError, ValueError, IndexError, TypeError, InvalidOperation) as error:
        print(f"FAIL cannot compare: {error}")
        print("DROP-IN CHECK FAIL")
        return 2
    for difference in differences:
        print(f"FAIL {difference}")
    print("DROP-IN CHECK PASS" if not differences else "DROP-IN CHECK FAIL")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
