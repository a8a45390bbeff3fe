#!/usr/bin/env python3
import bisect
import fnmatch
import os
import re
import sys
import tomllib

# PORT BUDGETS
# Periods and setup uncertainties in ps come from the level's limits (main()). Budgets count from the clock
# arrival at the register nearest the mean, which each view carries as reference_arrival_early and _late on its
# clock pin.
CLOCKS = {}
HOLD_UNCERTAINTY = 8.0
BUDGETS = [("s_axis_*", "clk", 320.0), ("m_axis_*", "clk", 250.0), ("ahb_*", "hclk", 1000.0)]

# Tables are read at an ideal clock edge, as the views were written, and at the SDC's 5 fF output load. Input
# arcs are read at 0 and 40 ps of data transition, and 40 ps covers the SDC's BUFx4 port buffer into about 6 fF
# at SS (25 ps).
CLOCK_TRANSITION = 0.0
DATA_TRANSITIONS = (0.0, 40.0)
OUTPUT_LOAD = 5.0

# Each clock-to-output arc of a port with a budget lies within this share of the block's own arrival at the same
# clock edge and load, derates included. The writer's merged table points left up to 0.7% on release 1.0, and an
# arc without its derate is 5% off.
ARRIVAL_TOLERANCE = 0.02

TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


