#!/usr/bin/env python3
# Starting utilization of the floorplan

import argparse
import re
import subprocess
import sys
from pathlib import Path

TARGET_PCT = 56.0
TOLERANCE_PCT = 0.5
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor"}


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  utilization: {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Synthesized cells and macros over the core area")
parser.add_argument("--netlist", default="build/tsmux/synth.v", help="synthesized netlist")
parser.add_argument("--def", dest="def_file", default="build/tsmux/floorplan.def", help="floorplan DEF")
args = parser.parse_args()

# Find the LEF views that the flow reads
try:
    listing = subprocess.run(["tclsh"], input="source flow/settings.tcl\nputs [concat $cell_lefs $macro_lefs]\n",
                             capture_output=True, text=True, timeout=60)
except (OSError, subprocess.TimeoutExpired) as error:
    verdict(False, f"cannot read the LEF list from the flow settings ({error})")
lefs = [Path(name) for name in listing.stdout.split()]
if listing.returncode != 0 or not lefs:
    verdict(False, f"cannot read the LEF list from the flow settings: {listing.stderr.strip()}")
for path in lefs + [Path(args.netlist), Path(args.def_file)]:
    if not path.is_file():
        verdict(False, f"missing {path}")

# Read the sizes of cells, macros and sites
sizes = {}
sites = {}
for lef in lefs:
    for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)(.*?)^END\s+\2", lef.read_text(), flags=re.MULTILINE | re.DOTALL):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            (sizes if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
print(f"utilization: {len(sizes)} masters and {len(sites)} sites in {len(lefs)} LEF files")

# Add up the synthesized cells and macros
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(args.netlist).read_text(), flags=re.DOTALL)
cell_area = 0.0
macro_area = 0.0
instances = 0
unknown = set()
for statement in text.split(";"):
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
    if not match or match.group(1) in KEYWORDS:
        continue
    master = match.group(1)
    if master not in sizes:
        unknown.add(master)
        continue
    width, height = sizes[master]
    if master.startswith("fakeram"):
        macro_area += width * height
    else:
        cell_area += width * height
    instances += 1
if unknown:
    verdict(False, f"masters without a LEF view in {args.netlist}: {', '.join(sorted(unknown)[:5])}")
if instances == 0:
    verdict(False, f"no instances found in {args.netlist}")
print(f"utilization: {instances} instances in {args.netlist}, {cell_area:.1f} um2 of cells and {macro_area:.1f} um2 of macros")

# Find the core as the extent of the rows
definition = Path(args.def_file).read_text()
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", definition, flags=re.MULTILINE)
if not units:
    verdict(False, f"no UNITS DISTANCE MICRONS in {args.def_file}")
dbu = float(units.group(1))
rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                  definition, flags=re.MULTILINE)
row_lines = len(re.findall(r"^ROW\s", definition, flags=re.MULTILINE))
if not rows or len(rows) != row_lines:
    verdict(False, f"{row_lines} ROW lines in {args.def_file}, {len(rows)} of them read")
boxes = []
for site, x, y, count_x, count_y, step_x, step_y in rows:
    if site not in sites:
        verdict(False, f"row site {site} has no LEF view")
    site_width, site_height = sites[site]
    x = int(x) / dbu
    y = int(y) / dbu
    width = (int(count_x) - 1) * int(step_x) / dbu + site_width
    height = (int(count_y) - 1) * int(step_y) / dbu + site_height
    boxes.append((x, y, x + width, y + height))
core_width = max(box[2] for box in boxes) - min(box[0] for box in boxes)
core_height = max(box[3] for box in boxes) - min(box[1] for box in boxes)
core_area = core_width * core_height
print(f"utilization: core {core_width:.3f} x {core_height:.3f} um from {len(rows)} rows in {args.def_file}")

# Judge
utilization = 100.0 * (cell_area + macro_area) / core_area
verdict(abs(utilization - TARGET_PCT) <= TOLERANCE_PCT,
        f"starting utilization {utilization:.2f}% ({cell_area + macro_area:.0f} um2 in {core_area:.0f} um2), "
        f"target {TARGET_PCT:.0f}% within {TOLERANCE_PCT} points")
