#!/usr/bin/env python3
# Worst paths of a sign-off run

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

DRIVER = "scripts/worst_paths.py"
SCRIPT = "scripts/report_paths.tcl"
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
MODE_TITLES = {"func": "Functional mode", "shift": "Scan shift mode"}
CHECK_OF_CORNER = {"SS": "setup", "FF": "hold"}
CORNER_OF_CHECK = {"setup": "SS", "hold": "FF"}
CORNER_NAMES = {"SS": "slow", "FF": "fast"}
TOLERANCE_PS = 0.5
TOP_COUNT = 5

# Path groups in the order of the file
GROUPS = {
    "core_to_pkt": "clk_core to clk_pkt",
    "core_to_eg": "clk_core to clk_eg",
    "pkt_to_core": "clk_pkt to clk_core",
    "eg_to_core": "clk_eg to clk_core",
    "pkt_to_eg": "clk_pkt to clk_eg",
    "pkt": "Inside clk_pkt",
    "eg": "Inside clk_eg",
    "ring_inputs": "Ring buffer SRAM inputs (fakeram_256x128)",
    "ring_outputs": "Ring buffer SRAM outputs (fakeram_256x128)",
    "staging_inputs": "Staging SRAM inputs (fakeram_256x64)",
    "staging_outputs": "Staging SRAM outputs (fakeram_256x64)",
    "context_inputs": "Context SRAM inputs (fakeram7_64x256)",
    "context_outputs": "Context SRAM outputs (fakeram7_64x256)",
    "ingress": "Ingress ports (ing_*)",
    "egress": "Egress ports (egr_*)",
    "div_sync": "Divider alignment input (div_sync)",
    "gray": "Gray count to the clk_pkt synchronizer",
}
NOTE_GROUPS = ["worst"] + list(GROUPS)

# Derates that the Derate column assumes
# Each key is (side, kinds, objects) as the constraints set it, with kinds
# "delay" for a plain set_timing_derate, which covers cell and net delays.
SRAM_CELLS = ("*/fakeram_256x128", "*/fakeram_256x64", "*/fakeram7_64x256")
EXPECTED_DERATES = {
    ("early", "delay", "design"): 0.95,
    ("late", "delay", "design"): 1.05,
    ("early", "cell_delay", SRAM_CELLS): 0.90,
    ("late", "cell_delay", SRAM_CELLS): 1.10,
    ("early", "cell_check", SRAM_CELLS): 1.10,
    ("late", "cell_check", SRAM_CELLS): 1.10,
}
SRAM_MASTERS = {pattern.split("/")[1] for pattern in SRAM_CELLS}


def say(text):
    print(f"worst paths: {text}", flush=True)


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Constraint derates

def tcl_commands(path, problems, seen=None):
    """Return the commands of a Tcl file and of the files it sources, as (file, line, text)."""
    seen = seen or set()
    path = Path(path)
    if not path.is_file():
        problems.append(f"{path}: cannot read the file")
        return []
    if path.resolve() in seen:
        return []
    seen.add(path.resolve())
    commands = []
    pending = ""
    start = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            start = number
        stripped = line.strip()
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        text = (pending + stripped).strip()
        pending = ""
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "source" and len(words) == 2:
            commands += tcl_commands(words[1], problems, seen)
            continue
        commands.append((str(path), start, text))
    return commands


def read_derates(sdc, problems):
    """Return the derates of a constraints file, keyed as EXPECTED_DERATES."""
    variables = {}
    found = {}
    for file, line, text in tcl_commands(sdc, problems):
        match = re.fullmatch(r"set (\w+) \[get_lib_cells \{([^}]*)\}\]", text)
        if match:
            variables[match.group(1)] = tuple(match.group(2).split())
            continue
        if "timing_derate" not in text:
            continue
        where = f"{file}:{line}"
        words = text.split()
        if words[0] != "set_timing_derate":
            problems.append(f"{where}: unexpected derate command: {text}")
            continue
        sides = [word[1:] for word in words[1:] if word in ("-early", "-late")]
        kinds = [word[1:] for word in words[1:] if word in ("-cell_delay", "-net_delay", "-cell_check")]
        others = [word for word in words[1:] if word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word)
                  and word[1:] not in sides + kinds]
        values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
        objects = [word for word in words[1:] if word.startswith("$") or word.startswith("[")]
        if others or len(sides) != 1 or len(kinds) > 1 or len(values) != 1 or len(objects) > 1:
            problems.append(f"{where}: unexpected set_timing_derate form: {text}")
            continue
        kind = kinds[0] if kinds else "delay"
        if objects:
            name = objects[0][1:]
            if name not in variables:
                problems.append(f"{where}: derate on {objects[0]}, which is not a get_lib_cells list")
                continue
            target = variables[name]
        else:
            target = "design"
        found[(sides[0], kind, target)] = (float(values[0]), where, text)
    return found


