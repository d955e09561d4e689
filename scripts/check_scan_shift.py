#!/usr/bin/env python3
# Scan chain shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import threading
from pathlib import Path

CHAINS = 16
CLOCK_TO_OUTPUT_NS = 0.05


def verdict(passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  scan shift: {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
parser.add_argument("--netlist", default="build/tsmux/place.v", help="stitched netlist")
parser.add_argument("--chains", default="build/tsmux/reports/scan_chains.txt", help="chain report of the flow")
parser.add_argument("--out", default="build/checks/scan_shift", help="working folder")
parser.add_argument("--timeout", type=int, default=900, help="seconds before the run counts as hung")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
print(f"scan shift: {args.netlist} against {args.chains}, working in {out}")

# Find the simulator
simulator = os.environ.get("SIMULATE", "").strip()
if not simulator:
    verdict(False, "no simulator command (SIMULATE is not set)")

# Read the chain report
chain_report = Path(args.chains)
if not chain_report.is_file():
    verdict(False, f"missing {chain_report}")
lengths = {}
for number, line in enumerate(chain_report.read_text().splitlines(), 1):
    if not line.strip():
        continue
    match = re.match(r"chain\s+(\d+)\s+(?:\S+\s+)?(\d+) flops\s+(\d+) lockups\s", line)
    if not match:
        verdict(False, f"{chain_report} line {number} is not a chain line: {line.strip()}")
    chain = int(match.group(1))
    if chain in lengths:
        verdict(False, f"{chain_report} lists chain {chain} twice")
    lengths[chain] = int(match.group(2))
if sorted(lengths) != list(range(CHAINS)):
    verdict(False, f"{chain_report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
if min(lengths.values()) == 0:
    verdict(False, f"{chain_report} has an empty chain")

# Every scan flop has only an inverted output, so a chain of odd length inverts
for chain in range(CHAINS):
    polarity = "inverting" if lengths[chain] % 2 else "non-inverting"
    print(f"scan shift: chain {chain:2d} has {lengths[chain]:5d} flops, {polarity}")

# Collect the sources
models = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
kit_models = sorted(models.glob("asap7sc7p5t_*.v"))
if not kit_models:
    verdict(False, f"no cell models in {models}")
sources = [Path("tests/scan_shift_tb.sv"), Path(args.netlist)]
sources += sorted(Path("tb/macros").glob("*.sv"))
missing = [str(source) for source in sources if not source.is_file()]
if missing:
    verdict(False, f"missing {', '.join(missing)}")

# Copy the kit's models for every threshold
# The kit ships models of its RVT cells alone. Flop and latch outputs get a
# small delay in the copies, because without it a flop behind a deeper clock
# buffer chain takes its neighbour's new value in a zero-delay run.
for flavour in ("R", "L", "SL"):
    for model in kit_models:
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text())
        if "_SEQ_" in model.name:
            text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT_NS}) (\2,", text, flags=re.MULTILINE)
        copy = out / f"{model.stem}_{flavour}.v"
        copy.write_text(text)
        sources.append(copy)
file_list = out / "sources.f"
file_list.write_text("".join(f"{source}\n" for source in sources))
print(f"scan shift: {len(sources)} source files listed in {file_list}")

# Run the simulation
plusargs = []
for chain in range(CHAINS):
    plusargs.append(f"+chain_length_{chain}={lengths[chain]}")
    plusargs.append(f"+chain_inverts_{chain}={lengths[chain] % 2}")
command = shlex.split(simulator) + ["scan_shift_tb", str(file_list)] + plusargs
log_path = out / "simulation.log"
print(f"scan shift: running {' '.join(command[:3])} with the chain lengths")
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
        if "scan" in line.lower() or "error" in line.lower():
            print(f"  {line.rstrip()}")
code = process.wait()
timer.cancel()
if timed_out.is_set():
    verdict(False, f"the simulation ran past {args.timeout} s, see {log_path}")

# Judge
results = {}
for line in lines:
    match = re.match(r"scan: chain (\d+) length (\d+) \S+: (\d+) bits compared, (\d+) wrong", line)
    if match:
        results[int(match.group(1))] = (int(match.group(3)), int(match.group(4)))
if sorted(results) != list(range(CHAINS)):
    verdict(False, f"the simulation ended (code {code}) with {len(results)} of {CHAINS} chains judged, see {log_path}")
wrong_chains = [chain for chain, (compared, wrong) in results.items() if wrong or not compared]
wrong_bits = sum(wrong for compared, wrong in results.values())
passed = code == 0 and "SCAN PASS" in lines and not wrong_chains
detail = f", wrong: chains {', '.join(str(chain) for chain in wrong_chains)}" if wrong_chains else ""
verdict(passed, f"{CHAINS - len(wrong_chains)} of {CHAINS} chains shift their pattern through "
                f"{min(lengths.values())} to {max(lengths.values())} flops, {wrong_bits} bits wrong "
                f"(limit 0){detail}")
