#!/usr/bin/env python3
# Equivalence proofs of mutants

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

# Time a proof may take beyond its own budget before the run counts as hung
GRACE_S = 300

parser = argparse.ArgumentParser(description="Prove mutated copies of the RTL equal or not equal to the original")
parser.add_argument("--list", required=True, help="mutant list (TOML)")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--netlist", required=True, help="netlist of the original RTL")
parser.add_argument("--stages", required=True, help="synthesis stages of that netlist")
parser.add_argument("--reference", required=True, help="command that writes the reference of a module")
parser.add_argument("--unit-synthesize", required=True, help="command that synthesizes one module")
parser.add_argument("--job", required=True, help="command that writes an equivalence job")
parser.add_argument("--check", required=True, help="equivalence command, run in the job's folder")
parser.add_argument("--verdict", required=True, help="command that reads a job's verdict")
parser.add_argument("--budget", type=int, default=300, help="seconds for a proof whose mutant names no budget")
parser.add_argument("--design", default="design.json", help="design list that names the RTL")
args = parser.parse_args()

root = Path.cwd()
out = Path(args.out)
design = json.loads((root / args.design).read_text())
rtl_files = design["files"]


def fail(text):
    print(f"FAIL  mutant proofs: {text}")
    sys.exit(1)


def run(command, log, cwd=None, timeout=None, parameters=()):
    environment = dict(os.environ, MUTANT_PARAMETERS=" ".join(parameters), TMPDIR="/tmp")
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=environment).returncode
        except subprocess.TimeoutExpired:
            return None