def check_derates(mode, sdc, problems):
    """Hold the derates of a mode's constraints to those that the Derate column assumes."""
    found = read_derates(sdc, problems)
    before = len(problems)
    for key, (value, where, text) in sorted(found.items(), key=lambda item: item[1][1]):
        if key not in EXPECTED_DERATES:
            problems.append(f"{mode}: unexpected set_timing_derate at {where}: {text}")
        elif abs(EXPECTED_DERATES[key] - value) > 1e-9:
            problems.append(f"{mode}: {where} sets {value}, where the Derate column assumes "
                            f"{EXPECTED_DERATES[key]}: {text}")
    for key, value in EXPECTED_DERATES.items():
        if key not in found:
            side, kind, target = key
            target = "every cell and net" if target == "design" else " ".join(target)
            problems.append(f"{mode}: {sdc} lacks the {side} {kind} derate of {value} on {target}")
    if len(problems) == before:
        say(f"{mode}: the {len(found)} set_timing_derate lines of {sdc} are those the Derate column assumes")


def derate_of(side, kind, cell):
    """Return the derate of one report line."""
    sram = cell in SRAM_MASTERS
    if kind == "check":
        return EXPECTED_DERATES[(side, "cell_check", SRAM_CELLS)] if sram else None
    if kind == "cell" and sram:
        return EXPECTED_DERATES[(side, "cell_delay", SRAM_CELLS)]
    return EXPECTED_DERATES[(side, "delay", "design")]


# Path reports

NUMBER = re.compile(r"-?[0-9]+\.[0-9]+|[0-9]+")
PLAIN_LINES = {
    "clock source latency", "input external delay", "output external delay", "clock uncertainty",
    "inter-clock uncertainty", "clock reconvergence pessimism", "max_delay", "min_delay",
    "data required time", "slack (MET)", "slack (VIOLATED)",
}
COLUMNS = 46
DELAY_END = 36


def add_derates(text, check, problems, label):
    """Insert a Derate column after the Delay column of a path report."""
    lines = text.rstrip("\n").splitlines()
    header = {}
    out = []
    body = False
    section = "launch"
    started = False
    endpoint_cell = ""
    for line in lines:
        match = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (.*)", line)
        if match:
            header[match.group(1)] = match.group(2).split(" (")[0]
        if line.startswith("Fanout") and "Description" in line:
            out.append(line[:DELAY_END] + "  Derate" + line[DELAY_END:])
            continue
        if re.fullmatch(r"-+", line):
            out.append(line + "-" * 8)
            body = True
            continue
        if not body or not line.strip():
            out.append(line)
            continue

        # Read the columns
        fields = [line[0:6], line[6:16], line[16:26], line[26:36], line[36:46]]
        rest = line[COLUMNS:]
        if any(field.strip() and not NUMBER.fullmatch(field.strip()) for field in fields):
            problems.append(f"{label}: unparsed line: {line}")
            out.append(line)
            continue
        match = re.fullmatch(r" ([\^v ]) (\S.*)", rest) or re.fullmatch(r"   (\S.*)", rest)
        if not match:
            problems.append(f"{label}: unparsed line: {line}")
            out.append(line)
            continue
        description = match.groups()[-1]
        fanout = fields[0].strip()
        delay = fields[3].strip()

        # Classify the line
        late = (section == "launch") == (check == "setup")
        side = "late" if late else "early"
        derate = None
        if description == "data arrival time":
            section = "capture"
        elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", description) or description in PLAIN_LINES:
            pass
        elif description in ("library setup time", "library hold time"):
            derate = derate_of(side, "check", endpoint_cell)
        elif re.fullmatch(r"\S+ \(in\)", description):
            derate = derate_of(side, "cell", "")
        elif re.fullmatch(r"\S+ \(out\)", description):
            derate = derate_of(side, "net", "")
            endpoint_cell = ""
        elif (pin := re.fullmatch(r"\S+ \((\S+)\)", description)):
            cell = pin.group(1)
            if fanout:
                derate = derate_of(side, "cell", cell)
            elif started or float(delay or 0) != 0.0:
                derate = derate_of(side, "net", cell)
            if section == "launch":
                endpoint_cell = cell
        else:
            problems.append(f"{label}: unknown line: {line}")
        if delay:
            started = True
        column = f"{derate:8.2f}" if derate is not None else " " * 8
        out.append(line[:DELAY_END] + column + line[DELAY_END:])
    for key in ("Startpoint", "Endpoint", "Path Group"):
        if key not in header:
            problems.append(f"{label}: the report has no {key} line")
    if section != "capture":
        problems.append(f"{label}: the report has no data arrival time")
    return "\n".join(out), header


