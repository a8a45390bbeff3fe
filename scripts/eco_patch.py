#!/usr/bin/env python3
"""Functional patch of a routed layout's netlist towards a newly synthesized one.

Usage: eco_patch.py LAYOUT.v NEW.v OUT LIBERTY...

Registers, clock gates, macros and ports bound the logic. Both netlists are simulated on the same random values
at those bounds, so that every net gets a signature of its function. A register of the new netlist is new when
the layout has no register of its name, and changed when one of its data or enable inputs has another signature
than in the layout or reads a new register. An output whose function differs is changed at its port buffer's
input. The cones of both are copied from the new netlist, down to nets whose
function the layout already has, over the same registers and ports (taken there, or through an inverter where
the layout has the complement). Nets that are almost constant over the patterns are never taken, since their
signatures say too little. OUT is a Tcl dict, or JSON where its name ends in .json.
"""
import gzip
import hashlib
import json
import random
import re
import sys
import threading
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
MIN_ONES = 64                     # a signature with fewer ones or zeros is not matched
CHOICES = 64                      # equal nets offered to the layout, which takes the nearest
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body.split("\n    }")[0])
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            for bus in re.finditer(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*(\w+)", body[bus.end():bus.end() + 2000])
                pins[bus.group(1)] = (direction.group(1) if direction else "input", None)
            cells.setdefault(name, {"sequential": sequential, "pins": pins})
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return eval("lambda v: " + expression)


# NETLISTS
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
    body = text[header.end():]
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (unescape(n) for n in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    assigns = [(unescape(a), unescape(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
    cells = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for master, name, pins in re.findall(r"^\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign", "module", "endmodule", "reg"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(b) for b in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = unescape(net)
        cells[unescape(name)] = (master, connections)
    return ports, assigns, cells


def boundary_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


class Netlist:
    def __init__(self, path, library):
        self.ports, assigns, self.cells = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in list(self.cells.items()):
            if master not in library:
                if pins:
                    raise SystemExit(f"eco_patch: no Liberty cell {master} for {name} in {path}")
                del self.cells[name]
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = dict(assigns)
        self.values = {}
        self.supports = {}

    def direction(self, master, pin):
        return self.library[master]["pins"].get(pin.split("[")[0], ("input", None))[0]

    def is_boundary(self, cell):
        master = self.cells[cell][0]
        entry = self.library[master]
        if entry["sequential"]:
            return True
        return any(d == "output" and f is None for d, f in entry["pins"].values())

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {p: n for p, n in pins.items() if self.direction(master, p) != "output"}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'h0"):
                self.values[current] = 0
            elif current in ("1'b1", "1'h1"):
                self.values[current] = MASK
            elif current in self.alias:
                source = self.alias[current]
                if source not in self.values:
                    stack.append(source)
                    continue
                self.values[current] = self.values[source]
            elif current not in self.driver:
                self.values[current] = boundary_value("port:" + current)
            else:
                cell, pin = self.driver[current]
                if self.is_boundary(cell):
                    self.values[current] = boundary_value(f"reg:{cell}:{pin}")
                else:
                    inputs = self.inputs(cell)
                    missing = [n for n in inputs.values() if n not in self.values]
                    if missing:
                        stack.extend(missing)
                        continue
                    master = self.cells[cell][0]
                    function = FUNCTIONS[(master, pin)]
                    self.values[current] = function({p: self.values[n] for p, n in inputs.items()}) & MASK
            stack.pop()
        return self.values[net]


    def support(self, net):
        """The bounds that a net's function reads: register pins, ports and constants."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in self.supports:
                    stack.append(source)
                    continue
                self.supports[current] = self.supports[source]
            elif current not in self.driver:
                self.supports[current] = frozenset() if current.startswith("1'") else frozenset(["port:" + current])
            else:
                cell, pin = self.driver[current]
                if self.is_boundary(cell):
                    self.supports[current] = frozenset([f"reg:{cell}:{pin}"])
                else:
                    inputs = list(self.inputs(cell).values())
                    missing = [n for n in inputs if n not in self.supports]
                    if missing:
                        stack.extend(missing)
                        continue
                    self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]


FUNCTIONS = {}


def informative(signature):
    ones = bin(signature).count("1")
    return MIN_ONES <= ones <= PATTERNS - MIN_ONES


def shared_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return length


def tcl_value(value):
    """A Tcl list or dict that reads back as the value."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(k)} {tcl_value(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(v) for v in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    if any(c in text for c in "{}\\") or not text:
        if "\\" in text or "{" in text or "}" in text:
            raise SystemExit(f"eco_patch: name {text!r} cannot be written for Tcl")
        return "{}"
    return "{" + text + "}"


# PATCH
def make_patch():
    layout_path, new_path, out_path = sys.argv[1:4]
    library = read_liberty(sys.argv[4:])
    for master, entry in library.items():
        for pin, (direction, function) in entry["pins"].items():
            if direction == "output" and function and not entry["sequential"]:
                FUNCTIONS[(master, pin)] = compile_function(function)
    layout = Netlist(layout_path, library)
    new = Netlist(new_path, library)

    # Functions that the layout already has
    known = {}
    for net, (cell, pin) in sorted(layout.driver.items()):
        master = layout.cells[cell][0]
        if layout.is_boundary(cell) and not layout.library[master]["sequential"]:
            continue
        signature = layout.value(net)
        if not informative(signature):
            continue
        rank = 0 if layout.is_boundary(cell) else 1 if not master.startswith("BUF") else 2
        known.setdefault(signature, []).append((rank, cell, pin, net))
    for candidates in known.values():
        candidates.sort()

    def match(signature, support):
        found = [(cell, pin) for _, cell, pin, net in known.get(signature, [])
                 if net not in layout.ports and layout.support(net) == support]
        return found[:CHOICES]

    def reference(net):
        if net in ("1'b0", "1'h0"):
            return {"const": "0"}
        if net in ("1'b1", "1'h1"):
            return {"const": "1"}
        if net not in new.driver:
            return {"port": net}
        cell, pin = new.driver[net]
        master = new.cells[cell][0]
        if new.is_boundary(cell):
            if not new.library[master]["sequential"]:
                return {"const": "1" if new.value(net) else "0"}
            if cell in layout.cells:
                return {"inst": cell, "pin": pin}
            return {"net": net}
        signature = new.value(net)
        if informative(signature):
            support = new.support(net)
            for complement in (0, MASK):
                found = match(signature ^ complement, support)
                if found:
                    ref = {"inst": found[0][0], "pin": found[0][1]}
                    if complement:
                        ref["invert"] = True
                    if len(found) > 1:
                        ref["choices"] = [list(choice) for choice in found]
                    return ref
        return {"net": net}

    def in_layout(key):
        kind, name = key.split(":")[:2]
        return name in layout.cells if kind == "reg" else name in layout.ports

    # Registers, gates and macros whose data or enable inputs differ. A change that only a new register can
    # make may hide behind a rare condition, which the patterns can miss, so reading a new register counts too.
    added = []
    changed = {}
    for cell in sorted(new.cells):
        master = new.cells[cell][0]
        if not new.library[master]["sequential"] and not master.startswith("fakeram"):
            continue
        if cell not in layout.cells:
            added.append(cell)
            continue
        old_inputs = layout.inputs(cell)
        for pin, net in new.inputs(cell).items():
            if pin in CLOCK_PINS or pin in SCAN_PINS:
                continue
            if pin not in old_inputs or layout.value(old_inputs[pin]) != new.value(net) \
                    or any(not in_layout(key) for key in new.support(net)):
                changed.setdefault(cell, []).append(pin)
    # An output that changes takes its new cone at the input of its port buffer.
    changed_ports = {}
    for port, kind in new.ports.items():
        if kind == "output" and port in new.driver and port in layout.ports:
            if not port.startswith("scan_out") and (layout.value(port) != new.value(port)
                                                    or any(not in_layout(k) for k in new.support(port))):
                buffer = layout.driver.get(port, ("", ""))[0]
                if not buffer or not layout.cells[buffer][0].startswith("BUF"):
                    raise SystemExit(f"eco_patch: output {port} changes and has no port buffer in the layout")
                changed_ports[port] = buffer

    # Patch cells: the new cones down to functions that the layout has
    patch_cells = set()
    units = {}
    seeds = [(cell, [n for p, n in new.inputs(cell).items() if p not in CLOCK_PINS]) for cell in added]
    seeds += [(cell, [new.inputs(cell)[p] for p in pins]) for cell, pins in changed.items()]
    seeds += [(new.driver[port][0], [port]) for port in sorted(changed_ports)]
    seen = set()
    for seed, nets in seeds:
        unit = seed.split(".")[0]
        units.setdefault(seed, unit)
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if "net" not in reference(net):
                continue
            cell, _ = new.driver[net]
            if new.is_boundary(cell):
                continue
            patch_cells.add(cell)
            units.setdefault(cell, unit)
            stack.extend(new.inputs(cell).values())

    def describe(cell):
        master, pins = new.cells[cell]
        connections = {}
        for pin, net in pins.items():
            if new.direction(master, pin) == "output":
                connections[pin] = {"net": net}
            elif not (pin in CLOCK_PINS and cell in added):
                connections[pin] = reference(net)
        return {"name": cell, "master": master, "pins": connections}

    def clock_root(net):
        while net in new.driver:
            cell, _ = new.driver[net]
            net = new.inputs(cell).get("CLK", "")
        return net

    clocks = {}
    for cell in added:
        pins = new.cells[cell][1]
        for pin in CLOCK_PINS & set(pins):
            net = pins[pin]
            driver = new.driver.get(net)
            siblings = [c for c, p in new.loads[net] if p in CLOCK_PINS and c in layout.cells and c != cell]
            siblings.sort(key=lambda c: (-shared_prefix(c, cell), c))
            clocks[cell] = {
                "gate": driver[0] if driver else "",
                "root": clock_root(net),
                "siblings": siblings[:64],
            }

    patch = {
        "layout": layout_path,
        "new": new_path,
        "registers_added": added,
        "registers_changed": sorted(changed),
        "cells": [describe(c) for c in sorted(patch_cells)] + [describe(c) for c in added],
        "reconnect": [
            {"inst": cell, "pin": pin, "ref": reference(new.inputs(cell)[pin])}
            for cell in sorted(changed) for pin in changed[cell]
        ] + [
            {"inst": changed_ports[port], "pin": "A", "ref": reference(port)}
            for port in sorted(changed_ports)
        ],
        "clocks": clocks,
        "units": units,
    }
    with open(out_path, "w") as out:
        if out_path.endswith(".json"):
            json.dump(patch, out, indent=1)
        else:
            out.write(tcl_value(patch)[1:-1] + "\n")
    inverted = sum(1 for c in patch["cells"] for r in c["pins"].values() if r.get("invert"))
    print(f"patch: {len(added)} registers and gates added, {len(changed)} changed, {len(changed_ports)} outputs changed, "
          f"{len(patch_cells)} logic cells, {len(patch['reconnect'])} pins reconnected, "
          f"{inverted} inputs taken through an inverter")


def main():
    status = []

    def run():
        try:
            make_patch()
            status.append(0)
        except SystemExit as stop:
            print(stop, file=sys.stderr)
            status.append(1)

    threading.stack_size(256 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)


if __name__ == "__main__":
    main()
