#!/usr/bin/env python3
# Workload power by part

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

PARTS = ("SRAMs", "clock network", "sequential", "combinational")
SEQUENTIAL = re.compile(r"(DFF|SDF|DLL|DHL)")

parser = argparse.ArgumentParser(description="Split a sign-off run's workload power into parts")
parser.add_argument("--run", required=True, help="sign-off run folder")
parser.add_argument("--limits", required=True, help="limits file with the SRAMs' estimated power")
parser.add_argument("--out", required=True, help="CSV file to write")
parser.add_argument("--tolerance", type=float, default=0.01, help="mW by which the sum may differ from sign-off's")
args = parser.parse_args()
run = Path(args.run)


def fail(text):
    print(f"FAIL  power parts: {text}")
    sys.exit(1)


# Read the run's figure and each instance's power
try:
    figure = json.loads((run / "report.json").read_text())["figures"]["power_mw"]
    rows = list(csv.DictReader(open(run / "power" / "instances.tsv"), delimiter="\t"))
    estimates = tomllib.loads(Path(args.limits).read_text())["power"]["macro_mw"]
except (OSError, KeyError, ValueError) as error:
    fail(f"cannot read the run or the limits ({error})")
if not rows:
    fail(f"{run}/power/instances.tsv lists no instance")
print(f"power parts: {len(rows)} instances of {run}, sign-off total {figure:.2f} mW")

# Sort every instance into a part
# Clock network cells are the tree buffers and the clock gates, named by the
# flow or by their masters.
parts = dict.fromkeys(PARTS, 0.0)
leakage = 0.0
macros = {}
for row in rows:
    try:
        total = float(row["total_w"]) * 1e3
        leakage += float(row["leakage_w"]) * 1e3
    except (KeyError, ValueError):
        fail(f"unparsed line for {row.get('instance')}")
    cell = row["cell"]
    name = row["instance"]
    if cell in estimates:
        part = "SRAMs"
        macros[cell] = macros.get(cell, 0) + 1
    elif name.startswith(("clkbuf", "clk_")) or cell.startswith("ICG") or name.startswith("u_clock_gen.u_gate"):
        part = "clock network"
    elif SEQUENTIAL.match(cell):
        part = "sequential"
    else:
        part = "combinational"
    parts[part] += total

# Add the specification's estimate for the SRAMs
fixed = sum(count * estimates[cell] for cell, count in macros.items())
parts["SRAMs"] += fixed
total = sum(parts.values())
print(f"power parts: {sum(macros.values())} SRAMs with {fixed:.2f} mW of estimated power added")
if abs(total - figure) > args.tolerance:
    fail(f"the parts add up to {total:.2f} mW against sign-off's {figure:.2f} mW")

# Write the table
with open(args.out, "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["part", "mw"])
    for part in PARTS:
        writer.writerow([part, f"{parts[part]:.2f}"])
    writer.writerow(["total", f"{total:.2f}"])
    writer.writerow(["leakage, of the total", f"{leakage:.2f}"])
print("PASS  power parts: " + ", ".join(f"{part} {value:.2f}" for part, value in parts.items())
      + f", total {total:.2f} mW, leakage {leakage:.2f} mW, written to {args.out}")
