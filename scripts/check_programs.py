#!/usr/bin/env python3
# Bench and synthesis at another program count

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import threading
import time
from pathlib import Path

from derive_programs import derive_package

EGRESS_MBPS_MIN = 25000
STREAMS = 16
FIGURE_RUNS = ("workload", "pcr")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor"}

parser = argparse.ArgumentParser(description="Bench runs and cell count of the block at one program count")
parser.add_argument("--programs", type=int, required=True, help="NUM_PROGRAMS of the block")
parser.add_argument("--netlist", help="netlist synthesized at that count")
parser.add_argument("--out", help="working folder")
parser.add_argument("--simulator-options", default="", help="options that size the bench to the count")
parser.add_argument("--log", action="append", default=[], metavar="RUN=FILE",
                    help="judge this log of a run in place of running the bench")
parser.add_argument("--timeout", type=int, default=600, help="seconds before a run counts as hung")
args = parser.parse_args()

name = f"programs {args.programs}"
out = Path(args.out or f"build/programs/bench_{args.programs}")
out.mkdir(parents=True, exist_ok=True)
findings = []
summary = [f"programs {args.programs}"]


def fail(text):
    print(f"  FAIL {text}")
    findings.append(text)


def verdict():
    (out / "summary.txt").write_text("".join(f"{line}\n" for line in summary))
    if findings:
        print(f"FAIL  {name}: {len(findings)} findings, first: {findings[0]}")
        sys.exit(1)
    print(f"PASS  {name}: {'; '.join(summary[1:])}")
    sys.exit(0)


print(f"{name}: working in {out}")

# Judge one run's log
def judge(run, lines, code):
    label = f"{run} run"
    if code is not None and code != 0:
        fail(f"{label} exited with code {code}")
    if "BENCH PASS" not in lines:
        fail(f"{label} has no BENCH PASS line")
    errors = [line for line in lines if "ERROR:" in line or line.strip() == "BENCH FAIL"]
    if errors:
        fail(f"{label} reports {len(errors)} errors, first: {errors[0].strip()}")
    if run not in FIGURE_RUNS:
        return None
    totals = [re.search(r"(\d+) program packets, (\d+) null packets, (\d+) replies, (\d+) PCRs checked, "
                        r"(\d+) left out", line) for line in lines]
    totals = [match for match in totals if match]
    if len(totals) != 1:
        fail(f"{label} has {len(totals)} closing totals, not 1")
        return None
    packets, _, _, pcrs, _ = (int(value) for value in totals[0].groups())

    if run == "workload":
        counts = [re.search(r"workload: (\d+) programs", line) for line in lines]
        counts = [int(match.group(1)) for match in counts if match]
        if counts != [args.programs]:
            fail(f"{label} ran at {counts or 'no stated'} programs, not {args.programs}")
        figures = [re.fullmatch(r"FIGURE egress_mbps (-?\d+)", line.strip()) for line in lines]
        figures = [int(match.group(1)) for match in figures if match]
        if len(figures) != 1:
            fail(f"{label} gives {len(figures)} egress figures, not 1")
            return None
        if figures[0] < EGRESS_MBPS_MIN:
            fail(f"{label}: egress {figures[0]} Mb/s is below {EGRESS_MBPS_MIN}")
        return f"workload egress {figures[0]} Mb/s, {packets} program packets"

    checked = {}
    for line in lines:
        match = re.search(r"stream (\d+): (\d+) PCRs checked", line)
        if match:
            checked[int(match.group(1))] = int(match.group(2))
    if sorted(checked) != list(range(STREAMS)):
        fail(f"{label} lists PCR counts for streams {sorted(checked)}, not 0 to {STREAMS - 1}")
        return None
    empty = [stream for stream, count in checked.items() if count == 0]
    if empty:
        fail(f"{label}: no PCR checked on streams {empty}")
    if sum(checked.values()) != pcrs or pcrs == 0:
        fail(f"{label}: {sum(checked.values())} PCRs by stream against {pcrs} in the totals")
    return (f"pcr {pcrs} PCRs within one clk_eg cycle on {STREAMS} streams "
            f"({min(checked.values())} to {max(checked.values())} a stream)")


# Collect the logs given
given = {}
for item in args.log:
    run, _, path = item.partition("=")
    if run not in FIGURE_RUNS or not path:
        fail(f"--log {item} is not RUN=FILE with RUN one of {', '.join(FIGURE_RUNS)}")
        continue
    given[run] = Path(path)

