#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

LIMIT = 0


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  xprop: {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Four-state simulation of the power-up reset")
parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
parser.add_argument("--out", help="working folder")
parser.add_argument("--design", default="design.json", help="design list that names the RTL")
parser.add_argument("--timeout", type=int, default=900, help="seconds before the run counts as hung")
args = parser.parse_args()

subject = args.netlist if args.netlist else "RTL"
out = Path(args.out or ("build/checks/xprop_netlist" if args.netlist else "build/checks/xprop_rtl"))
out.mkdir(parents=True, exist_ok=True)
print(f"xprop: {subject}, working in {out}")

# Find the simulator
simulator = os.environ.get("SIMULATE", "").strip()
if not simulator:
    verdict(False, "no simulator command (SIMULATE is not set)")

# Collect the sources
models = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
kit_models = sorted(models.glob("asap7sc7p5t_*.v"))
if not kit_models:
    verdict(False, f"no cell models in {models}")
sources = [Path("tests/xprop_tb.sv")]
try:
    rtl = [Path(name) for name in json.load(open(args.design))["files"]]
except (OSError, KeyError, ValueError) as error:
    verdict(False, f"cannot read the RTL list from {args.design} ({error})")
if args.netlist:
    packages = [path for path in rtl if path.name == "tsmux_pkg.sv"]
    if len(packages) != 1:
        verdict(False, f"{args.design} names {len(packages)} packages, not 1")
    sources += packages + [Path(args.netlist)]
else:
    sources += rtl
sources += sorted(Path("tb/macros").glob("*.sv"))
sources += kit_models
missing = [str(source) for source in sources if not source.is_file()]
if missing:
    verdict(False, f"missing {', '.join(missing)}")

# Copy the kit's models for the other thresholds
# The kit ships models of its RVT cells alone, and the other flavours share
# their function.
if args.netlist:
    for flavour in ("L", "SL"):
        for model in kit_models:
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text())
            copy = out / f"{model.stem}_{flavour}.v"
            copy.write_text(text)
            sources.append(copy)
file_list = out / "sources.f"
file_list.write_text("".join(f"{source}\n" for source in sources))
print(f"xprop: {len(sources)} source files listed in {file_list}")

# Run the simulation
command = shlex.split(simulator) + ["xprop_tb", str(file_list)]
log_path = out / "simulation.log"
print(f"xprop: running {' '.join(command)}")
try:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
except OSError as error:
    verdict(False, f"cannot start the simulator ({error})")
timed_out = threading.Event()


def stop():
    timed_out.set()
    os.killpg(process.pid, 9)


timer = threading.Timer(args.timeout, stop)
timer.start()
lines = []
with open(log_path, "w") as log:
    for line in process.stdout:
        log.write(line)
        lines.append(line.rstrip("\n"))
        if "xprop" in line.lower() or "error" in line.lower():
            print(f"  {line.rstrip()}")
code = process.wait()
timer.cancel()
if timed_out.is_set():
    verdict(False, f"the simulation ran past {args.timeout} s, see {log_path}")

# Judge
summary = None
for line in lines:
    match = re.match(r"xprop: (\d+) samples, (\d+) with an unknown control output", line)
    if match:
        summary = (int(match.group(1)), int(match.group(2)))
if summary is None:
    verdict(False, f"the simulation ended (code {code}) without a summary, see {log_path}")
samples, unknown = summary
passed = code == 0 and "XPROP PASS" in lines and samples > 0 and unknown <= LIMIT
reply = "" if any("reply seen on egress" in line for line in lines) else ", no configuration reply seen"
verdict(passed, f"{subject}: {unknown} of {samples} core cycles after reset with an unknown control output "
                f"(limit {LIMIT}){reply}")
