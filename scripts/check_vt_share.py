#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  vt share: {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist")
parser.add_argument("netlist", nargs="?", default="build/tsmux/final.v")
args = parser.parse_args()

# Read the netlist
path = Path(args.netlist)
if not path.is_file():
    verdict(False, f"missing {path}")
print(f"vt share: reading {path}")
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.DOTALL)
modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
if len(modules) != 1:
    verdict(False, f"{path} holds {len(modules)} modules, and only a flat netlist of one is read")

# Count the cells by threshold flavour
counts = {"L": 0, "R": 0, "SL": 0}
physical = 0
macros = 0
unknown = {}
for statement in text.split(";"):
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
    if not match or match.group(1) in KEYWORDS:
        continue
    master = match.group(1)
    flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if master.startswith(PHYSICAL):
        physical += 1
    elif flavour:
        counts[flavour.group(1)] += 1
    elif master.startswith(MACROS):
        macros += 1
    else:
        unknown[master] = unknown.get(master, 0) + 1
if unknown:
    listed = ", ".join(f"{master} ({count})" for master, count in sorted(unknown.items())[:5])
    verdict(False, f"{sum(unknown.values())} instances of masters of no known flavour: {listed}")
cells = sum(counts.values())
if cells == 0:
    verdict(False, f"no standard cells found in {path}")

# Report and judge
for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    print(f"vt share: {name:4s} {counts[flavour]:7d} cells  {100.0 * counts[flavour] / cells:5.1f}%")
print(f"vt share: {cells} standard cells counted, without {physical} tap, fill or decap cells and {macros} macros")
share = 100.0 * counts["SL"] / cells
verdict(share <= LIMIT_PCT, f"SLVT {share:.1f}% of {cells} cells (limit {LIMIT_PCT:.0f}%)")