# Read the list
try:
    listing = tomllib.loads(Path(args.list).read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {args.list}: {error}")
top = listing.get("design")
mutants = listing.get("mutant", [])
if not top or not mutants:
    fail(f"{args.list} needs a [design] table and at least one [[mutant]]")
KEYS = {"number", "name", "change", "expect", "edits", "proof", "start", "unit", "harness", "budget"}


def label_of(mutant):
    """A mutant's draw number, or the name of one made by hand."""
    return mutant.get("number", mutant.get("name", "?"))


for mutant in mutants:
    if set(mutant) - KEYS:
        fail(f"mutant {label_of(mutant)} in {args.list} has unknown keys {sorted(set(mutant) - KEYS)}")
    if ("number" in mutant) == ("name" in mutant):
        fail(f"mutant {label_of(mutant)} in {args.list} needs a number or a name, not both")
    if "name" in mutant and not re.fullmatch(r"[A-Za-z][A-Za-z0-9_-]*", str(mutant["name"])):
        fail(f"mutant name {mutant['name']!r} in {args.list} must be a word of letters, digits, - and _")
    for key in ("change", "expect", "edits"):
        if key not in mutant:
            fail(f"mutant {label_of(mutant)} in {args.list} has no {key}")
    if mutant["expect"] not in ("equivalent", "open"):
        fail(f"mutant {label_of(mutant)}: expect must be equivalent or open, not {mutant['expect']}")
    if mutant.get("proof", "checker") not in ("checker", "miter"):
        fail(f"mutant {label_of(mutant)}: proof must be checker or miter")
    if mutant.get("start", "power_up") not in ("power_up", "reset"):
        fail(f"mutant {label_of(mutant)}: start must be power_up or reset")
for path in (Path(args.netlist), Path(args.stages)):
    if not path.exists():
        fail(f"missing {path}")
out.mkdir(parents=True, exist_ok=True)

# Synthesize the units afresh in every run
for stale in out.glob("unit_*"):
    if stale.is_dir():
        shutil.rmtree(stale)
    else:
        stale.unlink()

# Read the output ports of the top from the netlist
header = re.search(r"module\s+" + re.escape(top["module"]) + r"\b.*?;(.*?)\bendmodule",
                   Path(args.netlist).read_text(), flags=re.DOTALL)
if not header:
    fail(f"{args.netlist} has no module {top['module']}")
outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", header.group(1), flags=re.MULTILINE))


def scope_of(mutant):
    """The module that a mutant is proved on, with its clocks and resets."""
    if "unit" in mutant:
        return mutant["unit"]
    return {"module": top["module"], "clocks": top["clocks"], "resets": top.get("resets", []),
            "held": top.get("held", [])}


def copy_rtl(folder, edits, harness):
    """Copy the RTL into folder and apply the edits, or return why not."""
    if folder.exists():
        shutil.rmtree(folder)
    for name in rtl_files:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(root / name, target)
    for edit in edits:
        target = folder / edit["file"]
        if edit["file"] not in rtl_files:
            return f"{edit['file']} is not a file of the design"
        lines = target.read_text().split("\n")
        index = edit["line"] - 1
        if index >= len(lines) or lines[index].count(edit["from"]) != 1:
            return f"{edit['file']}:{edit['line']} does not hold '{edit['from']}' exactly once"
        lines[index] = lines[index].replace(edit["from"], edit["to"])
        target.write_text("\n".join(lines))
    if harness:
        if not (root / harness).is_file():
            return f"missing harness {harness}"
        shutil.copyfile(root / harness, folder / "harness.sv")
    return None


def files_of(folder, harness):
    folder = folder.resolve()
    return [str(folder / name) for name in rtl_files] + ([str(folder / "harness.sv")] if harness else [])


def prove_with_checker(work, original, mutated, scope, start, harness, budget):
    """Prove the mutated reference against the netlist of the original."""
    netlist, stages = args.netlist, args.stages
    module = scope["module"]
    parameters = scope.get("parameters", [])

    # Synthesize the original unit where the proof is on one module
    if module != top["module"]:
        unit = out / f"unit_{module}"
        if not (unit / "net.v").is_file():
            print(f"  synthesizing the original {module}", flush=True)
            status = run(shlex.split(args.unit_synthesize) + [module, str(unit)] + files_of(original, harness),
                         out / f"unit_{module}.log", parameters=parameters)
            if status != 0:
                return f"failed synthesis of {module}, see {out / f'unit_{module}.log'}"
        netlist, stages = str(unit / "net.v"), str(unit / "stages")

    # Build the reference and the job, then run the checker in the job's real folder
    status = run(shlex.split(args.reference) + [module, str(work / "ref")] + files_of(mutated, harness),
                 work / "reference.log", parameters=parameters)
    if status != 0:
        return f"failed reference, see {work / 'reference.log'}"
    status = run(shlex.split(args.job) + [str(work), netlist, stages, module, start, str(budget),
                                          ",".join(scope["clocks"]), ",".join(scope.get("resets", [])),
                                          ",".join(scope.get("held", []))],
                 work / "job.log")
    if status != 0:
        return f"failed job, see {work / 'job.log'}"
    real = work.resolve()
    status = run(shlex.split(args.check), real / "check.log", cwd=real, timeout=budget + GRACE_S)
    if status is None:
        return f"undecided no answer within {budget + GRACE_S} s"
    verdict = subprocess.run(shlex.split(args.verdict) + [str(real), str(status)], capture_output=True, text=True)
    return verdict.stdout.strip() or f"failed no verdict ({verdict.stderr.strip()})"


def prove_with_miter(work, original, mutated, scope, harness, budget):
    """Prove a miter of the two copies of one module with Yosys and ABC.

    Both copies start with every register at 0, which is also the reset state,
    and share every input, resets included. The module must have one clock
    and neither clock gates nor macros, since the miter takes every register
    as clocked by that one clock.
    """
    module = scope["module"]
    if len(scope["clocks"]) != 1:
        return f"failed the miter takes a module with one clock, and {module} has {len(scope['clocks'])}"
    parameters = " ".join(f"-G {parameter}" for parameter in scope.get("parameters", []))

    # Read each copy, flatten it and give it its name
    script = []
    for name, folder in (("gold", original), ("gate", mutated)):
        script += [f"read_slang --ignore-assertions --top {module} {parameters} " + " ".join(files_of(folder, harness)),
                   f"hierarchy -top {module}", "proc", "flatten", f"rename {module} {name}", f"design -stash {name}"]

    # Build the miter and write it as AIGER, all registers starting at 0
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "miter -equiv -flatten gold gate miter", "hierarchy -top miter",
               "opt -fast", "memory_map", "opt", "techmap", "opt -fast",
               "setundef -undriven -anyseq", "setundef -init -zero", "dffunmap",
               f"select -assert-none t:$_*DFF* t:$_*LATCH* %u t:$_SR_* %u t:$_DFF_P_ w:in_{scope['clocks'][0]} %co:+[C] %i %d",
               "abc -g AND", "opt_clean", "write_aiger -zinit miter.aig"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    status = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work / "yosys.out", cwd=work)
    if status != 0:
        return f"failed miter, see {work / 'miter.log'}"

    # Merge equal registers and try ABC's sequential check for a minute. It
    # writes the miter that it leaves unsolved, reduced further, and property
    # directed reachability then runs on that. On mutant 15 the reachability
    # took 850 s on the first miter and under 400 s on the reduced one.
    status = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; &get; &scorr; &put; print_stats; "
                                     "dprove -v -T 60"],
                 work / "abc.log", cwd=work, timeout=budget + GRACE_S)
    if status is None:
        return f"undecided no answer within {budget + GRACE_S} s"
    if status != 0:
        return f"failed ABC exit code {status}, see {work / 'abc.log'}"
    log = (work / "abc.log").read_text()
    if (work / "sm01.aig").is_file() and re.search(r"^Networks are UNDECIDED", log, flags=re.MULTILINE):
        status = run(["yosys-abc", "-c", f"read_aiger sm01.aig; print_stats; pdr -v -T {budget}"],
                     work / "pdr.log", cwd=work, timeout=budget + GRACE_S)
        if status is None:
            return f"undecided no answer within {budget + GRACE_S} s"
        if status != 0:
            return f"failed ABC exit code {status}, see {work / 'pdr.log'}"
        log = (work / "pdr.log").read_text()
        if re.search(r"^Property proved\.", log, flags=re.MULTILINE):
            return "equivalent"
    elif re.search(r"^Networks are equivalent", log, flags=re.MULTILINE):
        return "equivalent"
    elif "The network has no latches" in log and re.search(r"^UNSATISFIABLE", log, flags=re.MULTILINE):
        return "equivalent"
    asserted = re.search(r"was asserted in frame (\d+)", log)
    if asserted:
        return f"differs an-output {asserted.group(1)}"
    return f"undecided the miter was neither proved nor refuted within {budget} s"


