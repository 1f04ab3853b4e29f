#!/usr/bin/env python3
"""Changed instance count of an ECO"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NOT_INSTANCES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
REPLACEMENT = re.compile(r"^(.*)_kit_\d+$")
RULE = """\
An instance is a standard cell with a logic function. Fill, decap and tap
cells, macros and partitions are not counted. The share counts the frozen
instances that are not banned and were resized, moved or removed, and every
added instance that is not the replacement of a banned cell, over the frozen
instances that are not banned. A replacement keeps the banned instance's
name, or takes that name followed by _kit_ and a number.
"""
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def read_list(path):
    names = {line.split("#")[0].strip() for line in Path(path).read_text().splitlines()}
    names.discard("")
    if not names:
        raise SystemExit(f"count_changed: FAIL, {path} lists no cell")
    return names


def read_def(path):
    """{instance: (master, x, y, orientation)} of the level's own instances, in microns."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise SystemExit(f"count_changed: FAIL, {path} has no UNITS line")
    scale = int(units.group(1))
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"count_changed: FAIL, {path} has no COMPONENTS section")
    instances = {}
    total = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"count_changed: FAIL, {path}: cannot read component {statement.strip()[:80]!r}")
        total += 1
        name, master = words[1].replace("\\", ""), words[2]
        if not STANDARD_CELL.search(master) or NOT_INSTANCES.match(master):
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            raise SystemExit(f"count_changed: FAIL, {path}: {name} is not placed")
        instances[name] = (master, int(placement.group(2)) / scale, int(placement.group(3)) / scale,
                           placement.group(4))
    if total != int(section.group(1)):
        raise SystemExit(f"count_changed: FAIL, {path} declares {section.group(1)} components and holds {total}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULE,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--list", required=True, help="banned cells, one a line")
    parser.add_argument("--frozen", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--limit", type=float, default=4.0, help="largest share of other instances changed, in percent")
    parser.add_argument("--show", type=int, default=10, help="changed instances to list by kind")
    arguments = parser.parse_args()

    banned_cells = read_list(arguments.list)
    print(f"count_changed: reading {arguments.frozen}")
    frozen = read_def(arguments.frozen)
    print(f"count_changed: reading {arguments.eco}")
    eco = read_def(arguments.eco)

    banned_frozen = {name for name, cell in frozen.items() if cell[0] in banned_cells}
    others = {name: cell for name, cell in frozen.items() if name not in banned_frozen}
    if not others:
        raise SystemExit("count_changed: FAIL, the frozen layout has no instance that is not banned")

    # Sort the other frozen instances by what became of them
    changes = {"resized": [], "moved": [], "removed": []}
    for name, (master, x, y, orientation) in sorted(others.items()):
        if name not in eco:
            changes["removed"].append(name)
        elif eco[name][0] != master:
            changes["resized"].append(name)
        elif eco[name][1:] != (x, y, orientation):
            changes["moved"].append(name)

    # Sort the added instances into replacements and others
    replacements = []
    added = []
    for name in sorted(set(eco) - set(frozen)):
        match = REPLACEMENT.match(name)
        if match and match.group(1) in banned_frozen:
            replacements.append(name)
        else:
            added.append(name)
    changes["added"] = added
    replacements += sorted(name for name in banned_frozen if name in eco)

    # Banned cells before and after
    before = Counter(frozen[name][0] for name in banned_frozen)
    after = Counter(cell[0] for cell in eco.values() if cell[0] in banned_cells)
    for master in sorted(set(before) | set(after)):
        print(f"count_changed: {master:28s} {before[master]:6d} frozen, {after[master]:6d} left")
    print(f"count_changed: {len(banned_frozen)} banned instances frozen, {sum(after.values())} left, "
          f"{len(replacements)} replacement cells")

    changed = sum(len(names) for names in changes.values())
    share = 100.0 * changed / len(others)
    for kind, names in changes.items():
        shown = ", ".join(names[:arguments.show]) + (" ..." if len(names) > arguments.show else "")
        print(f"count_changed: {len(names):6d} {kind}" + (f": {shown}" if names else ""))
    print(f"count_changed: {changed} of {len(others)} other instances changed, {share:.2f}% "
          f"(at most {arguments.limit:g}%)")

    failures = []
    if after:
        failures.append(f"{sum(after.values())} banned instances are left")
    if share > arguments.limit:
        failures.append(f"{share:.2f}% of other instances changed, above {arguments.limit:g}%")
    if failures:
        print("count_changed: FAIL: " + "; ".join(failures))
        return 1
    print("count_changed: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