def parse(text):
    """Liberty groups as dicts of kind, args, attributes, spans and groups. A complex attribute's span is the
    offset range of its arguments in text, so that a table can be rewritten in place."""
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group()), text, flags=re.S).replace("\\\n", "  ")
    matches = list(TOKEN.finditer(text))
    tokens = [match.group() for match in matches]
    root = {"kind": "", "args": [], "attrs": {}, "spans": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1]
        if following == ":":
            end = tokens.index(";", position)
            stack[-1]["attrs"][token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position)
            args = [arg.strip('"') for arg in tokens[position + 2:end] if arg != ","]
            if tokens[end + 1] == "{":
                group = {"kind": token, "args": args, "attrs": {}, "spans": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"][token] = args
                stack[-1]["spans"][token] = (matches[position + 1].end(), matches[end].start())
                position = end + (2 if tokens[end + 1] == ";" else 1)
        else:
            raise ValueError(f"unexpected Liberty token {token!r} {following!r}")
    return root


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    """A table's value at point, a dict from variable name to value, linear in each variable."""
    template = templates[table["args"][0]] if table["args"] and table["args"][0] in templates else {"attrs": {}}
    variables = [template["attrs"].get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers((table["attrs"].get(f"index_{n}") or template["attrs"].get(f"index_{n}") or ["0"])[0])
            for n in (1, 2)]
    rows = [numbers(row) for row in table["attrs"]["values"]]
    if len(rows) == 1 and variables[1] is None:
        return interpolate(axes[0], rows[0], point[variables[0]])
    if len(rows) == 1:
        rows = [[value] for value in rows[0]]
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def arc_values(pin, clock, kinds, tables, templates, points):
    values = []
    for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
        if timing["attrs"].get("related_pin") != clock or timing["attrs"].get("timing_type") not in kinds:
            continue
        for table in (group for group in timing["groups"] if group["kind"] in tables):
            values.extend(lookup(table, templates, point) for point in points)
    return values


def read_ports(netlist_path):
    ports = {}
    with open(netlist_path) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", line)
            if match and match.group(2) is None:
                ports[match.group(4)] = match.group(1)
            elif match:
                high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
                ports.update({f"{match.group(4)}[{bit}]": match.group(1) for bit in range(low, high + 1)})
            elif ports and line.strip():
                break
    return ports


def read_arrivals(report_path):
    """The block's own early and late arrival at each clocked output, by port and clock."""
    arrivals = {}
    with open(report_path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            name, clock, early, late = line.split()
            arrivals[(name, clock)] = (float(early), float(late))
    return arrivals


def check_view(path, ports, unread, arrivals):
    with open(path) as source:
        library = parse(source.read())["groups"][0]
    failures = []
    units = (library["attrs"].get("time_unit"), library["attrs"].get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        return [f"units {units}, not ps and fF"], [], [], []
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    cell = next(group for group in library["groups"] if group["kind"] == "cell")
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["args"][0]] = group
        elif group["kind"] == "bus":
            pins.update({pin["args"][0]: pin for pin in group["groups"] if pin["kind"] == "pin"})

    # REFERENCE ARRIVALS
    reference = {}
    for clock in CLOCKS:
        attrs = pins.get(clock, {"attrs": {}})["attrs"]
        if "reference_arrival_early" not in attrs or "reference_arrival_late" not in attrs:
            return [f"clock pin {clock} has no reference arrival"], [], [], []
        reference[clock] = (float(attrs["reference_arrival_early"]), float(attrs["reference_arrival_late"]))

    # ARCS
    inputs = [{"related_pin_transition": CLOCK_TRANSITION, "constrained_pin_transition": data}
              for data in DATA_TRANSITIONS]
    output = [{"input_net_transition": CLOCK_TRANSITION, "total_output_net_capacitance": OUTPUT_LOAD}]
    margins = []
    for name in sorted(ports):
        rule = next(((clock, budget) for pattern, clock, budget in BUDGETS if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            continue
        clock, budget = rule
        period, uncertainty = CLOCKS[clock]
        early, late = reference[clock]
        if name not in pins:
            failures.append(f"{name}: no pin")
            continue
        if ports[name] == "input":
            setup = arc_values(pins[name], clock, {"setup_rising"}, {"rise_constraint", "fall_constraint"},
                               templates, inputs)
            hold = arc_values(pins[name], clock, {"hold_rising"}, {"rise_constraint", "fall_constraint"},
                              templates, inputs)
            if not setup or not hold:
                if name not in unread:
                    failures.append(f"{name}: no {'setup' if not setup else 'hold'} arc to {clock}")
                continue
            setup_margin = period - uncertainty - (late + budget + max(setup))
            hold_margin = early - max(hold) - HOLD_UNCERTAINTY
        else:
            delay = arc_values(pins[name], clock, {"rising_edge"}, {"cell_rise", "cell_fall"}, templates, output)
            if not delay:
                failures.append(f"{name}: no clock-to-output arc from {clock}")
                continue
            setup_margin = period - uncertainty - (max(delay) - early + budget)
            hold_margin = min(delay) - late - HOLD_UNCERTAINTY
        margins.append((name, ports[name], setup_margin, hold_margin))
        if setup_margin < 0 or hold_margin < 0:
            failures.append(f"{name}: setup margin {setup_margin:.1f} ps, hold margin {hold_margin:.1f} ps")

    # CLOCK-TO-OUTPUT AGAINST THE BLOCK
    # The writer leaves out the wire from an output's driver to its pin. The scan outputs are driven over long
    # wires, so their arcs lie up to 95 ps under the block. They carry no budget and are only shown.
    gaps = []
    unbudgeted = []
    for name in sorted(name for name, direction in ports.items() if direction == "output"):
        budgeted = any(fnmatch.fnmatchcase(name, pattern) for pattern, _, _ in BUDGETS)
        for clock in CLOCKS:
            delay = arc_values(pins[name], clock, {"rising_edge", "falling_edge"}, {"cell_rise", "cell_fall"},
                               templates, output) if name in pins else []
            block = arrivals.get((name, clock))
            if not delay and block is None:
                continue
            if not delay or block is None:
                failures.append(f"{name}: {'no arc' if not delay else 'no block arrival'} from {clock}")
                continue
            for label, arc, timed in (("early", min(delay), block[0]), ("late", max(delay), block[1])):
                if not budgeted:
                    unbudgeted.append((name, timed - arc))
                    continue
                gaps.append(abs(arc - timed) / timed)
                if gaps[-1] > ARRIVAL_TOLERANCE:
                    failures.append(f"{name}: {label} clock-to-output {arc:.1f} ps from {clock}, "
                                    f"{timed:.1f} ps in the block")
    if not gaps:
        failures.append("no clock-to-output arc to compare with the block")
    return failures, margins, gaps, unbudgeted


def functional_clocks(configuration):
    """Period and setup uncertainty of clk and hclk in functional mode, in ps, from the included limits."""
    entries = list(configuration.get("timing", {}).get("clock", []))
    if "include" in configuration:
        with open(configuration["include"], "rb") as source:
            entries += tomllib.load(source).get("timing", {}).get("clock", [])
    clocks = {}
    for name in ("clk", "hclk"):
        entry = next((entry for entry in entries if entry.get("name") == name and "func" in entry.get("modes", [])),
                     None)
        if entry is None or "period_ns" not in entry or len(entry.get("uncertainty_ns", [])) != 2:
            sys.exit(f"check_liberty: no functional period and uncertainty for {name} in the limits")
        clocks[name] = (entry["period_ns"] * 1000.0, entry["uncertainty_ns"][1] * 1000.0)
    return clocks


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: check_liberty.py cfar.v signoff/cfar.toml REPORT_DIR VIEW.lib ...")
    ports = read_ports(sys.argv[1])
    with open(sys.argv[2], "rb") as source:
        configuration = tomllib.load(source)
    CLOCKS.update(functional_clocks(configuration))
    print("clocks: " + ", ".join(f"{name} {period:g} ps with {uncertainty:g} ps of setup uncertainty"
                                 for name, (period, uncertainty) in CLOCKS.items()))
    unread = {name for allow in configuration.get("allow", []) if allow.get("what") == "unread_input"
              for name in allow["names"]}
    if not any(fnmatch.fnmatchcase(name, pattern) for name in ports for pattern, _, _ in BUDGETS):
        sys.exit(f"check_liberty: no budgeted port in {sys.argv[1]}")

    total = 0
    width = max([14] + [len(path.rsplit("/", 1)[-1]) + 2 for path in sys.argv[4:]])
    print(f"{'view':<{width}}{'ports':<10}{'dir':<8}{'count':>6}{'setup ps':>10}{'hold ps':>10}")
    for path in sys.argv[4:]:
        view = path.rsplit("/", 1)[-1]
        corner = view.rsplit(".", 1)[0].rsplit("_", 1)[-1]
        report = f"{sys.argv[3]}/views_{corner}_outputs.rpt"
        if not os.path.exists(report):
            print(f"FAIL {view} no block arrivals in {report}")
            total += 1
            continue
        failures, margins, gaps, unbudgeted = check_view(path, ports, unread, read_arrivals(report))
        for pattern, _, _ in BUDGETS:
            for direction in ("input", "output"):
                group = [m for m in margins if fnmatch.fnmatchcase(m[0], pattern) and m[1] == direction]
                if group:
                    print(f"{view:<{width}}{pattern:<10}{direction:<8}{len(group):>6}"
                          f"{min(m[2] for m in group):>10.1f}{min(m[3] for m in group):>10.1f}")
        if gaps:
            print(f"{view:<{width}}{len(gaps) // 2} budgeted clock-to-output arcs within {max(gaps):.2%} of the block")
        if unbudgeted:
            name, gap = max(unbudgeted, key=lambda entry: entry[1])
            print(f"{view:<{width}}{len({entry[0] for entry in unbudgeted})} outputs without a budget, up to "
                  f"{gap:.1f} ps under the block ({name}), not held")
        for failure in failures:
            print(f"FAIL {view} {failure}")
        total += len(failures)
    print("LIBERTY CHECK PASS" if total == 0 else "LIBERTY CHECK FAIL")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