# Judge given logs alone
if args.log:
    for run, path in given.items():
        if not path.is_file():
            fail(f"missing {path}")
            continue
        print(f"{name}: judging {path} as the {run} run")
        result = judge(run, path.read_text().splitlines(), None)
        if result:
            summary.append(result)
    if not args.netlist:
        verdict()

# Find the simulator, sources and seeds
if not args.log:
    simulator = os.environ.get("SIMULATE", "").strip()
    if not simulator:
        fail("no simulator command (SIMULATE is not set)")
        verdict()
    try:
        design = json.load(open("design.json"))
        sources = [Path(path) for path in design["files"]]
        sources += sorted(Path("tb/macros").glob("*.sv"))
        sources += [Path(path) for path in design["bench"]["files"]]
        plusargs = design["bench"]["plusargs"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the design and bench lists from design.json ({error})")
        verdict()
    models = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    kit_models = sorted(models.glob("asap7sc7p5t_*.v"))
    if not kit_models:
        fail(f"no cell models in {models}")
    sources += kit_models
    missing = [str(source) for source in sources if not source.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    if findings:
        verdict()

    # Size the block by a copy of its package
    # The bench may not override the block's parameters, so the copy sets
    # the default program count that the block and the bench both take.
    package = Path("rtl/tsmux_pkg.sv")
    if package not in sources:
        fail(f"design.json does not list {package}")
        verdict()
    try:
        copy = derive_package(args.programs, out)
    except (OSError, ValueError) as error:
        fail(f"cannot size the package ({error})")
        verdict()
    sources[sources.index(package)] = copy
    file_list = out / "sources.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))

    # Run every run of the bench
    names = [re.search(r"\+test=(\S+)", line) for line in plusargs]
    if None in names:
        fail("design.json lists a run without +test=")
        verdict()
    names = [match.group(1) for match in names]
    for run in FIGURE_RUNS:
        if names.count(run) != 1:
            fail(f"design.json lists {names.count(run)} {run} runs, not 1")
    passed = 0
    for run, plusarg in zip(names, plusargs):
        command = (shlex.split(simulator) + ["tsmux_tb", str(file_list)] + shlex.split(args.simulator_options)
                   + shlex.split(plusarg))
        log_path = out / f"{run}.log"
        print(f"{name}: running {' '.join(command)}")
        start = time.monotonic()
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       start_new_session=True)
        except OSError as error:
            fail(f"cannot start the simulator ({error})")
            continue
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
                if line.startswith(("FIGURE", "BENCH")) or "ERROR" in line:
                    print(f"  {line.rstrip()}")
        code = process.wait()
        timer.cancel()
        print(f"{name}: {run} run took {time.monotonic() - start:.1f} s, log in {log_path}")
        if timed_out.is_set():
            fail(f"{run} run went past {args.timeout} s")
            continue
        failures = len(findings)
        result = judge(run, lines, code)
        passed += int(len(findings) == failures)
        if result:
            summary.append(result)
    summary.append(f"{passed} of {len(plusargs)} bench runs pass")

# Count the cells of the netlist
if not args.netlist:
    fail("no netlist given")
    verdict()
netlist = Path(args.netlist)
if not netlist.is_file():
    fail(f"missing {netlist}")
    verdict()
text = re.sub(r"//[^\n]*|/\*.*?\*/", "", netlist.read_text(), flags=re.DOTALL)
tops = re.findall(r"^\s*module\s+(\w+)", text, flags=re.MULTILINE)
if tops != ["tsmux"]:
    fail(f"{netlist} holds modules {tops[:5]}, not tsmux alone")
    verdict()
cells = 0
macros = 0
registers = 0
for statement in text.split(";"):
    match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
    if not match or match.group(1) in KEYWORDS:
        continue
    master = match.group(1)
    cells += 1
    if master.startswith("fakeram"):
        macros += 1
    elif "DFF" in master:
        registers += 1
if cells == 0 or macros != 13:
    fail(f"{netlist}: {cells} cells with {macros} macros, where 13 macros belong")
    verdict()
summary.append(f"{cells} cells with {macros} macros and {registers} flops")
print(f"{name}: {netlist} holds {cells} cells, {macros} of them macros and {registers} flops")
verdict()
