#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

# CLASSES
# Logic is split by unit from the instance name. Cells that synthesis left unnamed take the unit of the nearest
# named cell that they feed, so each unit's logic counts with its registers.
UNITS = [
    ("input", "I", r"u_input\."),
    ("line buffer", "L", r"u_line_buffer\."),
    ("column sums", "C", r"u_column_accum\."),
    ("range sums", "R", r"u_range_sums\."),
    ("lane", "T", r"g_lane\[0\]\."),
    ("output", "O", r"u_output\."),
    ("config", "G", r"u_config\."),
    ("AHB slave", "A", r"u_regs\."),
    ("resets", "Z", r"u_(stream_)?reset_sync\."),
]
SUPPORT = [
    ("spares", "S", r"spare_c\d+_"),
    ("clock tree", "K", r"(clkbuf_|clk_delay\d|sram_clock_)"),
    ("hold buffers", "H", r"hold\d+$"),
    ("repair buffers", "B", r"(rebuffer|load_slew|split|wire)\d+$"),
    ("port buffers", "P", r"(input|output)\d+$"),
]
UNNAMED = re.compile(r"^(_\d+_|remap\d+)$")
EXCLUDED_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAP_MASTERS = re.compile(r"^TAPCELL")
BUFFER_MASTERS = re.compile(r"^(BUF|HB)")
SEQUENTIAL_MASTERS = re.compile(r"^(SDF|DFF|ICG|DHL|DLL|ASYNC)")
LOGIC_DEPTH = 8
UNTRACED_PINS = {"CLK", "SE", "SI"}

# Lane registers by stage group, from the part of the name after u_threshold.
LANE_STAGES = [
    ("operands and products", r"(sum1|sum2|recip|recip_digit|mean_group_\w+|moment_group_\w+|moment_stage"
                              r"|u_gate_(sum1|sum2|mean_groups|moment_groups))\b"),
    ("mean squared, variance", r"(square_digit_\w+|square_group_\w+|square|variance\w*"
                               r"|u_gate_(square\w*|variance))\b"),
    ("square root", r"root_stage\b"),
    ("log, index, table", r"(sigma\w*|index|scale|u_gate_(sigma_log|index|scale))\b"),
    ("scale, threshold, compare", r"(scale_digit|scaled_\w+|threshold|floor_level|dec_\w+"
                                  r"|u_gate_(scaled\w*|threshold|decision))\b"),
    ("side pipe", r"(side|mean_stage|mean_log_stage)\b"),
]

# Register groups whose output trees are measured, by driver name.
NET_GROUPS = [
    ("stall copy front", r"u_output\.stall_copy_front"),
    ("stall copy middle", r"u_output\.stall_copy_middle"),
    ("stall copy lanes", r"u_output\.stall_copy_lanes"),
    ("stall copy local", r"u_output\.stall_copy_local"),
    ("staged reciprocal", r"u_config\.staged_recip"),
    ("staged floor", r"u_config\.staged_floor"),
    ("staged guard", r"u_config\.staged_guard"),
    ("active table", r"u_config\.g_active\[\d+\]\.group_value"),
    ("window registers", r"u_line_buffer\.lb_"),
    ("column sums out", r"u_column_accum\.g_lane\[0\]\.(bg|gd)_sum"),
    ("window sums", r"u_range_sums\.g_lane\[0\]\.window_sum"),
    ("decisions", r"g_lane\[0\]\.u_threshold\.dec_"),
]


def fail(message):
    print(f"density_map: {message}", file=sys.stderr)
    sys.exit(1)


# LEF
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error}")
        name = None
        pin = None
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "block": False, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["CLASS", "BLOCK"]:
                    masters[name]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    masters[name]["outputs"].add(pin)
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


# DEF
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER)\s|\bNEW\s")


def read_statement(first, lines):
    text = [first]
    while not text[-1].rstrip().endswith(";"):
        line = next(lines, None)
        if line is None:
            fail("the DEF ends inside a statement")
        text.append(line)
    return " ".join(text)


def wire_length(route):
    length = 0
    for piece in ROUTE_START.split(route)[1:]:
        head = re.split(r"\b(RECT|VIA\w*|via\w*)\b", piece)[0]
        points = POINT.findall(head)
        last = None
        for x, y in points:
            if last is not None:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                length += abs(x - last[0]) + abs(y - last[1])
            else:
                x, y = int(x), int(y)
            last = (x, y)
    return length