def describe(result, module):
    """Turn a verdict line into the words of the summary."""
    kind, _, rest = result.partition(" ")
    if kind == "differs":
        point, _, frames = rest.partition(" ")
        if point == "an-output":
            where = f"an output of {module}"
        elif module != top["module"]:
            where = f"{point} of {module}"
        elif point in outputs or point.split("[")[0] in outputs:
            where = f"port {point}"
        else:
            where = f"internal point {point}"
        return "not equivalent", f"at {where}, {frames} cycles from the start state"
    if kind == "equivalent":
        return "equivalent", ""
    if kind == "undecided":
        return "undecided", rest
    return "failed", rest


def prove(name, original, mutated, mutant):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    scope, start, harness = scope_of(mutant), mutant.get("start", "power_up"), mutant.get("harness", "")
    budget = mutant.get("budget", args.budget) if mutated != original else args.budget
    if mutant.get("proof", "checker") == "miter":
        return prove_with_miter(work, original, mutated, scope, harness, budget)
    return prove_with_checker(work, original, mutated, scope, start, harness, budget)


def claim(mutant):
    """What a proof of the mutant covers, in words."""
    scope = scope_of(mutant)
    where = "the block's ports" if scope["module"] == top["module"] else f"the ports of {scope['module']}"
    if mutant.get("harness"):
        where += " as its harness shows them"
    if mutant.get("proof", "checker") == "miter":
        return f"{where}, by a miter from all registers at 0"
    start = "from any power-up state" if mutant.get("start", "power_up") == "power_up" else "after the reset"
    return f"{where}, by the equivalence checker {start}"


started = time.monotonic()
print(f"mutant proofs: {len(mutants)} mutants of {args.list}", flush=True)

# Prove the original against its own netlist first, once for each module and
# start that the checker's proofs use, so that no mutant result rests on a
# netlist that differs from its RTL
original = out / "original" / "rtl"
baselines = {}
for mutant in mutants:
    if mutant.get("proof", "checker") == "checker":
        baselines[(scope_of(mutant)["module"], mutant.get("start", "power_up"), mutant.get("harness", ""))] = mutant
for (module, start, harness), mutant in sorted(baselines.items()):
    if copy_rtl(original, [], harness) is not None:
        fail("cannot copy the RTL")
    print(f"original {module} against its netlist, {claim(mutant)}", flush=True)
    clock = time.monotonic()
    outcome, detail = describe(prove(f"original_{module}_{start}", original, original, mutant), module)
    print(f"original {module}: {outcome}{', ' + detail if detail else ''} ({time.monotonic() - clock:.0f} s)",
          flush=True)
    if outcome != "equivalent":
        fail(f"the netlist of {module} is not proved equal to its RTL, so no mutant result holds")

# Prove each mutant
errors = 0
rows = []
for mutant in mutants:
    number = label_of(mutant)
    scope = scope_of(mutant)
    harness = mutant.get("harness", "")
    print(f"mutant {number}: {mutant['change']}; proof on {claim(mutant)}", flush=True)
    clock = time.monotonic()
    problem = copy_rtl(original, [], harness) or copy_rtl(out / f"mutant_{number}" / "rtl", mutant["edits"], harness)
    result = f"failed {problem}" if problem else prove(f"mutant_{number}_proof", original,
                                                       out / f"mutant_{number}" / "rtl", mutant)
    outcome, detail = describe(result, scope["module"])
    seconds = time.monotonic() - clock
    where = "" if scope["module"] == top["module"] else f" on {scope['module']}"
    print(f"mutant {number}: {outcome}{where}{', ' + detail if detail else ''} ({seconds:.0f} s)", flush=True)
    rows.append((number, mutant["expect"], outcome + where, detail, seconds))
    if outcome == "failed":
        errors += 1

# Summarize
print()
width = max(6, *(len(str(row[0])) for row in rows))
print(f"{'mutant':>{width}}  {'expected':<11} {'result':<29} {'time':>6}  detail")
missed = 0
for number, expect, outcome, detail, seconds in rows:
    mark = ""
    if expect == "equivalent" and not outcome.startswith("equivalent"):
        missed += 1
        mark = "  << expected equivalent"
    print(f"{number:>{width}}  {expect:<11} {outcome:<29} {seconds:>5.0f}s  {detail}{mark}")
print(f"mutant proofs took {time.monotonic() - started:.0f} s")
if errors or missed:
    fail(f"{missed} expected equivalent and not proved, {errors} runs failed")
print("PASS  mutant proofs: every mutant listed as equivalent is proved so")