def read_reports(path):
    """Return the report text of each path of a session, by number."""
    reports = {}
    current = None
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"#path (\d+)", line)
        if match:
            current = int(match.group(1))
            reports[current] = []
            continue
        if re.fullmatch(r"#end \d+", line):
            current = None
            continue
        if current is not None:
            reports[current].append(line)
    return {number: "\n".join(lines).strip("\n") for number, lines in reports.items()}


# Sign-off figures

def signoff_worst(run, mode, corner, check, problems):
    """Return the sign-off run's worst slack in ps, from its report.json."""
    figures = json.loads((run / "report.json").read_text()).get("figures", {})
    key = f"{check}_slack_{mode}_{corner}_ns"
    if key not in figures:
        problems.append(f"{run / 'report.json'} has no {key}")
        return None
    return figures[key] * 1000.0


def signoff_groups(report, problems):
    """Return the worst slack in ps of each path group of a sign-off timing report."""
    worst = {}
    group = None
    if not report.is_file():
        problems.append(f"missing {report}")
        return worst
    for line in report.read_text().splitlines():
        match = re.match(r"Path Group: (.+)", line)
        if match:
            group = match.group(1).strip()
            continue
        match = re.match(r"\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                problems.append(f"{report}: a slack line without its path group")
                continue
            slack = float(match.group(1)) * 1000.0
            worst[group] = min(slack, worst.get(group, slack))
    if not worst:
        problems.append(f"{report} holds no path")
    return worst


# Notes

def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def load_notes(paths, problems):
    """Return the notes by (mode, check, group); a later file replaces a group of an earlier one."""
    notes = {}
    for path in paths:
        if not Path(path).is_file():
            problems.append(f"missing notes file {path}")
            continue
        try:
            data = tomllib.loads(Path(path).read_text())
        except tomllib.TOMLDecodeError as error:
            problems.append(f"{path}: {error}")
            continue
        for mode, checks in data.items():
            for check, groups in (checks.items() if isinstance(checks, dict) else []):
                for group, entries in (groups.items() if isinstance(groups, dict) else []):
                    key = (mode, check, group)
                    if mode not in MODE_TITLES or check not in CORNER_OF_CHECK or group not in NOTE_GROUPS:
                        problems.append(f"{path}: unknown note key {'.'.join(key)}")
                        continue
                    notes[key] = []
                    for index, entry in enumerate(entries if isinstance(entries, list) else [], 1):
                        if set(entry) != {"start", "end", "note"} or not all(
                                isinstance(value, str) and value.strip() for value in entry.values()):
                            problems.append(f"{path}: note {'.'.join(key)} {index} needs start, end and note")
                            continue
                        notes[key].append({"start": entry["start"], "end": entry["end"],
                                           "note": " ".join(entry["note"].split()),
                                           "label": f"{'.'.join(key)} {index}", "file": str(path), "used": 0})
                    if not notes[key]:
                        problems.append(f"{path}: {'.'.join(key)} has no notes")
            if not isinstance(checks, dict):
                problems.append(f"{path}: {mode} is not a table")
    return notes


def match_notes(paths, notes, timed, problems):
    """Give each path its note, and fail on a path without one or a note without its path."""
    for path in paths:
        if path.get("same_as"):
            continue
        key = (path["mode"], path["check"], path["group"])
        found = [note for note in notes.get(key, [])
                 if pattern_regex(note["start"]).fullmatch(path["start"])
                 and pattern_regex(note["end"]).fullmatch(path["end"])]
        if len(found) == 1:
            path["note"] = found[0]["note"]
            found[0]["used"] += 1
        elif not found:
            problems.append(f"{'.'.join(key)}: path {path['start']} to {path['end']} has no note")
        else:
            problems.append(f"{'.'.join(key)}: path {path['start']} to {path['end']} matches "
                            f"{len(found)} notes ({', '.join(note['label'] for note in found)})")
    for key, entries in notes.items():
        if key[:2] not in timed:
            continue
        for note in entries:
            if not note["used"]:
                problems.append(f"note {note['label']} of {note['file']} (start {note['start']}, "
                                f"end {note['end']}) matches no path")


# Sessions

def run_session(arguments, run, mode, corner, folder, sdc):
    """Run one timer session, or take the outputs of an earlier one with the same inputs."""
    inputs = {
        "def": str(run / "layout" / "final.def"), "def_sha256": digest(run / "layout" / "final.def"),
        "spef": str(run / "parasitics" / f"{corner}.spef"), "sdc": sdc, "sdc_sha256": digest(sdc),
        "script_sha256": digest(SCRIPT), "timer": arguments.timer,
    }
    stamp = folder / "inputs.json"
    figures = folder / "figures.tsv"
    if arguments.reuse and stamp.is_file() and figures.is_file():
        if json.loads(stamp.read_text()) == inputs and figures.read_text().rstrip().endswith("done"):
            say(f"{mode} {CORNER_NAMES[corner]}: outputs of the earlier session in {folder} reused")
            return 0, 0.0
    folder.mkdir(parents=True, exist_ok=True)
    for old in (stamp, figures, folder / "paths.rpt"):
        if old.exists():
            old.unlink()
    env = dict(os.environ)
    env.update({"PATHS_MODE": mode, "PATHS_CORNER": corner, "PATHS_OUT": str(folder),
                "PATHS_DEF": inputs["def"], "PATHS_SPEF": inputs["spef"], "PATHS_SDC": sdc,
                "PATHS_LIBERTY": str(run / "liberty")})
    say(f"{mode} {CORNER_NAMES[corner]}: session log in {folder / 'session.log'}")
    start = time.monotonic()
    with open(folder / "session.log", "w") as log:
        process = subprocess.Popen(shlex.split(arguments.timer) + [SCRIPT], env=env, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("paths:", "[ERROR", "Error")) or "Signal" in line:
                print("  " + line.rstrip(), flush=True)
        status = process.wait()
    seconds = time.monotonic() - start
    if status == 0:
        stamp.write_text(json.dumps(inputs, indent=1) + "\n")
    return status, seconds


def read_session(folder, mode, corner, problems):
    """Return the figures and paths of one session."""
    rows = []
    figures = folder / "figures.tsv"
    if figures.is_file():
        rows = [line.split("\t") for line in figures.read_text().splitlines() if line.strip()]
    if not rows or rows[-1][0] != "done":
        problems.append(f"{mode} {CORNER_NAMES[corner]}: the session did not finish")
        return None
    reports = read_reports(folder / "paths.rpt")
    session = {"worst": {}, "groups": {}, "paths": [], "none": [], "libraries": 0, "copies": []}
    for row in rows:
        if row[0] == "worst":
            session["worst"][row[1]] = float(row[2])
        elif row[0] == "group_worst":
            session["groups"][(row[1], row[2])] = float(row[3])
        elif row[0] == "path":
            number = int(row[1])
            if number not in reports or not reports[number]:
                problems.append(f"{mode} {CORNER_NAMES[corner]}: path {number} has no report")
                continue
            session["paths"].append({"mode": mode, "corner": corner, "check": row[2], "group": row[3],
                                     "rank": int(row[4]), "slack": float(row[5]), "start": row[6],
                                     "end": row[7], "report": reports[number]})
        elif row[0] == "libraries":
            session["libraries"] = int(row[1])
            session["copies"] = row[2:]
        elif row[0] == "none":
            session["none"].append({"mode": mode, "check": row[1], "group": row[2], "reason": row[3]})
        elif row[0] != "done":
            problems.append(f"{mode} {CORNER_NAMES[corner]}: unknown figure row {row[0]}")
    return session


def compare_with_signoff(run, mode, corner, session, problems):
    """Hold a session's worst slacks to the sign-off run's."""
    rows = []
    for check in ("setup", "hold"):
        theirs = signoff_worst(run, mode, corner, check, problems)
        ours = session["worst"].get(check)
        if ours is None:
            problems.append(f"{mode} {CORNER_NAMES[corner]}: the session found no {check} path")
        if theirs is not None and ours is not None and abs(ours - theirs) > TOLERANCE_PS:
            problems.append(f"{mode} {CORNER_NAMES[corner]}: worst {check} slack {ours:.3f} ps, sign-off "
                            f"{theirs:.3f} ps, {abs(ours - theirs):.3f} ps apart")
        rows.append((check, ours, theirs))
        report = run / "timing" / mode / corner / ("setup.rpt" if check == "setup" else "hold.rpt")
        for group, slack in signoff_groups(report, problems).items():
            mine = session["groups"].get((check, group))
            if mine is None:
                problems.append(f"{mode} {CORNER_NAMES[corner]}: path group {group} of {report} has no "
                                f"{check} path in the session")
            elif abs(mine - slack) > TOLERANCE_PS:
                problems.append(f"{mode} {CORNER_NAMES[corner]}: {check} of path group {group} {mine:.3f} ps, "
                                f"sign-off {slack:.1f} ps")
    return rows


# The file

def provenance(run, notes):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True).stdout.strip() or "unknown"
    watched = ["constraints", "flow/settings.tcl", "flow/load_corners.tcl", DRIVER, SCRIPT] + list(notes)
    local = subprocess.run(["git", "status", "--porcelain", "--"] + watched, capture_output=True,
                           text=True).stdout.splitlines()
    if local:
        commit += " with local changes to " + ", ".join(sorted({line[3:] for line in local}))
    verdict = json.loads((run / "report.json").read_text()).get("verdict", "unknown")
    return commit, verdict, digest(run / "layout" / "final.def")[:12]


