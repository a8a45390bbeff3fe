#!/usr/bin/env python3
import itertools
import os
import re
import sys

from check_liberty import lookup, numbers, parse

# The timing model writer applies set_timing_derate to the setup, hold, pulse width and period arcs, but writes
# clock-to-output arcs at nominal delay. Their cell_rise and cell_fall tables are scaled here by the cell and net
# derates of the constraints, the late arc of each pair by the late derate and the early arc by the early one.
# Transition tables stay as written, because the timer never derates a slew. The Liberty check then holds every
# scaled arc to the block's own arrivals, which also catches a path through an SRAM (derated 10%, not 5%).
EARLY_DERATE = 0.95
LATE_DERATE = 1.05
DELAY_ARCS = {"rising_edge", "falling_edge"}
DELAY_TABLES = ("cell_rise", "cell_fall")
ORDER_TOLERANCE = 0.5                   # ps, the writer rounds to 0.01 and merges table points

TARGET = os.environ.get("CFAR_VIEWS_TARGET", "views")
NOTE = f"/* Clock-to-output tables derated by make {TARGET}: early {EARLY_DERATE}, late {LATE_DERATE}. */\n"
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def short(value):
    """A value as the writer prints it, to 0.01 without trailing zeros."""
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def table_points(table, templates):
    """Every index point of a table, as a dict from variable name to value."""
    template = templates[table["args"][0]]
    variables = [template["attrs"].get(f"variable_{n}") for n in (1, 2)]
    axes = [numbers((table["attrs"].get(f"index_{n}") or template["attrs"].get(f"index_{n}") or ["0"])[0])
            for n in (1, 2)]
    return [{variables[0]: first, variables[1]: second} for first, second in itertools.product(*axes)]


def late_first(pair, templates):
    """The pair ordered late, early: the late arc is at least the early one at every index point of both."""
    def dominates(late, early):
        for kind in DELAY_TABLES:
            late_table = next(group for group in late["groups"] if group["kind"] == kind)
            early_table = next(group for group in early["groups"] if group["kind"] == kind)
            for point in table_points(late_table, templates) + table_points(early_table, templates):
                if lookup(late_table, templates, point) < lookup(early_table, templates, point) - ORDER_TOLERANCE:
                    return False
        return True

    if dominates(pair[0], pair[1]):
        return pair
    if dominates(pair[1], pair[0]):
        return pair[::-1]
    return None


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: derate_liberty.py VIEW.lib ...")
    for path in sys.argv[1:]:
        with open(path) as source:
            text = source.read()
        if "/* Clock-to-output tables derated by make " in text:
            sys.exit(f"derate_liberty: {path} is derated already")
        library = parse(text)["groups"][0]
        templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
        cell = next(group for group in library["groups"] if group["kind"] == "cell")
        pins = [group for group in cell["groups"] if group["kind"] == "pin"]
        pins += [pin for bus in cell["groups"] if bus["kind"] == "bus" for pin in bus["groups"] if pin["kind"] == "pin"]

        # EARLY AND LATE ARCS
        edits = []
        for pin in pins:
            arcs = {}
            for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
                if timing["attrs"].get("timing_type") in DELAY_ARCS:
                    key = (timing["attrs"].get("related_pin"), timing["attrs"].get("timing_type"))
                    arcs.setdefault(key, []).append(timing)
            for (clock, kind), pair in arcs.items():
                ordered = late_first(pair, templates) if len(pair) == 2 else None
                if ordered is None:
                    sys.exit(f"derate_liberty: {pin['args'][0]} has {len(pair)} {kind} arcs from {clock}, "
                             f"not one early and one late")
                for timing, derate in zip(ordered, (LATE_DERATE, EARLY_DERATE)):
                    for table in (group for group in timing["groups"] if group["kind"] in DELAY_TABLES):
                        edits.append((table["spans"]["values"], derate))
        if not edits:
            sys.exit(f"derate_liberty: no clock-to-output arc in {path}")

        # SCALED TABLES
        for (start, end), derate in sorted(edits, reverse=True):
            scaled = NUMBER.sub(lambda match: short(float(match.group()) * derate), text[start:end])
            text = text[:start] + scaled + text[end:]
        header_end = text.index("\n") + 1
        with open(path, "w") as target:
            target.write(text[:header_end] + NOTE + text[header_end:])
        print(f"derate_liberty: {path}: {len(edits)} clock-to-output tables derated")


if __name__ == "__main__":
    main()