def read_def(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error}")
    design = {"dbu": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "regions": {}}
    section = None
    with source:
        lines = iter(source)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    design["die"] = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "REGIONS") and len(words) == 3:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if not line.lstrip().startswith("-"):
                continue
            statement = read_statement(line, lines)
            parts = statement.split()
            name = parts[1].replace("\\", "")
            if section == "COMPONENTS":
                place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                if place:
                    design["components"][name] = (parts[2], int(place.group(2)), int(place.group(3)),
                                                  place.group(4))
            elif section == "PINS":
                place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if place:
                    design["pins"][name] = (int(place.group(2)), int(place.group(3)))
            elif section == "NETS":
                route_at = ROUTE_START.search(statement)
                head = statement[:route_at.start()] if route_at else statement
                connections = [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(head)]
                length = wire_length(statement[route_at.start():]) if route_at else None
                design["nets"][name] = (connections, length)
            elif section == "REGIONS":
                values = [int(value) for value in re.findall(r"-?\d+", statement[statement.index("("):])]
                design["regions"][name] = [tuple(values[index:index + 4]) for index in range(0, len(values), 4)]
    if design["dbu"] is None or design["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not design["components"]:
        fail(f"{path}: no placed components parsed")
    if not design["nets"]:
        fail(f"{path}: no nets parsed")
    return design


# CELLS
def classify(design, masters):
    dbu = design["dbu"]
    unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
    if unknown:
        fail(f"{len(unknown)} masters missing from the LEF files, such as {unknown[0]}")
    unit_patterns = [(name, re.compile(pattern)) for name, _, pattern in UNITS + SUPPORT]
    stage_patterns = [(name, re.compile(pattern)) for name, pattern in LANE_STAGES]

    cells = {}
    macros = {}
    excluded = {}
    for name, (master, x, y, orient) in design["components"].items():
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if masters[master]["block"]:
            macros[name] = (master, box)
            continue
        if EXCLUDED_MASTERS.match(master):
            excluded[name] = (master, box)
            continue
        unit = None
        for unit_name, pattern in unit_patterns:
            if pattern.match(name):
                unit = unit_name
                break
        if unit is None and not UNNAMED.match(name):
            unit = "other"
        stage = None
        if unit == "lane":
            rest = name.split(".u_threshold.", 1)[-1]
            stage = next((stage_name for stage_name, pattern in stage_patterns if pattern.match(rest)), "lane other")
        cells[name] = {"master": master, "box": box, "area": width * height, "unit": unit, "stage": stage}
    if not cells:
        fail("no logic cells left after taking out macros, fill and taps")
    return cells, macros, excluded


def connectivity(design, masters):
    drivers = {}
    sinks = defaultdict(list)
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    for net, (connections, _) in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None:
                continue
            if pin in masters[master]["outputs"]:
                drivers[net] = inst
                outputs[inst].append(net)
            elif pin not in UNTRACED_PINS:
                sinks[net].append(inst)
                inputs[inst].append(net)
    return drivers, sinks, inputs, outputs


def attribute_unnamed(cells, macros, drivers, sinks, inputs, outputs):
    logic_units = {name for name, _, _ in UNITS}
    passable = {name for name, cell in cells.items()
                if cell["unit"] is None or cell["unit"] in ("repair buffers", "hold buffers", "port buffers")}
    label = {}

    # Backward from every named logic cell and macro to the cells that feed it.
    queue = deque()
    for name, cell in cells.items():
        if cell["unit"] in logic_units:
            label[name] = (cell["unit"], cell["stage"])
            queue.append(name)
    for name in macros:
        unit = next((unit for unit, _, pattern in UNITS if re.match(pattern, name)), None)
        if unit:
            label[name] = (unit, None)
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in inputs[name]:
            driver = drivers.get(net)
            if driver in passable and driver not in label:
                label[driver] = label[name]
                queue.append(driver)

    # Cells that feed no named cell (ports, dangling outputs) take the unit that drives them.
    queue = deque(name for name in label)
    while queue:
        name = queue.popleft()
        for net in outputs[name]:
            for sink in sinks[net]:
                if sink in passable and sink not in label:
                    label[sink] = label[name]
                    queue.append(sink)

    for name, cell in cells.items():
        if cell["unit"] is None:
            cell["unit"], cell["stage"] = label.get(name, ("other", None))


# GEOMETRY
def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def row_height(design, masters):
    heights = {masters[master]["size"][1] for master, *_ in design["components"].values()
               if not masters[master]["block"] and masters[master]["size"]}
    return round(min(heights) * design["dbu"])


def capacity_boxes(design, masters, excluded):
    height = row_height(design, masters)
    rows = [(x0, y, x1, y + height) for x0, y, x1 in design["rows"]]
    taps = [box for master, box in excluded.values() if TAP_MASTERS.match(master)]
    return rows, taps


def grid_figures(design, cells, macros, rows, taps, bin_size):
    dbu = design["dbu"]
    die = design["die"]
    step = round(bin_size * dbu)
    columns = -(-(die[2] - die[0]) // step)
    lines = -(-(die[3] - die[1]) // step)
    capacity = [[0.0] * columns for _ in range(lines)]
    macro_cover = [[0.0] * columns for _ in range(lines)]
    used = [[defaultdict(float) for _ in range(columns)] for _ in range(lines)]

    def bins_of(box):
        for line in range(max(0, (box[1] - die[1]) // step), min(lines, (box[3] - die[1] - 1) // step + 1)):
            for column in range(max(0, (box[0] - die[0]) // step), min(columns, (box[2] - die[0] - 1) // step + 1)):
                yield line, column, (die[0] + column * step, die[1] + line * step,
                                     die[0] + (column + 1) * step, die[1] + (line + 1) * step)

    for box in rows:
        for line, column, bin_box in bins_of(box):
            capacity[line][column] += overlap(box, bin_box)
    for box in taps:
        for line, column, bin_box in bins_of(box):
            capacity[line][column] -= overlap(box, bin_box)
    for _, box in macros.values():
        for line, column, bin_box in bins_of(box):
            macro_cover[line][column] += overlap(box, bin_box)
    for cell in cells.values():
        x, y = centre(cell["box"])
        line = min(lines - 1, int((y - die[1]) // step))
        column = min(columns - 1, int((x - die[0]) // step))
        used[line][column][cell["unit"]] += cell["area"]
    scale = dbu * dbu
    capacity = [[value / scale for value in line] for line in capacity]
    macro_cover = [[value / (step * step) for value in line] for line in macro_cover]
    return {"step": step, "size": bin_size, "columns": columns, "lines": lines, "capacity": capacity,
            "macro": macro_cover, "used": used}


def region_boxes(design, macros, rows):
    # Regions follow the macros: the line buffer across the north, the column macros at the west below it.
    line_buffer = [box for master, box in macros.values() if master == "fakeram_256x128"]
    column = [box for master, box in macros.values() if master != "fakeram_256x128"]
    if not line_buffer or not column:
        fail("the layout lacks the line-buffer or the column macros that the regions are drawn from")
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    band = next(iter(design["regions"].values()), [None])[0]
    arm_east = band[2] if band else max(box[2] for box in line_buffer)
    line_bottom = min(box[1] for box in line_buffer)
    column_bottom = min(box[1] for box in column)
    column_top = max(box[3] for box in column)
    column_east = max(box[2] for box in column)
    regions = []
    if band:
        regions.append(("read-path band", band))
    regions += [
        ("hub", (core[0], column_top, arm_east, band[1] if band else line_bottom)),
        ("middle (column macros to east strip)", (column_east, column_bottom, arm_east, column_top)),
        ("south edge", (core[0], core[1], arm_east, column_bottom)),
        ("east strip below line buffer", (arm_east, core[1], core[2], line_bottom)),
        ("east strip beside line buffer", (arm_east, line_bottom, core[2], core[3])),
    ]
    return regions


def region_figures(regions, cells, rows, taps, dbu):
    figures = []
    scale = dbu * dbu
    for name, box in regions:
        capacity = sum(overlap(row, box) for row in rows) - sum(overlap(tap, box) for tap in taps)
        by_unit = defaultdict(float)
        for cell in cells.values():
            x, y = centre(cell["box"])
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                by_unit[cell["unit"]] += cell["area"]
        figures.append({"name": name, "box": box, "capacity": capacity / scale, "used": sum(by_unit.values()),
                        "spares": by_unit.get("spares", 0.0), "units": by_unit})
    return figures


# NETS
# A register group's tree runs through buffers to its loads. Its endpoints lie further on, through logic, at the
# first register, clock gate or macro.
def tree_figures(design, cells, masters, sinks, outputs, depth_limit):
    dbu = design["dbu"]
    figures = []
    components = design["components"]

    def is_endpoint(name):
        master = components[name][0]
        return masters[master]["block"] or bool(SEQUENTIAL_MASTERS.match(master))

    def reach_from(origin, name):
        x, y = centre(cells[name]["box"]) if name in cells else centre(macro_box(name))
        return (abs(x - origin[0]) + abs(y - origin[1])) / dbu

    def macro_box(name):
        master, x, y, _ = components[name]
        width, height = masters[master]["size"]
        return (x, y, x + round(width * dbu), y + round(height * dbu))

    for title, pattern in NET_GROUPS:
        matcher = re.compile(pattern)
        roots = [name for name in components if matcher.match(name) and name in cells]
        if not roots:
            figures.append({"title": title, "roots": 0})
            continue
        wire = 0
        routed = True
        buffers = set()
        loads = 0
        endpoints = set()
        load_reach = []
        end_reach = []
        for root in roots:
            origin = centre(cells[root]["box"])
            farthest_load = 0.0
            farthest_end = 0.0
            seen_nets = set(outputs[root])
            seen_cells = {root}
            queue = deque((net, 0) for net in outputs[root])
            while queue:
                net, depth = queue.popleft()
                length = design["nets"][net][1]
                for sink in sinks[net]:
                    through_buffer = BUFFER_MASTERS.match(components[sink][0]) and depth == 0
                    if depth == 0:
                        if through_buffer:
                            buffers.add(sink)
                        else:
                            loads += 1
                            farthest_load = max(farthest_load, reach_from(origin, sink))
                    if is_endpoint(sink):
                        endpoints.add(sink)
                        farthest_end = max(farthest_end, reach_from(origin, sink))
                        continue
                    if sink in seen_cells or depth >= depth_limit:
                        continue
                    seen_cells.add(sink)
                    for following in outputs[sink]:
                        if following not in seen_nets:
                            seen_nets.add(following)
                            queue.append((following, 0 if through_buffer else depth + 1))
                if depth == 0:
                    if length is None:
                        routed = False
                    else:
                        wire += length
            load_reach.append(farthest_load)
            end_reach.append(farthest_end)
        figures.append({"title": title, "roots": len(roots), "at": centroid([cells[root] for root in roots]),
                        "loads": loads, "buffers": len(buffers),
                        "wire": wire / dbu if routed else None, "load_reach": max(load_reach),
                        "endpoints": len(endpoints), "end_reach": max(end_reach),
                        "mean_end_reach": sum(end_reach) / len(end_reach)})
    return figures


def hpwl_total(design, cells):
    total = 0
    for connections, _ in design["nets"].values():
        xs = []
        ys = []
        for inst, pin in connections:
            if inst == "PIN":
                point = design["pins"].get(pin.replace("\\", ""))
            else:
                point = centre(cells[inst]["box"]) if inst in cells else None
            if point:
                xs.append(point[0])
                ys.append(point[1])
        if len(xs) > 1:
            total += max(xs) - min(xs) + max(ys) - min(ys)
    return total / design["dbu"]


# REPORT
def flow_steps(design, cells):
    units = defaultdict(list)
    stages = defaultdict(list)
    for cell in cells.values():
        units[cell["unit"]].append(cell)
        if cell["unit"] == "lane":
            stages[cell["stage"]].append(cell)
    steps = []

    def pin_centre(prefix):
        points = [point for name, point in design["pins"].items() if name.startswith(prefix)]
        if points:
            return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        return None

    if pin_centre("s_axis_"):
        steps.append(("input stream pins", pin_centre("s_axis_")))
    for name in ("input", "line buffer", "column sums", "range sums"):
        if units.get(name):
            steps.append((name, centroid(units[name])))
    for name, _ in LANE_STAGES[:5]:
        if stages.get(name):
            steps.append(("lane: " + name, centroid(stages[name])))
    if units.get("output"):
        steps.append(("output", centroid(units["output"])))
    if pin_centre("m_axis_"):
        steps.append(("output stream pins", pin_centre("m_axis_")))
    return steps


def centroid(items):
    area = sum(cell["area"] for cell in items)
    if area == 0:
        return None
    x = sum(centre(cell["box"])[0] * cell["area"] for cell in items) / area
    y = sum(centre(cell["box"])[1] * cell["area"] for cell in items) / area
    return (x, y)


def report(design, cells, macros, grid, regions, trees, hpwl, bin_size, out):
    dbu = design["dbu"]

    def um(value):
        return value / dbu

    letters = {name: letter for name, letter, _ in UNITS + SUPPORT}
    letters["other"] = "?"
    total = sum(cell["area"] for cell in cells.values())
    capacity = sum(sum(line) for line in grid["capacity"])

    out.write(f"Layout {design['name']}: die {um(design['die'][2]):.3f} x {um(design['die'][3]):.3f} um, "
              f"{len(cells)} logic cells of {total:.0f} um2 in {capacity:.0f} um2 of free sites "
              f"({100 * total / capacity:.1f}%), {len(macros)} macros\n")
    others = sorted(name for name, cell in cells.items() if cell["unit"] == "other")
    out.write(f"Cells without a unit: {len(others)}" + (f" ({', '.join(others[:4])})" if others else "") + "\n")
    out.write(f"Total half-perimeter wire length: {hpwl / 1000:.1f} mm\n")
    routed = [length for _, length in design["nets"].values() if length is not None]
    if routed:
        out.write(f"Total routed wire length: {sum(routed) / dbu / 1000:.1f} mm\n")

    # UNITS
    groups = defaultdict(list)
    for cell in cells.values():
        groups[cell["unit"]].append(cell)
    out.write("\nUnit                       Map  Cells    Area um2  Share   Centroid um\n")
    for name, letter, _ in UNITS + SUPPORT + [("other", "?", "")]:
        items = groups.get(name, [])
        if not items:
            continue
        area = sum(cell["area"] for cell in items)
        x, y = centroid(items)
        out.write(f"{name:26s} {letter:>3s} {len(items):6d} {area:10.1f} {100 * area / total:5.1f}%  "
                  f"({um(x):6.1f}, {um(y):6.1f})\n")

    # LANE STAGES
    stages = defaultdict(list)
    for cell in cells.values():
        if cell["unit"] == "lane":
            stages[cell["stage"]].append(cell)
    out.write("\nLane stage group              Cells    Area um2   Centroid um\n")
    for name, _ in LANE_STAGES + [("lane other", "")]:
        items = stages.get(name, [])
        if items:
            x, y = centroid(items)
            area = sum(cell["area"] for cell in items)
            out.write(f"{name:28s} {len(items):6d} {area:10.1f}   ({um(x):6.1f}, {um(y):6.1f})\n")

    # DATA FLOW
    out.write("\nData flow                                 Centroid um       Step um\n")
    path = 0.0
    steps = flow_steps(design, cells)
    for index, (name, point) in enumerate(steps):
        step = 0.0
        if index:
            last = steps[index - 1][1]
            step = um(abs(point[0] - last[0]) + abs(point[1] - last[1]))
            path += step
        out.write(f"{index + 1:2d}  {name:36s} ({um(point[0]):6.1f}, {um(point[1]):6.1f})  {step:7.1f}\n")
    out.write(f"    {'path from pins to pins':36s} {'':16s}  {path:7.1f}\n")

    # NETS
    out.write(f"\nRegister group        Regs  Centroid um      Buffers  Loads  Routed um  Load reach  Endpoints  "
              f"Endpoint reach (mean, max) um, within {LOGIC_DEPTH} gates\n")
    for tree in trees:
        if tree["roots"] == 0:
            out.write(f"{tree['title']:20s} {0:5d}  (no such register)\n")
            continue
        wire = f"{tree['wire']:9.0f}" if tree["wire"] is not None else "        -"
        at = f"({um(tree['at'][0]):5.1f}, {um(tree['at'][1]):5.1f})"
        out.write(f"{tree['title']:20s} {tree['roots']:5d}  {at:15s} {tree['buffers']:8d} {tree['loads']:6d}  {wire}  "
                  f"{tree['load_reach']:10.1f}  {tree['endpoints']:9d}  {tree['mean_end_reach']:7.1f} "
                  f"{tree['end_reach']:7.1f}\n")

    # REGIONS
    out.write("\nRegion                                 Box um                        Free um2  Cells um2   Util"
              "  Spares  Main units\n")
    for region in regions:
        box = region["box"]
        util = 100 * region["used"] / region["capacity"] if region["capacity"] else 0.0
        main = sorted(region["units"].items(), key=lambda item: -item[1])[:3]
        names = ", ".join(f"{unit} {100 * area / region['used']:.0f}%" for unit, area in main if region["used"])
        out.write(f"{region['name']:38s} ({um(box[0]):5.1f},{um(box[1]):5.1f})-({um(box[2]):5.1f},{um(box[3]):5.1f})"
                  f" {region['capacity']:9.0f} {region['used']:9.0f} {util:5.1f}% {region['spares']:6.1f}  {names}\n")

    # MAPS
    out.write(f"\nUtilization per {bin_size:g} um bin, north at the top (cell area over free sites; "
              "## macro, -- no sites)\n")
    write_map(grid, lambda line, column: utilization_text(grid, line, column), out)
    out.write("\nLargest unit per bin (" + ", ".join(f"{letter} {name}" for name, letter, _ in UNITS + SUPPORT)
              + "; lower case under 30%, . empty)\n")
    write_map(grid, lambda line, column: unit_text(grid, line, column, letters), out)


def utilization_text(grid, line, column):
    capacity = grid["capacity"][line][column]
    used = sum(grid["used"][line][column].values())
    if capacity < 1.0:
        return " ##" if grid["macro"][line][column] > 0.5 else " --"
    return f"{min(99, round(100 * used / capacity)):3d}"


def unit_text(grid, line, column, letters):
    capacity = grid["capacity"][line][column]
    used = grid["used"][line][column]
    if capacity < 1.0:
        return "  #" if grid["macro"][line][column] > 0.5 else "  -"
    if not used:
        return "  ."
    unit, _ = max(used.items(), key=lambda item: item[1])
    letter = letters.get(unit, "?")
    return "  " + (letter if sum(used.values()) >= 0.3 * capacity else letter.lower())


def write_map(grid, text, out):
    for line in reversed(range(grid["lines"])):
        cells = "".join(text(line, column) for column in range(grid["columns"]))
        out.write(f"{line * grid['size']:5.0f} {cells}\n")
    out.write("      " + "".join(f"{column * grid['size']:3.0f}" for column in range(grid["columns"])) + "\n")


# PICTURE
COLOURS = {
    "input": 0x17becf, "line buffer": 0x2ca02c, "column sums": 0xbcbd22, "range sums": 0xff7f0e,
    "lane": 0x1f77b4, "output": 0xd62728, "config": 0x9467bd, "AHB slave": 0x8c564b, "resets": 0xe377c2,
    "spares": 0xffffff, "clock tree": 0xff00ff, "hold buffers": 0x7f7f7f, "repair buffers": 0xc7c7c7,
    "port buffers": 0xffd700, "other": 0x404040,
}


# Tenths of utilization, dark blue for empty to red for full.
UTILIZATION_COLOURS = [0x08306b, 0x08519c, 0x2171b5, 0x4292c6, 0x41ab5d, 0x78c679, 0xfee391, 0xfec44f, 0xfe9929,
                       0xd7301f]


def picture(path, design, cells, macros, grid):
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError as error:
        fail(f"no picture: {error}")
    dbu = design["dbu"]
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("density")
    die = design["die"]
    shift = die[2] - die[0] + 20 * dbu
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    # Cells by unit on the left, macros and regions outlined.
    for cell in cells.values():
        top.shapes(layer(("unit", cell["unit"]))).insert(db.Box(*cell["box"]))
    for master, box in macros.values():
        top.shapes(layer(("macro",))).insert(db.Box(*box))
        top.shapes(layer(("macro",))).insert(db.Box(*box).moved(shift, 0))
    for boxes in design["regions"].values():
        for box in boxes:
            top.shapes(layer(("band",))).insert(db.Box(*box))
    top.shapes(layer(("die",))).insert(db.Box(*die))
    top.shapes(layer(("die",))).insert(db.Box(*die).moved(shift, 0))

    # Data flow as numbered marks, in the order of the report's table.
    size = 2 * dbu
    for index, (name, point) in enumerate(flow_steps(design, cells)):
        x, y = round(point[0]), round(point[1])
        top.shapes(layer(("mark",))).insert(db.Box(x - size, y - size, x + size, y + size))
        label = db.Text(str(index + 1), db.Trans(db.Point(x + 2 * size, y)), 5 * dbu, 0)
        label.valign = db.Text.VAlignCenter
        top.shapes(layer(("mark",))).insert(label)

    # Utilization per bin on the right, in tenths.
    step = grid["step"]
    for line in range(grid["lines"]):
        for column in range(grid["columns"]):
            capacity = grid["capacity"][line][column]
            if capacity < 1.0:
                continue
            used = sum(grid["used"][line][column].values())
            tenth = min(9, int(10 * used / capacity))
            box = db.Box(die[0] + column * step + shift, die[1] + line * step,
                         min(die[2], die[0] + (column + 1) * step) + shift, min(die[3], die[1] + (line + 1) * step))
            top.shapes(layer(("util", tenth))).insert(box)
            label = db.Text(f"{round(100 * used / capacity)}", db.Trans(box.center()), 3 * dbu, 0)
            label.halign = db.Text.HAlignCenter
            label.valign = db.Text.VAlignCenter
            top.shapes(layer(("text", "light" if tenth < 4 else "dark"))).insert(label)

    # Legend below the unit panel.
    x = die[0]
    y = die[1] - 8 * dbu
    for index, (name, colour) in enumerate(COLOURS.items()):
        column = index % 5
        line = index // 5
        at = db.Point(x + column * 36 * dbu, y - line * 6 * dbu)
        top.shapes(layer(("unit", name))).insert(db.Box(at.x, at.y, at.x + 3 * dbu, at.y + 3 * dbu))
        label = db.Text(name, db.Trans(db.Point(at.x + 4 * dbu, at.y + round(1.5 * dbu))), 3 * dbu, 0)
        label.valign = db.Text.VAlignCenter
        top.shapes(layer(("text", "light"))).insert(label)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    index = view.create_layout(True)
    view.active_cellview_index = index
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "density"
    # Text and marks go in last, so that they are drawn over the bins and cells.
    for key, layer_index in sorted(layers.items(), key=lambda item: item[0][0] in ("text", "mark")):
        info = layout.get_info(layer_index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.dither_pattern = 0
        properties.width = 1
        if key[0] == "unit":
            colour = COLOURS.get(key[1], 0x404040)
        elif key[0] == "util":
            colour = UTILIZATION_COLOURS[key[1]]
        elif key[0] == "macro":
            colour = 0x606060
            properties.dither_pattern = 1
        elif key == ("text", "dark"):
            colour = 0x000000
        elif key == ("mark",):
            colour = 0xffffff
            properties.dither_pattern = 1
            properties.width = 3
        else:
            colour = 0xffffff
            properties.dither_pattern = 1
        properties.fill_color = colour
        properties.frame_color = colour
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / dbu - 4, (die[1] - 30 * dbu) / dbu, (die[2] + shift) / dbu + 4,
                          die[3] / dbu + 4))
    try:
        view.save_image(path, 1600, 960)
    except RuntimeError as error:
        fail(f"no picture: {error}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Placement density by unit from a DEF and the LEF views.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="a LEF file, once each")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--report", help="write the report here as well")
    parser.add_argument("--picture", help="PNG of the units and the bin utilization")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    design["name"] = args.def_file
    cells, macros, excluded = classify(design, masters)
    drivers, sinks, inputs, outputs = connectivity(design, masters)
    if not drivers:
        fail("no net has a driver that the LEF files name as an output")
    attribute_unnamed(cells, macros, drivers, sinks, inputs, outputs)
    rows, taps = capacity_boxes(design, masters, excluded)
    grid = grid_figures(design, cells, macros, rows, taps, args.bin)
    regions = region_figures(region_boxes(design, macros, rows), cells, rows, taps, design["dbu"])
    trees = tree_figures(design, cells, masters, sinks, outputs, LOGIC_DEPTH)
    hpwl = hpwl_total(design, cells)

    outputs_to = [sys.stdout]
    if args.report:
        outputs_to.append(open(args.report, "w"))
    for out in outputs_to:
        report(design, cells, macros, grid, regions, trees, hpwl, args.bin, out)
    if args.report:
        outputs_to[1].close()
    if args.picture:
        picture(args.picture, design, cells, macros, grid)


if __name__ == "__main__":
    main()
