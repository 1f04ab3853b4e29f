#!/usr/bin/env python3
"""Updated ASAP7 kit"""

import argparse
import concurrent.futures
import gzip
import itertools
import re
import sys
from pathlib import Path

CAPACITANCE_SCALE = 1.10
SCALED_METALS = range(2, 6)
SCALED_LAYERS = {f"M{number}" for number in SCALED_METALS}
FOUR_INPUTS = 4


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


# Boolean functions of Liberty

class Expression:
    """A Liberty function, parsed into a tree that can be evaluated for given inputs."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&+|^]", text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            raise ValueError(f"cannot read function {text!r}")
        self.position = 0
        self.inputs = []
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and(self):
        terms = [self.parse_not()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^", "'")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected {token!r}")
        if token not in self.inputs:
            self.inputs.append(token)
        return ("var", token)

    def value(self, values, node=None):
        kind, body = node or self.tree
        if kind == "var":
            return values[body]
        if kind == "const":
            return body
        results = [self.value(values, child) for child in body]
        if kind == "not":
            return 1 - results[0]
        if kind == "and":
            return int(all(results))
        if kind == "or":
            return int(any(results))
        return sum(results) % 2


def truth_table(expression, inputs):
    """Bit r of the result is the function at row r, where bit i of r is inputs[i]."""
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> index) & 1 for index, name in enumerate(inputs)}
        table |= expression.value(values) << row
    return table


def support(table, count):
    used = []
    for index in range(count):
        for row in range(1 << count):
            if not row >> index & 1 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                used.append(index)
                break
    return used


def cofactor(table, count, held, level):
    """The table with every input in held forced to level, still over all count inputs."""
    result = 0
    for row in range(1 << count):
        source = row
        for index in held:
            source = source | 1 << index if level else source & ~(1 << index)
        result |= (table >> source & 1) << row
    return result


def read_once(table, count, indices):
    """A tree of 'and' and 'or' over uninverted inputs, each used once, that gives table, or None."""
    if len(indices) == 1:
        single = sum(1 << row for row in range(1 << count) if row >> indices[0] & 1)
        return ("var", indices[0]) if table == single else None
    first, rest = indices[0], indices[1:]
    for size in range(len(rest)):
        for chosen in itertools.combinations(rest, size):
            left = [first, *chosen]
            right = [index for index in rest if index not in chosen]
            for operator, level in (("and", 1), ("or", 0)):
                left_table = cofactor(table, count, right, level)
                right_table = cofactor(table, count, left, level)
                joined = left_table & right_table if operator == "and" else left_table | right_table
                if joined != table:
                    continue
                left_tree = read_once(left_table, count, left)
                right_tree = read_once(right_table, count, right)
                if left_tree and right_tree:
                    return (operator, [left_tree, right_tree])
    return None


def operators(tree):
    kind, body = tree
    return set() if kind == "var" else {kind}.union(*(operators(child) for child in body))


def formula(tree, names):
    kind, body = tree
    if kind == "var":
        return names[body]
    parts = [formula(child, names) for child in body]
    parts = [f"({part})" if child[0] not in ("var", kind) else part for part, child in zip(parts, body)]
    return (" * " if kind == "and" else " + ").join(parts)


def compound_form(function):
    """The uninverted read-once AND-OR form of an inverting four-input function, or None."""
    expression = Expression(function)
    inputs = expression.inputs
    if len(inputs) != FOUR_INPUTS:
        return None
    table = truth_table(expression, inputs)
    if len(support(table, len(inputs))) != FOUR_INPUTS:
        return None
    inverse = ~table & ((1 << (1 << FOUR_INPUTS)) - 1)
    tree = read_once(inverse, FOUR_INPUTS, list(range(FOUR_INPUTS)))
    if tree is None or operators(tree) != {"and", "or"}:
        return None
    return f"!({formula(tree, inputs)})"


# Liberty reading

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{')
PIN_START = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'\b(direction|function|max_capacitance)\s*:\s*(?:"([^"]*)"|([^;]*))\s*;')
STATE_GROUP = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")


def read_cells(path):
    """{cell: {'pins': {pin: {attribute: value}}, 'state': bool}} of one Liberty file."""
    cells = {}
    depth = 0
    cell = pin = None
    cell_depth = pin_depth = None
    with open_text(path) as source:
        for line in source:
            match = CELL_START.match(line)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), {"pins": {}, "state": False})
                cell_depth = depth
            elif cell is not None:
                match = PIN_START.match(line)
                if match and pin is None and depth == cell_depth + 1:
                    pin = cell["pins"].setdefault(match.group(1), {})
                    pin_depth = depth
                    rest = line[match.end():]
                elif STATE_GROUP.match(line) and depth == cell_depth + 1:
                    cell["state"] = True
                    rest = ""
                else:
                    rest = line if pin is not None and depth == pin_depth + 1 else ""
                for found in ATTRIBUTE.finditer(rest):
                    pin[found.group(1)] = (found.group(2) if found.group(2) is not None else found.group(3)).strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if depth != 0:
        raise ValueError(f"{path}: unbalanced braces")
    return cells


def classify(path):
    """Banned four-input compound cells and buffers with their drive, of one Liberty file."""
    cells = read_cells(path)
    compounds = {}
    buffers = {}
    for name, cell in cells.items():
        outputs = {pin: data for pin, data in cell["pins"].items() if data.get("direction") == "output"}
        inputs = [pin for pin, data in cell["pins"].items() if data.get("direction") == "input"]
        if cell["state"] or len(outputs) != 1:
            continue
        (output,) = outputs.values()
        function = output.get("function")
        if not function:
            continue
        form = compound_form(function)
        if form:
            compounds[name] = form
        elif len(inputs) == 1 and re.sub(r"[\s()]", "", function) == inputs[0]:
            if "max_capacitance" not in output:
                raise ValueError(f"{path}: buffer {name} has no max_capacitance")
            buffers[name] = float(output["max_capacitance"])
    # Read drive as the output's max_capacitance, which the kit scales with the
    # name's drive suffix (23.04 fF at xp67, 92.16 fF at x2). The class is
    # empty when every buffer has one drive, since banning all would leave none.
    weakest = {}
    if len(set(buffers.values())) > 1:
        lowest = min(buffers.values())
        weakest = {name: drive for name, drive in buffers.items() if drive == lowest}
    return path, compounds, weakest, len(cells)


# Liberty writing

def replace_file(target, text):
    """Writes beside target and renames, so that a reader never sees half a file."""
    partial = Path(f"{target}.partial")
    partial.write_text(text)
    partial.replace(target)


def write_liberty(source, target, banned):
    depth = 0
    cell_depth = None
    partial = Path(f"{target}.partial")
    with open_text(source) as reader, open(partial, "w") as writer:
        for line in reader:
            match = CELL_START.match(line)
            if match and cell_depth is None and match.group(1) in banned:
                writer.write(line)
                writer.write("    dont_use : true;\n")
                cell_depth = depth
                depth += line.count("{") - line.count("}")
                continue
            if cell_depth is not None and depth == cell_depth + 1 and re.match(r"^\s*dont_use\s*:", line):
                depth += line.count("{") - line.count("}")
                continue
            writer.write(line)
            depth += line.count("{") - line.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell_depth = None
    partial.replace(target)
    return target


def liberty_name(source):
    name = Path(source).name
    return name[:-3] if name.endswith(".gz") else name


# Layer RC for the flow

def write_layer_rc(source, target):
    scaled = 0
    lines = ["# Layer RC of the updated kit\n"]
    for line in Path(source).read_text().splitlines(keepends=True):
        words = line.split()
        if not words or words[0] not in ("set_layer_rc", "set_wire_rc") or "-capacitance" not in words:
            lines.append(line)
            continue
        # Scale the unrouted-wire estimates too, since both levels route signals mostly on M2 to M5.
        if words[0] == "set_layer_rc" and words[words.index("-layer") + 1] not in SCALED_LAYERS:
            lines.append(line)
            continue
        position = words.index("-capacitance") + 1
        words[position] = f"{float(words[position]) * CAPACITANCE_SCALE:.5E}"
        lines.append(" ".join(words) + "\n")
        scaled += 1
    if scaled != len(SCALED_LAYERS) + 2:
        raise ValueError(f"{source}: expected {len(SCALED_LAYERS)} layers and 2 wire estimates, scaled {scaled}")
    replace_file(target, "".join(lines))
    return scaled


# Extraction rules for sign-off
#
# OpenRCX pattern rules hold one table for each wire layer ("Metal N") and
# each surrounding: OVER k (a plane on layer k below, 0 is the substrate),
# UNDER k (a plane above), OVER i UNDER j (both), DIAGUNDER k (a diagonal
# neighbour on layer k above) and RESOVER (resistance). A row of the
# capacitance tables is spacing, coupling to the same-layer neighbour at that
# spacing, fringe to the planes above and below (for DIAGUNDER, the coupling
# to the diagonal neighbour), then resistance. Every capacitance that a wire
# on M2 to M5 sees is in that wire's own tables, so the second and third
# columns of those tables are scaled, and RESOVER and the resistance column
# are kept. M1 and M6 and above keep their tables, including their own fringe
# to planes on M2 to M5.

RULE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")


def write_rules(source, target):
    scaled_rows = 0
    layer = table = None
    in_rows = False
    lines = []
    for line in Path(source).read_text().splitlines(keepends=True):
        header = RULE_HEADER.match(line)
        if header:
            layer, table = int(header.group(1)), header.group(2)
            in_rows = False
        elif line.startswith("DIST count"):
            in_rows = True
        elif line.startswith("END DIST"):
            in_rows = False
        elif in_rows and layer in SCALED_METALS and table != "RESOVER":
            values = line.split()
            if len(values) != 4:
                raise ValueError(f"{source}: a row of Metal {layer} {table} has {len(values)} columns: {line.strip()}")
            for column in (1, 2):
                values[column] = f"{float(values[column]) * CAPACITANCE_SCALE:g}"
            line = " ".join(values) + "\n"
            scaled_rows += 1
        lines.append(line)
    if scaled_rows == 0:
        raise ValueError(f"{source}: no capacitance row of M2 to M5 found")
    replace_file(target, "".join(lines))
    return scaled_rows


def main():
    parser = argparse.ArgumentParser(description="Derive the updated kit into a build folder.")
    parser.add_argument("--out", required=True, help="folder of the updated kit")
    parser.add_argument("--layer-rc", required=True, help="the platform's setRC.tcl")
    parser.add_argument("--rules", required=True, help="the platform's OpenRCX rules")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("libs", nargs="+", help="Liberty files to derive")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    (out / "lib").mkdir(parents=True, exist_ok=True)
    list_file = out / "banned_cells.txt"
    list_file.unlink(missing_ok=True)

    # Classify every library
    print(f"derive_kit: reading {len(arguments.libs)} Liberty files", flush=True)
    compounds = {}
    weakest = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        for path, found_compounds, found_weakest, cell_count in pool.map(classify, arguments.libs):
            print(f"derive_kit: {Path(path).name}: {cell_count} cells, {len(found_compounds)} four-input compound, "
                  f"{len(found_weakest)} weakest buffers", flush=True)
            compounds.update(found_compounds)
            weakest.update(found_weakest)

    # Print the banned set
    print(f"derive_kit: inverting four-input AND-OR and OR-AND cells ({len(compounds)}):")
    for name in sorted(compounds):
        print(f"  {name:28s} {compounds[name]}")
    print(f"derive_kit: buffers of the lowest drive ({len(weakest)}), by the output's max_capacitance in fF:")
    for name in sorted(weakest):
        print(f"  {name:28s} {weakest[name]:g}")
    empty = [label for label, found in (("four-input compound cells", compounds), ("weakest buffers", weakest)) if not found]
    if empty:
        print(f"derive_kit: FAIL: no {' and no '.join(empty)} found; the banned set cannot be right", file=sys.stderr)
        return 1
    banned = set(compounds) | set(weakest)

    # Write Liberty with dont_use
    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(write_liberty, path, out / "lib" / liberty_name(path), banned) for path in arguments.libs]
        for job in jobs:
            print(f"derive_kit: wrote {job.result()}", flush=True)

    # Write layer RC and extraction rules
    scaled = write_layer_rc(arguments.layer_rc, out / "setRC.tcl")
    print(f"derive_kit: wrote {out / 'setRC.tcl'} ({scaled} capacitances scaled by {CAPACITANCE_SCALE})")
    rows = write_rules(arguments.rules, out / "rcx_patterns.rules")
    print(f"derive_kit: wrote {out / 'rcx_patterns.rules'} ({rows} rows of M2 to M5 scaled by {CAPACITANCE_SCALE})")

    # Write the list last, so that make redoes a run that stopped early
    replace_file(list_file, "".join(f"{name}\n" for name in sorted(banned)))
    print(f"derive_kit: wrote {list_file} ({len(banned)} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
