#!/usr/bin/env python3
"""Metal-only patch of a routed layout's netlist towards a newly synthesized one.

Usage: metal_patch.py LAYOUT.v NEW.v DIFFERENCES OUT PREFIX LIBERTY...

DIFFERENCES lists the register inputs at which the equivalence check found the two netlists apart, each with the
leaves of one witness and their values. The leaves whose flip alone ends the difference are kept, and both
netlists are simulated over every value of those, with all other registers and ports at random constants, so that
each changed input gets the exact condition (the select) under which its new function differs from the layout's. A select must be one product of leaves, and the new value under it a constant.
The patch then takes each changed input through one gate, new = select ? value : old, with the value on a tie
pin, and builds the select as a tree of NAND2, NOR2 and INV from the fewest layout nets that are products of its
literals. OUT is a Tcl dict.
"""
import random
import sys

from eco_patch import FUNCTIONS, compile_function, read_liberty, read_netlist, tcl_value

BACKGROUNDS = 4                   # random settings of the leaves outside the select
MAX_LEAVES = 24                   # leaves of one select, enumerated
SEED = 13


# SIMULATION
class Circuit:
    def __init__(self, path, library):
        self.ports, assigns, self.cells = read_netlist(path)
        self.library = library
        self.alias = dict(assigns)
        self.driver = {}
        for name, (master, pins) in list(self.cells.items()):
            if master not in library:
                if pins:
                    raise SystemExit(f"metal_patch: no Liberty cell {master} for {name} in {path}")
                del self.cells[name]
                continue
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, master, pin):
        return self.library[master]["pins"].get(pin.split("[")[0], ("input", None))[0]

    def is_boundary(self, cell):
        entry = self.library[self.cells[cell][0]]
        return entry["sequential"] or any(d == "output" and f is None for d, f in entry["pins"].values())

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {p: n for p, n in pins.items() if self.direction(master, p) != "output"}

    def leaf(self, net):
        """The boundary key of a net that no logic cell drives: a port, a register output or a constant."""
        if net in ("1'b0", "1'h0"):
            return "const:0"
        if net in ("1'b1", "1'h1"):
            return "const:1"
        if net not in self.driver:
            return "port:" + net
        cell, pin = self.driver[net]
        if self.library[self.cells[cell][0]]["sequential"]:
            return f"reg:{cell}"
        if self.is_boundary(cell):
            return f"box:{cell}:{pin}"
        return None

    def evaluate(self, net, leaf_value, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in cache:
                    stack.append(source)
                    continue
                cache[current] = cache[source]
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                cache[current] = leaf_value(key, current)
                stack.pop()
                continue
            cell, pin = self.driver[current]
            inputs = self.inputs(cell)
            missing = [n for n in inputs.values() if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = FUNCTIONS[(self.cells[cell][0], pin)]({p: cache[n] for p, n in inputs.items()})
            stack.pop()
        return cache[net]

    def support(self, net, cache):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current in self.alias:
                source = self.alias[current]
                if source not in cache:
                    stack.append(source)
                    continue
                cache[current] = cache[source]
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                cache[current] = frozenset() if key.startswith("const:") else frozenset([key])
                stack.pop()
                continue
            cell, _ = self.driver[current]
            inputs = list(self.inputs(cell).values())
            missing = [n for n in inputs if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            cache[current] = frozenset().union(*(cache[n] for n in inputs))
            stack.pop()
        return cache[net]


class Patterns:
    """Every value of the enumerated leaves, one pattern a bit, with all other leaves at one random background."""

    def __init__(self, leaves, background=0):
        self.leaves = list(leaves)
        self.width = 1 << len(self.leaves)
        self.mask = (1 << self.width) - 1
        self.background = background
        self.tables = {}
        for index, leaf in enumerate(self.leaves):
            block = 1 << index
            table = ((1 << block) - 1) << block
            period = 2 * block
            while period < self.width:
                table |= table << period
                period *= 2
            self.tables[leaf] = table

    def value(self, key):
        if key == "const:0":
            return 0
        if key == "const:1":
            return self.mask
        if key in self.tables:
            return self.tables[key]
        return self.mask if hash_bit(key, self.background) else 0


class Flips(Patterns):
    """The witness in pattern 0, and in pattern i + 1 the witness with its leaf i flipped."""

    def __init__(self, witness, background=0):
        self.leaves = sorted(witness)
        self.width = len(self.leaves) + 1
        self.mask = (1 << self.width) - 1
        self.background = background
        self.tables = {}
        for index, leaf in enumerate(self.leaves):
            self.tables[leaf] = (self.mask if witness[leaf] else 0) ^ (1 << (index + 1))


def hash_bit(key, round_index):
    return random.Random(f"{SEED}:{round_index}:{key}").getrandbits(1)


def prepare_functions(library, width_mask):
    FUNCTIONS.clear()
    for master, entry in library.items():
        if entry["sequential"]:
            continue
        for pin, (direction, function) in entry["pins"].items():
            if direction != "output" or not function:
                continue
            if function.strip() in ("0", "1"):
                constant = width_mask if function.strip() == "1" else 0
                FUNCTIONS[(master, pin)] = lambda values, constant=constant: constant
            else:
                compiled = compile_function(function)
                FUNCTIONS[(master, pin)] = lambda values, compiled=compiled: compiled(values) & width_mask


# PRODUCT TERMS
def literals(table, patterns):
    """The literals that a function implies, as (leaf, polarity)."""
    found = []
    for leaf in patterns.leaves:
        variable = patterns.tables[leaf]
        if table & ~variable & patterns.mask == 0:
            found.append((leaf, 1))
        elif table & variable == 0:
            found.append((leaf, 0))
    return found


def product(terms, patterns):
    table = patterns.mask
    for leaf, polarity in terms:
        variable = patterns.tables[leaf]
        table &= variable if polarity else ~variable & patterns.mask
    return table


def as_product(table, patterns):
    """The literals of a function that is one product term, or None."""
    if table == 0:
        return None
    terms = literals(table, patterns)
    return terms if product(terms, patterns) == table else None


# DIFFERENCES
def read_differences(path):
    changes = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "input":
                changes.append({"inst": words[1], "pin": words[2], "leaves": {}})
            elif words[0] == "leaf" and len(words) == 4 and words[1] in ("port", "register") \
                    and words[3] in ("0", "1") and changes:
                key = ("reg:" if words[1] == "register" else "port:") + words[2]
                changes[-1]["leaves"][key] = int(words[3])
            else:
                raise SystemExit(f"metal_patch: unread line in {path}: {line.strip()}")
    if not changes:
        raise SystemExit(f"metal_patch: {path} lists no changed input")
    return changes


def make_patch():
    layout_path, new_path, differences_path, out_path, prefix = sys.argv[1:6]
    library = read_liberty(sys.argv[6:])
    layout = Circuit(layout_path, library)
    new = Circuit(new_path, library)
    changes = read_differences(differences_path)

    # Every output pin of a register reads as one leaf, so a register's QN and
    # its stored value are enumerated together.
    def register_value(patterns, circuit):
        def value(key, net):
            if key.startswith("reg:"):
                cell, pin = circuit.driver[net]
                stored = patterns.value(key)
                return ~stored & patterns.mask if pin.startswith("QN") else stored
            return patterns.value(key)
        return value

    # Selects of each changed input over its own witness
    selects = []
    for change in changes:
        inst, pin = change["inst"], change["pin"]
        if inst not in layout.cells or inst not in new.cells:
            raise SystemExit(f"metal_patch: {inst} is not in both netlists")
        old_net = layout.cells[inst][1].get(pin)
        new_net = new.cells[inst][1].get(pin)
        if old_net is None or new_net is None:
            raise SystemExit(f"metal_patch: {inst}/{pin} is not connected in both netlists")
        # A leaf of the witness belongs to the select where flipping it alone ends
        # the difference; the others only completed the witness.
        leaves = set()
        for background in range(BACKGROUNDS):
            flips = Flips(change["leaves"], background)
            prepare_functions(library, flips.mask)
            difference = (new.evaluate(new_net, register_value(flips, new), {})
                          ^ layout.evaluate(old_net, register_value(flips, layout), {}))
            if not difference & 1:
                raise SystemExit(f"metal_patch: the witness of {inst}/{pin} shows no difference")
            leaves |= {leaf for index, leaf in enumerate(flips.leaves) if not difference >> (index + 1) & 1}
        leaves = sorted(leaves)
        if len(leaves) > MAX_LEAVES:
            raise SystemExit(f"metal_patch: the select of {inst}/{pin} reads {len(leaves)} leaves, more than {MAX_LEAVES}")
        found = None
        for background in range(BACKGROUNDS):
            patterns = Patterns(leaves, background)
            prepare_functions(library, patterns.mask)
            new_table = new.evaluate(new_net, register_value(patterns, new), {})
            old_table = layout.evaluate(old_net, register_value(patterns, layout), {})
            difference = new_table ^ old_table
            entry = (difference, new_table & difference, old_table & difference)
            if found is None:
                found = entry
            elif found != entry:
                raise SystemExit(f"metal_patch: the difference at {inst}/{pin} depends on more than the leaves {leaves}")
        difference, new_ones, old_ones = found
        if difference == 0:
            raise SystemExit(f"metal_patch: no difference at {inst}/{pin} over the leaves {leaves}")
        if new_ones not in (0, difference):
            raise SystemExit(f"metal_patch: {inst}/{pin} does not take a constant under its select")
        terms = as_product(difference, patterns)
        if terms is None:
            raise SystemExit(f"metal_patch: the select of {inst}/{pin} is not one product term")
        selects.append({
            "inst": inst, "pin": pin, "old": old_net, "terms": sorted(terms),
            "value": 1 if new_ones else 0,
            "old_under_select": "zero" if old_ones == 0 else "one" if old_ones == difference else "varies",
        })

    # One select tree for each distinct product
    products = sorted({tuple(s["terms"]) for s in selects})
    layout_support = {}
    trees = []
    for index, terms in enumerate(products):
        leaves = sorted({leaf for leaf, _ in terms})
        patterns = Patterns(leaves)
        prepare_functions(library, patterns.mask)
        values = register_value(patterns, layout)
        wanted = set(terms)
        cache = {}

        # Layout nets that are products of the select's literals, or their complements
        candidates = {}
        for net in sorted(set(layout.driver) | set(layout.ports)):
            if net in layout.ports and layout.ports[net] != "input":
                continue
            if net in layout.driver:
                cell = layout.driver[net][0]
                master = layout.cells[cell][0]
                if master.startswith(("TIE", "ICG")) or (layout.is_boundary(cell)
                                                         and not library[master]["sequential"]):
                    continue
            support = layout.support(net, layout_support)
            if not support or not support <= set(leaves):
                continue
            table = layout.evaluate(net, values, cache)
            for polarity, function in ((1, table), (0, ~table & patterns.mask)):
                found = as_product(function, patterns)
                if found and set(found) <= wanted:
                    candidates.setdefault((tuple(sorted(found)), polarity), []).append(net)

        # Fewest nets that cover the literals: most new literals first, then a net that
        # already has the product's polarity, then the fewest literals
        cover = []
        left = set(wanted)
        while left:
            best = max(candidates, key=lambda k: (len(left & set(k[0])), k[1], -len(k[0]), k))
            if not left & set(best[0]):
                missing = " ".join(f"{'' if p else '!'}{leaf}" for leaf, p in sorted(left))
                raise SystemExit(f"metal_patch: no layout net gives {missing}")
            left -= set(best[0])
            nets = candidates[best]
            # A port net is taken only where the layout has no buffered copy of it.
            driven = [n for n in nets if n in layout.driver]
            cover.append({"literals": [f"{'' if p else '!'}{leaf}" for leaf, p in best[0]],
                          "polarity": best[1], "choices": driven or nets})
        trees.append({"terms": terms, "cover": cover, "name": f"{prefix}_select" if len(products) == 1
                      else f"{prefix}_select{index}"})

    # NAND2 and NOR2 in turn: a NAND2 of two products gives a complement, a NOR2 of
    # two complements gives their product again. An inverter mends a lone mismatch.
    gates = []
    terms = []

    def add_gate(kind, pins, output):
        gates.append({"name": output, "type": kind, "pins": pins, "output": output})
        return {"net": output}

    for tree in trees:
        signals = []
        for index, term in enumerate(tree["cover"]):
            name = f"{tree['name']}_term{index}"
            terms.append({"name": name, **term})
            signals.append(({"term": name}, term["polarity"]))
        count = 0
        while len(signals) > 1:
            count += 1
            output = f"{tree['name']}_{count}"
            positive = [s for s in signals if s[1] == 1]
            negative = [s for s in signals if s[1] == 0]
            if len(positive) >= 2:
                pair, kind, result = positive[:2], "NAND2", 0
            elif len(negative) >= 2:
                pair, kind, result = negative[:2], "NOR2", 1
            else:
                signals.remove(negative[0])
                signals.append((add_gate("INV", {"A": negative[0][0]}, output), 1))
                continue
            for signal in pair:
                signals.remove(signal)
            signals.append((add_gate(kind, {"A": pair[0][0], "B": pair[1][0]}, output), result))
        signal, polarity = signals[0]
        if polarity == 0:
            tree["select_n"] = signal
            tree["select"] = add_gate("INV", {"A": signal}, tree["name"])
        elif "net" in signal:
            gates[-1]["name"] = gates[-1]["output"] = tree["name"]
            tree["select"] = {"net": tree["name"]}
        else:
            tree["select"] = signal

    # One gate for each changed input: new = select ? value : old. Where the old input
    # can be 1 under the select, it is gated off by the complement.
    registers = []
    outputs = set()
    for select in selects:
        tree = next(t for t in trees if t["terms"] == tuple(select["terms"]))
        bit = select["inst"].split("$")[0].split(".")[-1].replace("[", "_").replace("]", "")
        output = f"{prefix}_{bit}"
        while output in outputs:
            output += "_"
        outputs.add(output)
        entry = {"inst": select["inst"], "pin": select["pin"], "old": select["old"], "value": select["value"],
                 "select": tree["select"], "output": output}
        if select["old_under_select"] != "zero":
            if "select_n" not in tree:
                tree["select_n"] = add_gate("INV", {"A": tree["select"]}, f"{tree['name']}_n")
            entry["select_n"] = tree["select_n"]
        registers.append(entry)

    patch = {
        "layout": layout_path,
        "new": new_path,
        "selects": [{"name": t["name"], "literals": [f"{'' if p else '!'}{leaf}" for leaf, p in t["terms"]]}
                    for t in trees],
        "terms": terms,
        "gates": gates,
        "registers": registers,
    }
    with open(out_path, "w") as out:
        out.write(tcl_value(patch)[1:-1] + "\n")
    for tree in trees:
        print(f"patch: {tree['name']} is the product of {len(tree['terms'])} literals, "
              f"from {len(tree['cover'])} layout nets")
        for term in tree["cover"]:
            print(f"patch:   {' '.join(term['literals'])} from {len(term['choices'])} equal nets "
                  f"({'true' if term['polarity'] else 'complement'})")
    print(f"patch: {len(gates)} gates for the selects, {len(registers)} inputs changed: "
          + ", ".join(f"{r['inst']}/{r['pin']} = {r['value']}" for r in registers))


def main():
    sys.setrecursionlimit(10000)
    try:
        make_patch()
    except SystemExit as stop:
        if stop.code not in (None, 0):
            print(stop, file=sys.stderr)
            sys.exit(1)


if __name__ == "__main__":
    main()
