#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF"""

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEF_COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\b")
VERILOG_INSTANCE = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(", re.S)
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class NotUnderstood(Exception):
    pass


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise NotUnderstood("no COMPONENTS section")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = DEF_COMPONENT.match(statement)
        if not match:
            raise NotUnderstood(f"component '{statement[:80]}'")
        masters.append(match.group(2))
    if len(masters) != declared:
        raise NotUnderstood(f"COMPONENTS declares {declared} and holds {len(masters)}")
    return masters


def verilog_masters(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = []
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.split()[0] in VERILOG_KEYWORDS:
            continue
        match = VERILOG_INSTANCE.match(statement)
        if not match:
            raise NotUnderstood(f"statement '{' '.join(statement.split())[:80]}'")
        masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    path = Path(args.layout)
    print(f"slvt_share: reading {path}", flush=True)
    if not path.is_file():
        print(f"slvt_share: FAIL, missing {path}")
        return 1
    try:
        text = path.read_text()
        masters = def_masters(text) if path.suffix == ".def" else verilog_masters(text)
    except (NotUnderstood, UnicodeDecodeError) as error:
        print(f"slvt_share: FAIL, {path} not understood: {error}")
        return 1

    # Count standard cells by threshold voltage
    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            others += 1
        elif not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    print(f"slvt_share: {total} standard cells ({counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT), "
          f"{others} other instances, taps, fill and decap left out")
    if total == 0:
        print("slvt_share: FAIL, no standard cells found")
        return 1

    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT share {share:.1f}% (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
