#!/usr/bin/env python3
"""Banned instance count"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NOT_INSTANCES = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam", "defparam"}


def read_list(path):
    names = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    names = {name for name in names if name}
    if not names:
        raise SystemExit(f"count_banned: {path} lists no cell")
    return names


def def_masters(path):
    """{instance: master} of the COMPONENTS section."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"count_banned: {path} has no COMPONENTS section")
    masters = {}
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise SystemExit(f"count_banned: {path}: cannot read component {statement.strip()[:80]!r}")
        masters[words[1]] = words[2]
    if len(masters) != int(section.group(1)):
        raise SystemExit(f"count_banned: {path} declares {section.group(1)} components and holds {len(masters)}")
    return masters


def netlist_masters(path, top):
    """{instance: master} of the module top, without descending into other modules."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = dict(re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S))
    if top not in modules:
        raise SystemExit(f"count_banned: {path} has no module {top} (it has {', '.join(sorted(modules))})")
    masters = {}
    for statement in modules[top].split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match or match.group(1) in VERILOG_WORDS:
            continue
        masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def own_instances(masters):
    """Instances of the level itself: standard cells with a logic function."""
    return {name: master for name, master in masters.items() if STANDARD_CELL.search(master) and not NOT_INSTANCES.match(master)}


def report(label, masters, banned):
    own = own_instances(masters)
    counts = Counter(master for master in own.values() if master in banned)
    total = sum(counts.values())
    print(f"count_banned: {label}: {len(own)} own instances, {total} banned")
    for master, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {master:28s} {count}")
    return counts, own


def main():
    parser = argparse.ArgumentParser(description="Count a level's own instances of banned cells.")
    parser.add_argument("--list", required=True, help="banned cells, one a line")
    parser.add_argument("--def", dest="def_file", help="the level's DEF")
    parser.add_argument("--netlist", help="the level's Verilog netlist")
    parser.add_argument("--top", help="the level's module (default: the DEF's design, else the netlist's first module)")
    parser.add_argument("--zero", action="store_true", help="fail unless no banned instance is left")
    arguments = parser.parse_args()
    if not (arguments.def_file or arguments.netlist):
        parser.error("give --def, --netlist or both")

    banned = read_list(arguments.list)
    print(f"count_banned: {len(banned)} banned cells from {arguments.list}")
    results = []

    # Count in the DEF
    top = arguments.top
    if arguments.def_file:
        design = re.search(r"^DESIGN\s+(\S+)\s*;", Path(arguments.def_file).read_text(errors="replace")[:20000], re.M)
        top = top or (design.group(1) if design else None)
        results.append(report(arguments.def_file, def_masters(arguments.def_file), banned))

    # Count in the netlist
    if arguments.netlist:
        if not top:
            first = re.search(r"\bmodule\s+(\S+?)\s*[(;]", Path(arguments.netlist).read_text())
            top = first.group(1) if first else None
        results.append(report(f"{arguments.netlist} ({top})", netlist_masters(arguments.netlist, top), banned))

    # Compare the two views
    failed = False
    if len(results) == 2:
        (def_counts, def_own), (net_counts, net_own) = results
        if def_counts != net_counts or len(def_own) != len(net_own):
            print(f"count_banned: FAIL: the DEF and the netlist differ ({sum(def_counts.values())} and "
                  f"{sum(net_counts.values())} banned, {len(def_own)} and {len(net_own)} instances)")
            failed = True
    left = sum(results[0][0].values())
    if arguments.zero and left:
        print(f"count_banned: FAIL: {left} banned instances are left")
        failed = True
    if not failed:
        print(f"count_banned: {left} banned instances" + (", as required" if arguments.zero else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