def literal(text):
    return ["::", ""] + ["   " + line if line else "" for line in text.splitlines()] + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def path_block(path):
    target = f"{path['mode']}-path-{path['number']}"
    lines = [f".. _{target}:", ""]
    lines += [f"**Path {path['number']}**, ``{path['start']}`` to ``{path['end']}``, {path['check']} at the "
              f"{CORNER_NAMES[path['corner']]} corner, slack {path['slack']:+.1f} ps.", ""]
    if path.get("same_as"):
        return lines + [f"The same path as `path {path['same_as']} <{path['mode']}-path-{path['same_as']}_>`_ "
                        "above.", ""]
    lines += literal(path["text"])
    lines += [path.get("note", "No note."), ""]
    return lines


def write_file(out, arguments, run, sessions, comparisons, paths, absent, times):
    commit, verdict, layout = provenance(run, arguments.notes)
    copied = sorted({re.sub(r"_(SS|FF)_", "_{SS,FF}_", name)
                     for session in sessions.values() for name in session["copies"]})
    if copied:
        copies = (f"of which it reads the sign-off run's own copy where the run keeps one under ``{run}/liberty`` "
                  f"(here {', '.join(f'``{name}``' for name in copied)})")
    else:
        copies = f"none of which the sign-off run keeps a copy of under ``{run}/liberty``"
    notes = ", ".join(arguments.notes)
    lines = [
        f".. Generated by {DRIVER} with {SCRIPT}; do not edit.",
        f"   Run: {run} (verdict {verdict}, layout DEF sha256 {layout})",
        f"   Commit: {commit}",
        f"   Notes: {notes}",
        "",
    ]
    lines += heading("Worst paths", "=")
    lines += [
        f"These are the worst setup and hold paths of the sign-off run in ``{run}`` (verdict {verdict}), "
        "as its timer prints them with the clock network expanded. In each mode you find the five worst setup "
        "paths at the slow corner and the five worst hold paths at the fast corner, taken from the worst path of "
        "each endpoint with no two ending on one bus and no two starting at one register, and then the worst "
        "setup and hold path of each path group. "
        "A line after each path says what the path is and what would improve it.",
        "",
        f"Each mode and corner was timed in a session of its own, ``{SCRIPT}`` run by ``{arguments.timer}``. "
        "The session reads the kit's LEF, the corner's Liberty files (the standard cells of the three threshold "
        f"flavours and the three SRAM views), {copies}, the routed layout ``{run}/layout/final.def``, the parasitics "
        f"``{run}/parasitics/SS.spef`` or ``FF.spef`` and the mode's constraints (``constraints/func.sdc`` or "
        "``constraints/shift.sdc``), with ``clock_tree_built`` set, ``SIGNOFF_CORNER`` and ``SIGNOFF_MODE`` set "
        "as the sign-off run sets them, propagated clocks and on-chip variation. Its worst slacks must equal "
        f"those of the sign-off run within {TOLERANCE_PS} ps, and so must the worst slack of every path group "
        "that the run's own reports list.",
        "",
    ]
    rows = []
    for (mode, corner), found in comparisons.items():
        cells = []
        for check, ours, theirs in found:
            cells.append(f"{ours:+.3f} / {theirs:+.3f}" if ours is not None and theirs is not None else "not read")
        rows.append([mode, CORNER_NAMES[corner]] + cells + [f"{times.get((mode, corner), 0.0):.0f}"])
    lines += list_table(["Mode", "Corner", "Worst setup, session / sign-off (ps)",
                         "Worst hold, session / sign-off (ps)", "Session (s)"], rows)
    lines += [
        "Times are in ns and capacitance in fF. The Delay column is derated already. The timer does not print "
        "the derate, so the Derate column is added by the generator from the mode's constraints, which it "
        "checks to set exactly these: 0.95 early and 1.05 late on every cell and net delay, 0.90 early and "
        "1.10 late on the SRAM cells' delays, and 1.10 on the SRAM cells' setup and hold checks. A cell line "
        "(a driver pin, or an input port's driving cell) takes the cell derate, a pin line without fanout "
        "takes the net derate, and the library check line of an SRAM pin takes the check derate. Launch "
        "clock and data are late in setup and early in hold, and the capture clock the other way round. The "
        "column is checked against the constraints only, not against the timer's own stage delays.",
        "",
    ]

    for mode in MODE_TITLES:
        mode_paths = [path for path in paths if path["mode"] == mode]
        lines += heading(MODE_TITLES[mode], "-")
        rows = []
        for path in mode_paths:
            group = "worst" if path["group"] == "worst" else GROUPS[path["group"]]
            if path["group"] == "worst":
                group = f"worst {path['rank']}"
            rows.append([f"`{path['number']} <{mode}-path-{path['number']}_>`_", path["check"], group,
                         f"{path['slack']:+.1f}", f"``{path['start']}``", f"``{path['end']}``"])
        lines += list_table(["Path", "Check", "Group", "Slack (ps)", "Startpoint", "Endpoint"], rows,
                            widths=[6, 7, 20, 9, 29, 29])
        for check in ("setup", "hold"):
            corner = CORNER_OF_CHECK[check]
            lines += heading(f"Worst {check} paths at the {CORNER_NAMES[corner]} corner", "~")
            for path in mode_paths:
                if path["group"] == "worst" and path["check"] == check:
                    lines += path_block(path)
        lines += heading("Path groups", "~")
        for group, title in GROUPS.items():
            lines += heading(title, "^")
            for check in ("setup", "hold"):
                found = [path for path in mode_paths if path["group"] == group and path["check"] == check]
                missing = [entry for entry in absent if entry["mode"] == mode and entry["group"] == group
                           and entry["check"] == check]
                for path in found:
                    lines += path_block(path)
                for entry in missing:
                    corner = CORNER_NAMES[CORNER_OF_CHECK[check]]
                    if entry["reason"] == "no timed path":
                        lines += [f"No {check} path is timed in this group at the {corner} corner.", ""]
                    else:
                        lines += [f"No {check} path at the {corner} corner, because {entry['reason']}.", ""]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Report the worst paths of a sign-off run in full")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--work", required=True, help="folder for the sessions and the draft file")
    parser.add_argument("--out", help="file to write when every check passes")
    parser.add_argument("--draft", help="file to write in any case; WORK/worst_paths.rst if not given")
    parser.add_argument("--notes", action="append", help="notes file; a later one replaces groups of an earlier one")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of a mode, instead of constraints/MODE.sdc")
    parser.add_argument("--reuse", action="store_true",
                        help="take the outputs of earlier sessions that had the same inputs")
    arguments = parser.parse_args()
    arguments.notes = arguments.notes or ["runs/path_notes.toml"]
    run = Path(arguments.run)
    work = Path(arguments.work)
    problems = []

    # Check the inputs and the derates
    sdcs = {mode: f"constraints/{mode}.sdc" for mode in MODE_TITLES}
    for entry in arguments.sdc:
        mode, _, file = entry.partition("=")
        if mode not in sdcs or not file:
            parser.error(f"--sdc takes MODE=FILE with MODE one of {', '.join(sdcs)}")
        sdcs[mode] = file
    needed = [run / "report.json", run / "layout" / "final.def"]
    needed += [run / "parasitics" / f"{corner}.spef" for corner in CORNER_NAMES]
    for path in needed:
        if not path.is_file():
            problems.append(f"missing {path}")
    for mode, sdc in sdcs.items():
        check_derates(mode, sdc, problems)
    if problems:
        for problem in problems:
            say(f"error: {problem}")
        say(f"FAIL  {counted(len(problems), 'problem')} before any session")
        return 1

    # Time each mode and corner
    sessions = {}
    comparisons = {}
    times = {}
    for mode, corner in SESSIONS:
        folder = work / f"{mode}_{corner}"
        status, seconds = run_session(arguments, run, mode, corner, folder, sdcs[mode])
        times[(mode, corner)] = seconds
        if status != 0:
            problems.append(f"{mode} {CORNER_NAMES[corner]}: the session exited with {status}")
        session = read_session(folder, mode, corner, problems)
        if session is None:
            continue
        sessions[(mode, corner)] = session
        comparisons[(mode, corner)] = compare_with_signoff(run, mode, corner, session, problems)
        worst = ", ".join(f"{check} {ours:+.3f} ps (sign-off {theirs:+.3f})"
                          for check, ours, theirs in comparisons[(mode, corner)]
                          if ours is not None and theirs is not None)
        say(f"{mode} {CORNER_NAMES[corner]}: {len(session['paths'])} paths in {seconds:.0f} s, worst {worst}")

    # Put the paths in the order of the file, and add the derates
    paths = []
    absent = []
    order = [("worst", "setup"), ("worst", "hold")] + [(group, check) for group in GROUPS
                                                       for check in ("setup", "hold")]
    for mode in MODE_TITLES:
        found = []
        for check in ("setup", "hold"):
            session = sessions.get((mode, CORNER_OF_CHECK[check]))
            if session is None:
                continue
            tops = [path for path in session["paths"] if path["group"] == "worst"]
            if len(tops) < TOP_COUNT:
                problems.append(f"{mode} {check}: only {len(tops)} worst paths with distinct ends and starts")
            absent += session["none"]
            found += session["paths"]
        found.sort(key=lambda path: (order.index((path["group"], path["check"])), path["rank"]))
        seen = {}
        for number, path in enumerate(found, 1):
            path["number"] = number
            label = f"{mode} {path['check']} {path['group']} path {number}"
            path["text"], header = add_derates(path["report"], path["check"], problems, label)
            for key, name in (("start", "Startpoint"), ("end", "Endpoint")):
                if not path[key].startswith(header.get(name, "")):
                    problems.append(f"{label}: {name} {header.get(name)} of the report is not {path[key]}")
            key = (path["check"], path["start"], path["end"], round(path["slack"], 3))
            if key in seen:
                path["same_as"] = seen[key]
            else:
                seen[key] = number
        paths += found
    notes = load_notes(arguments.notes, problems)
    timed = {(mode, CHECK_OF_CORNER[corner]) for mode, corner in sessions}
    match_notes(paths, notes, timed, problems)

    # Write the draft, and publish it when everything passed
    draft = Path(arguments.draft) if arguments.draft else work / "worst_paths.rst"
    write_file(draft, arguments, run, sessions, comparisons, paths, absent, times)
    printed = len([path for path in paths if not path.get("same_as")])
    say(f"wrote {draft}: {printed} paths in full, {len(paths) - printed} repeated, "
        f"{len(absent)} group checks without a path")
    for problem in problems:
        say(f"error: {problem}")
    if problems:
        say(f"FAIL  {counted(len(problems), 'problem')}" + (f", {arguments.out} not written" if arguments.out else ""))
        return 1
    if arguments.out:
        write_file(Path(arguments.out), arguments, run, sessions, comparisons, paths, absent, times)
        say(f"wrote {arguments.out}")
    say(f"PASS  {printed} paths, every session within {TOLERANCE_PS} ps of sign-off, every path with its note, "
        f"in {sum(times.values()):.0f} s of sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
