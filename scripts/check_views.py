#!/usr/bin/env python3
# Hand-off views check

import argparse
import bisect
import os
import re
import shlex
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

TOP = "tsmux"
VIEWS = ["final.gds", "tsmux.lef", "tsmux_slow.lib", "tsmux_fast.lib", "final.v", "final_pg.v",
         "tsmux_slow.spef", "tsmux_fast.spef", "tsmux_func.sdc", "tsmux_shift.sdc"]
CORNERS = ("slow", "fast")
SDC_VIEWS = ("tsmux_func.sdc", "tsmux_shift.sdc")

# Pin edges and layers of the integration notes, first match wins
PIN_RULES = [
    ("west", ("M4", "M6"), ("ing_*",)),
    ("east", ("M4", "M6"), ("egr_*",)),
    ("south", ("M5", "M7"), ("clk_*", "rst_*", "div_sync", "test_mode", "scan_*")),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = ("M8", "M9")
EPSILON = 0.0005

SDC_COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator", "create_clock", "create_generated_clock",
    "group_path", "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_sense",
    "set_clock_sense", "set_clock_transition", "set_clock_uncertainty", "set_data_check", "set_disable_timing",
    "set_false_path", "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_max_delay", "set_max_time_borrow", "set_min_delay", "set_multicycle_path", "set_output_delay",
    "set_propagated_clock", "set_case_analysis", "set_drive", "set_driving_cell", "set_fanout_load",
    "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_fanout", "set_max_transition", "set_min_capacitance",
    "set_operating_conditions", "set_port_fanout_number", "set_resistance", "set_timing_derate", "set_voltage",
    "set_wire_load_min_block_size", "set_wire_load_mode", "set_wire_load_model", "set_wire_load_selection_group",
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "current_instance", "get_cells", "get_clocks",
    "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins", "get_ports",
    "set", "list", "expr", "concat",
}
FILE_COMMANDS = {"source", "read_sdc", "read_verilog", "read_liberty", "read_lef", "read_def", "read_db",
                 "read_spef", "open", "exec", "load", "package", "glob", "file", "cd"}
QUERIES = {"get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets", "get_pins",
           "get_ports"}
FILE_NAME = re.compile(r"\.(sdc|tcl|tm|lib|db|v|sv|spef|lef|def|gds|gz|json|yaml|toml|txt)$")

results = []


def verdict(passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  views: {text}", flush=True)
    return passed


def misses(items, limit=8):
    items = list(items)
    shown = "; ".join(str(item) for item in items[:limit])
    return shown + (f"; and {len(items) - limit} more" if len(items) > limit else "")


def finish():
    failed = results.count(False)
    print(f"views: {failed} of {len(results)} items failed")
    sys.exit(0 if results and failed == 0 else 1)


def glob_match(pattern, names):
    if pattern in names:
        return True
    if "*" not in pattern and "?" not in pattern:
        return False
    regex = re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))
    return any(regex.fullmatch(name) for name in names)


def rule_of(port):
    for edge, layers, patterns in PIN_RULES:
        if any(glob_match(pattern, [port]) for pattern in patterns):
            return edge, layers
    return None, None


def flow_setting(name):
    answer = subprocess.run(["tclsh"], input=f"source flow/settings.tcl\nputs ${name}\n",
                            capture_output=True, text=True, timeout=60)
    if answer.returncode != 0:
        raise RuntimeError(answer.stderr.strip())
    return answer.stdout.strip()


# Netlist

def read_netlist(path):
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{TOP}\b", text, flags=re.MULTILINE)
    if not start:
        raise ValueError(f"no module {TOP}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise ValueError(f"module {TOP} has no endmodule")
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text[start.start():end], flags=re.DOTALL)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, flags=re.MULTILINE):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    masters = Counter()
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[match.group(1)] += 1
    return ports, masters


# LEF abstract

def read_lef(path):
    macros = []
    unread = []
    macro = pin = None
    section = "library"
    layer = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        words = raw.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if section == "library":
            if keyword == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "class": None, "foreign": None,
                         "pins": {}}
                macros.append(macro)
                section = "macro"
            continue
        if section == "macro":
            if keyword == "CLASS":
                macro["class"] = words[1]
            elif keyword == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif keyword == "FOREIGN":
                macro["foreign"] = words[1]
            elif keyword in ("SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and words[1:2] == [macro["name"]]:
                section = "library"
            else:
                unread.append(f"line {number}: {raw.strip()}")
        elif section == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "PORT":
                section = "port"
                layer = None
            elif keyword == "END":
                section = "macro"
            else:
                unread.append(f"line {number}: {raw.strip()}")
        elif section == "port":
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                numbers = [word for word in words[1:] if word != ";"]
                if numbers[:1] == ["MASK"]:
                    numbers = numbers[2:]
                x1, y1, x2, y2 = (float(value) for value in numbers[:4])
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif keyword == "END":
                section = "pin"
            else:
                unread.append(f"line {number}: {raw.strip()}")
        elif section == "obs" and keyword == "END" and len(words) == 1:
            section = "macro"
    return macros, unread


# Liberty

class LibertyGroup:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        token = tokens[position]
        position += 1
        return token

    def parse_body(group):
        while True:
            name = take()
            if name == "}":
                return
            mark = take()
            if mark == ":":
                value = take()
                group.attributes[name] = value.strip('"')
                if position < len(tokens) and tokens[position] == ";":
                    take()
            elif mark == "(":
                arguments = []
                token = take()
                while token != ")":
                    if token != ",":
                        arguments.append(token.strip('"'))
                    token = take()
                follow = tokens[position] if position < len(tokens) else ";"
                if follow == "{":
                    take()
                    child = LibertyGroup(name, arguments)
                    group.groups.append(child)
                    parse_body(child)
                else:
                    if follow == ";":
                        take()
                    group.attributes[name] = arguments
            else:
                raise ValueError(f"cannot read the statement that begins '{name} {mark}'")

    kind = take()
    if take() != "(":
        raise ValueError("no library group")
    arguments = []
    token = take()
    while token != ")":
        arguments.append(token.strip('"'))
        token = take()
    if take() != "{":
        raise ValueError("no library body")
    library = LibertyGroup(kind, arguments)
    parse_body(library)
    return library


def liberty_pins(cell):
    pins = {}
    stack = list(cell.groups)
    while stack:
        group = stack.pop()
        if group.kind == "pin":
            for name in group.arguments:
                pins[name] = group
        elif group.kind == "bus":
            stack.extend(group.groups)
    return pins


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup_table(table, templates):
    template = templates.get(table.arguments[0]) if table.arguments else None
    variables = []
    indexes = []
    for axis in ("1", "2"):
        index = table.attributes.get(f"index_{axis}") or (template.attributes.get(f"index_{axis}") if template else None)
        if index:
            variables.append(template.attributes.get(f"variable_{axis}") if template else None)
            indexes.append(numbers(index[0]))
    rows = [numbers(row) for row in table.attributes["values"]]
    if len(indexes) == 2 and (len(rows) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in rows)):
        raise ValueError(f"a {table.kind} table does not fit its indexes")
    return tuple(variables), indexes, rows


def output_arcs(library, pins):
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    arcs = {}
    for name, pin in pins.items():
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind not in ("rising_edge", "falling_edge"):
                continue
            bound = "early" if "sdf_cond" in timing.attributes else "late"
            for table in timing.groups:
                if table.kind in ("cell_rise", "cell_fall") and "values" in table.attributes:
                    key = (name, timing.attributes.get("related_pin"), kind, bound, table.kind)
                    arcs[key] = lookup_table(table, templates)
    return arcs


def interpolate(indexes, rows, point):
    def segment(index, value):
        if len(index) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_right(index, value), 1), len(index) - 1)
        lower = upper - 1
        return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

    if len(indexes) == 1:
        lower, upper, share = segment(indexes[0], point[0])
        return rows[0][lower] + share * (rows[0][upper] - rows[0][lower])
    low1, high1, share1 = segment(indexes[0], point[0])
    low2, high2, share2 = segment(indexes[1], point[1])
    first = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    second = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return first + share1 * (second - first)


def compare_tables(slow, fast):
    """Return (fast over slow) for each slow entry inside the fast table's range."""
    slow_variables, slow_indexes, slow_rows = slow
    fast_variables, fast_indexes, fast_rows = fast
    if slow_variables != fast_variables:
        raise ValueError(f"the axes differ, {slow_variables} and {fast_variables}")
    pairs = []
    if not slow_indexes:
        return [(fast_rows[0][0], slow_rows[0][0])]
    second_axis = slow_indexes[1] if len(slow_indexes) == 2 else [None]
    for row, first in zip(slow_rows, slow_indexes[0]):
        for value, second in zip(row, second_axis):
            point = (first, second)
            inside = all(index[0] <= coordinate <= index[-1]
                         for index, coordinate in zip(fast_indexes, point))
            if inside:
                pairs.append((interpolate(fast_indexes, fast_rows, point), value))
    return pairs


# SDC reading

class SdcError(Exception):
    pass


class Word:
    def __init__(self, text, braced, commands):
        self.text = text
        self.braced = braced
        self.commands = commands


def parse_script(text, index, closing=None):
    commands = []
    length = len(text)
    while index < length:
        char = text[index]
        if char in " \t\r\n;":
            index += 1
            continue
        if text.startswith("\\\n", index):
            index += 2
            continue
        if closing and char == closing:
            return commands, index + 1
        if char == "#":
            while index < length and text[index] != "\n":
                index += 2 if text[index] == "\\" else 1
            continue
        start = index
        words = []
        while index < length:
            char = text[index]
            if char in " \t\r":
                index += 1
                continue
            if text.startswith("\\\n", index):
                index += 2
                continue
            if char in "\n;" or (closing and char == closing):
                break
            word, index = parse_word(text, index, closing)
            words.append(word)
        commands.append((start, words))
    if closing:
        raise SdcError("a [ is never closed")
    return commands, index


def parse_word(text, index, closing):
    length = len(text)
    if text[index] == "{":
        depth = 1
        end = index + 1
        while end < length and depth:
            if text[end] == "\\":
                end += 2
                continue
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        if depth:
            raise SdcError("a { is never closed")
        return Word(text[index + 1:end - 1], True, []), end
    quoted = text[index] == '"'
    end = index + 1 if quoted else index
    parts = []
    nested = []
    while True:
        if end >= length:
            if quoted:
                raise SdcError('a " is never closed')
            break
        char = text[end]
        if quoted and char == '"':
            end += 1
            break
        if not quoted and (char in " \t\r\n;" or (closing and char == closing)):
            break
        if text.startswith("\\\n", end):
            if not quoted:
                break
            parts.append(" ")
            end += 2
            continue
        if char == "\\":
            parts.append(text[end:end + 2])
            end += 2
            continue
        if char == "[":
            commands, end = parse_script(text, end + 1, "]")
            nested.append(commands)
            parts.append("[]")
            continue
        parts.append(char)
        end += 1
    return Word("".join(parts), False, nested), end


def walk(commands):
    for start, words in commands:
        yield start, words
        for word in words:
            for nested in word.commands:
                yield from walk(nested)


def check_sdc_text(path, ports):
    text = path.read_text()
    lines = [index for index, char in enumerate(text) if char == "\n"]
    commands, _ = parse_script(text, 0)
    faults = []
    created = set()
    named_clocks = []
    named_ports = []
    variables = set()
    names = Counter()
    for start, words in walk(commands):
        line = bisect.bisect_left(lines, start) + 1
        if not words:
            continue
        head = words[0]
        if head.commands or (not head.braced and "$" in head.text):
            faults.append(f"line {line}: a computed command name")
            continue
        command = head.text
        names[command] += 1
        if command in FILE_COMMANDS:
            faults.append(f"line {line}: {command} reads or runs another file")
        elif command not in SDC_COMMANDS:
            faults.append(f"line {line}: {command} is not an SDC command")
        if command == "set" and len(words) > 1:
            variables.add(words[1].text)
        for word in words[1:]:
            if not word.braced:
                for variable in re.findall(r"\$\{?(?:::)?([A-Za-z_]\w*)", word.text):
                    if variable not in variables:
                        faults.append(f"line {line}: ${variable} is not set in the file")
        items = [item for word in words[1:] if not word.commands for item in word.text.split()]
        if command in QUERIES:
            patterns = [item for item in items if not item.startswith("-")]
            if command == "get_ports":
                named_ports.extend((line, pattern) for pattern in patterns)
            elif command == "get_clocks":
                named_clocks.extend((line, pattern) for pattern in patterns)
            continue
        for item in items:
            if item.startswith(("/", "~", "./", "../")) or "/../" in item or FILE_NAME.search(item):
                faults.append(f"line {line}: {item} is a path outside the views")
        arguments = [word.text for word in words] + [""]
        if command in ("create_clock", "create_generated_clock") and "-name" in arguments:
            created.add(arguments[arguments.index("-name") + 1])
        elif command == "create_clock":
            for word in words[1:]:
                for nested in word.commands:
                    created.update(item for _, parts in nested for part in parts[1:] for item in part.text.split())
        if "-clock" in arguments[:-2]:
            clock_word = words[arguments.index("-clock") + 1]
            if not clock_word.commands:
                named_clocks.append((line, clock_word.text))
    for line, pattern in named_clocks:
        if not glob_match(pattern, created):
            faults.append(f"line {line}: clock {pattern} is not created in the file")
    port_names = set(ports) | {name.split("[")[0] for name in ports}
    for line, pattern in named_ports:
        if not glob_match(pattern, port_names):
            faults.append(f"line {line}: port {pattern} is not a port of the netlist")
    return faults, created, names


def load_sdc(layout, sdc, corner, netlist, log):
    environment = dict(os.environ, CHECK_SDC=str(sdc), CHECK_CORNER=corner, CHECK_NETLIST=str(netlist))
    try:
        run = subprocess.run(shlex.split(layout) + ["scripts/check_views.tcl"], env=environment,
                             capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"the layout tool did not run ({error})"]
    log.write_text(run.stdout + run.stderr)
    output = (run.stdout + run.stderr).splitlines()
    marker = next((index for index, line in enumerate(output) if line.endswith("reading the constraints")), None)
    if marker is None:
        return None, [f"the netlist and libraries did not load, exit {run.returncode}, see {log}"]
    faults = [re.sub(r"^views: \S+ at the \w+ corner: ", "", line.strip()) for line in output[marker + 1:]
              if "[WARNING" in line or "[ERROR" in line or line.startswith("Error") or "read_sdc stopped" in line]
    clocks = None
    for line in output[marker + 1:]:
        match = re.search(r": clocks (.*)$", line)
        if match:
            clocks = set(match.group(1).split())
    if run.returncode != 0 or not any(line.endswith(": loaded") for line in output):
        faults.append(f"the load did not finish, exit {run.returncode}, see {log}")
    return clocks, faults


parser = argparse.ArgumentParser(description="Check the hand-off views as a chip team takes them")
parser.add_argument("--views", default="build/tsmux", help="folder that holds the views")
parser.add_argument("--layout", help="layout tool command that runs scripts/check_views.tcl")
parser.add_argument("--out", default="build/checks/views", help="working folder")
parser.add_argument("--case", help="TOML file of faults to apply to the views, for a known-bad case")
args = parser.parse_args()
views = Path(args.views)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
print(f"views: checking {views}, working in {out}")

# Read the case
case = {}
if args.case:
    try:
        case = tomllib.loads(Path(args.case).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        verdict(False, f"cannot read the case {args.case} ({error})")
        finish()
    print(f"views: applying the faults of {args.case}")

# Check that every view is there
present = {}
for name in VIEWS:
    path = views / name
    present[name] = path.is_file() and path.stat().st_size > 0
    if not present[name]:
        print(f"views: {path} is {'empty' if path.is_file() else 'missing'}")
verdict(all(present.values()), f"{sum(present.values())} of {len(VIEWS)} views present and not empty")

# Read the netlists
ports = {}
pg_masters = Counter()
if present["final.v"] and present["final_pg.v"]:
    try:
        ports, masters = read_netlist(views / "final.v")
        pg_ports, pg_masters = read_netlist(views / "final_pg.v")
    except (OSError, ValueError) as error:
        verdict(False, f"cannot read the netlists ({error})")
    else:
        signal_ports = {name: direction for name, direction in pg_ports.items() if name not in SUPPLIES}
        supply_ports = {name: pg_ports.get(name) for name in SUPPLIES}
        print(f"views: final.v has {len(ports)} ports and {sum(masters.values())} instances, "
              f"final_pg.v {len(pg_ports)} ports and {sum(pg_masters.values())} instances")
        verdict(bool(ports) and signal_ports == ports and all(value == "inout" for value in supply_ports.values())
                and not set(SUPPLIES) & set(ports),
                "final_pg.v has the ports of final.v and the inout supplies VDD and VSS, final.v has no supplies")
else:
    verdict(False, "the netlists are missing, so no view can be held to the ports")

# Read the abstract
lef = None
if present["tsmux.lef"]:
    try:
        macros, unread = read_lef(views / "tsmux.lef")
    except (OSError, ValueError, IndexError) as error:
        macros, unread = [], [str(error)]
    if unread or len(macros) != 1:
        verdict(False, f"tsmux.lef holds {len(macros)} macros and {len(unread)} unread lines: {misses(unread)}")
    else:
        lef = macros[0]
for fault in case.get("lef_pin", []) if lef else []:
    pin = lef["pins"].get(fault["name"])
    if pin is None:
        print(f"views: the case names {fault['name']}, which has no LEF pin")
    elif "rect" in fault:
        pin["shapes"] = [(fault["layer"], *fault["rect"])]
    else:
        pin["shapes"] = [(fault["layer"], *shape[1:]) for shape in pin["shapes"]]

# Check the outline
if lef:
    width, height = lef["size"] or (0.0, 0.0)
    verdict(lef["name"] == TOP and lef["class"] == "BLOCK" and lef["origin"] == (0.0, 0.0) and width > 0
            and height > 0, f"LEF macro {lef['name']}, class {lef['class']}, origin {lef['origin']}, "
            f"size {width} x {height} um")

# Check each port's pin, edge and layer
if lef and ports:
    placed = Counter()
    faults = []
    for port, direction in sorted(ports.items()):
        edge, layers = rule_of(port)
        pin = lef["pins"].get(port)
        if edge is None:
            faults.append(f"{port} has no stated edge")
            continue
        if pin is None or not pin["shapes"]:
            faults.append(f"{port} has no LEF pin")
            continue
        if pin["direction"] != direction.upper():
            faults.append(f"{port} is {pin['direction']} in the LEF and {direction} in the netlist")
        wrong = sorted({shape[0] for shape in pin["shapes"] if shape[0] not in layers})
        if wrong:
            faults.append(f"{port} is on {', '.join(wrong)}, not {' or '.join(layers)}")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < -EPSILON or y1 < -EPSILON or x2 > width + EPSILON or y2 > height + EPSILON:
                faults.append(f"{port} has a shape outside the die, {x1} {y1} {x2} {y2}")
        touches = {
            "west": any(abs(shape[1]) <= EPSILON for shape in pin["shapes"]),
            "east": any(abs(shape[3] - width) <= EPSILON for shape in pin["shapes"]),
            "south": any(abs(shape[2]) <= EPSILON for shape in pin["shapes"]),
        }
        if not touches[edge]:
            sides = [side for side, hit in touches.items() if hit] or ["no edge"]
            faults.append(f"{port} should be on the {edge} edge, found on {', '.join(sides)}")
        else:
            placed[edge] += 1
    extra = sorted(set(lef["pins"]) - set(ports) - set(SUPPLIES))
    faults.extend(f"LEF pin {name} is not a netlist port" for name in extra)
    print("views: pins on " + ", ".join(f"{edge} {placed[edge]}" for edge, _, _ in PIN_RULES))
    verdict(not faults, f"{len(ports)} netlist ports have a LEF pin on their stated edge and layer"
            if not faults else f"{len(faults)} pin faults: {misses(faults)}")

# Check the supply pins
if lef:
    faults = []
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"{name} has no LEF pin")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != set(SUPPLY_LAYERS):
            faults.append(f"{name} is on {', '.join(sorted(layers)) or 'no layer'}, not {' and '.join(SUPPLY_LAYERS)}")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if x1 < -EPSILON or y1 < -EPSILON or x2 > width + EPSILON or y2 > height + EPSILON:
                faults.append(f"{name} has a shape outside the die")
        print(f"views: {name} has {len(pin['shapes'])} shapes on {', '.join(sorted(layers))}")
    verdict(not faults, "VDD and VSS are the M8 and M9 mesh" if not faults else misses(faults))

# Check the layout against the abstract
if present["final.gds"] and lef:
    try:
        import klayout.db as db
        platform = flow_setting("platform_dir")
        technology = Path(platform) / "KLayout" / "asap7.lyt"
        layer_map = dict(re.findall(r"'([\w.]+) : (\d+/\d+)'", technology.read_text()))
        print(f"views: reading {views / 'final.gds'}")
        layout = db.Layout()
        layout.read(str(views / "final.gds"))
    except Exception as error:
        verdict(False, f"cannot read the GDS ({error})")
    else:
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else db.DBox()
        die_layer = layout.find_layer(*(int(part) for part in layer_map.get("DIEAREA", "-1/0").split("/")))
        die = layout.top_cell().dbbox_per_layer(die_layer) if len(tops) == 1 and die_layer is not None \
            else db.DBox()
        expected = db.DBox(0, 0, width, height)
        print(f"views: GDS top cells {', '.join(tops)}, extent {box}, die area {die}")
        same = all(abs(a - b) <= EPSILON for a, b in ((box.left, 0), (box.bottom, 0), (box.right, width),
                                                      (box.top, height), (die.left, 0), (die.bottom, 0),
                                                      (die.right, width), (die.top, height)))
        verdict(tops == [lef["name"]] and not die.empty() and same,
                f"GDS top cell {', '.join(tops)} and outline {die} match the LEF macro {lef['name']} {expected}")

        # Find each pin's label inside its LEF shape
        if len(tops) == 1:
            top = layout.top_cell()
            labels = {}
            for name, spec in layer_map.items():
                if not name.endswith(".LABEL"):
                    continue
                index = layout.find_layer(*(int(part) for part in spec.split("/")))
                if index is None:
                    continue
                shapes = top.begin_shapes_rec(index)
                shapes.max_depth = 0
                while not shapes.at_end():
                    shape = shapes.shape()
                    if shape.is_text():
                        point = shape.text_dpos
                        labels.setdefault(shape.text_string, []).append((name[:-6], point.x, point.y))
                    shapes.next()
            faults = []
            for name, pin in sorted(lef["pins"].items()):
                found = any(label[0] == layer and x1 - EPSILON <= label[1] <= x2 + EPSILON
                            and y1 - EPSILON <= label[2] <= y2 + EPSILON
                            for label in labels.get(name, []) for layer, x1, y1, x2, y2 in pin["shapes"])
                if not found:
                    faults.append(name)
            verdict(not faults, f"every one of {len(lef['pins'])} LEF pins has its label on its layer in the GDS"
                    if not faults else f"{len(faults)} LEF pins have no matching GDS label: {misses(faults)}")

            # Count the cells of the layout against the netlist with supplies
            placed = Counter()
            for instance in top.each_inst():
                name = instance.cell.name
                if not name.startswith("VIA"):
                    placed[name] += instance.na * instance.nb if instance.is_regular_array() else 1
            faults = [f"{master} {placed[master]} in the GDS, {pg_masters[master]} in final_pg.v"
                      for master in sorted(set(placed) | set(pg_masters)) if placed[master] != pg_masters[master]]
            verdict(bool(pg_masters) and not faults,
                    f"the GDS places {sum(placed.values())} cells of {len(placed)} masters, as final_pg.v"
                    if not faults else f"{len(faults)} masters differ: {misses(faults)}")

# Read the Liberty views
libraries = {}
for corner in CORNERS:
    name = f"tsmux_{corner}.lib"
    if not present[name]:
        continue
    try:
        libraries[corner] = read_liberty(views / name)
    except (OSError, ValueError, IndexError) as error:
        verdict(False, f"cannot read {name} ({error})")
if case.get("swap_liberty") and len(libraries) == 2:
    libraries = {"slow": libraries["fast"], "fast": libraries["slow"]}

# Check each Liberty view's cell and pins
cells = {}
for corner, library in libraries.items():
    found = [cell for cell in library.find("cell") if cell.arguments == [TOP]]
    if len(found) != 1:
        verdict(False, f"tsmux_{corner}.lib has {len(found)} cells named {TOP}")
        continue
    cells[corner] = found[0]
    pins = liberty_pins(found[0])
    power = sorted(name for group in found[0].find("pg_pin") for name in group.arguments)
    faults = [] if library.arguments == [f"tsmux_{corner}"] else [f"library {library.arguments[0]}"]
    faults += [] if power == ["VDD", "VSS"] else [f"supplies {', '.join(power) or 'none'}"]
    faults += [f"{name} missing" for name in sorted(set(ports) - set(pins))]
    faults += [f"{name} is not a netlist port" for name in sorted(set(pins) - set(ports))]
    faults += [f"{name} is {pins[name].attributes.get('direction')}, not {ports[name]}"
               for name in sorted(set(pins) & set(ports)) if pins[name].attributes.get("direction") != ports[name]]
    print(f"views: tsmux_{corner}.lib library {library.arguments[0]}, {len(pins)} pins, supplies "
          f"{', '.join(power)}, {library.attributes.get('nom_voltage')} V, "
          f"{library.attributes.get('nom_temperature')} C")
    verdict(bool(ports) and not faults,
            f"tsmux_{corner}.lib pins and supplies match the netlist"
            if not faults else f"tsmux_{corner}.lib: {misses(faults)}")

# Compare the corners
if len(cells) == 2:
    faults = []
    compared = 0
    worst = None
    try:
        slow_arcs = output_arcs(libraries["slow"], liberty_pins(cells["slow"]))
        fast_arcs = output_arcs(libraries["fast"], liberty_pins(cells["fast"]))
    except (KeyError, ValueError, IndexError) as error:
        slow_arcs = fast_arcs = {}
        faults.append(f"cannot read the clock-to-output tables ({error})")
    faults += [f"{key[0]} {key[3]} {key[4]} only in one view" for key in sorted(set(slow_arcs) ^ set(fast_arcs))]
    for key in sorted(set(slow_arcs) & set(fast_arcs)):
        try:
            pairs = compare_tables(slow_arcs[key], fast_arcs[key])
        except (ValueError, IndexError) as error:
            faults.append(f"{key[0]} {key[3]} {key[4]}: {error}")
            continue
        if not pairs:
            faults.append(f"{key[0]} {key[3]} {key[4]}: no entry in the range of both tables")
        for fast_value, slow_value in pairs:
            compared += 1
            ratio = fast_value / slow_value if slow_value > 0 else float("inf")
            if worst is None or ratio > worst[0]:
                worst = (ratio, key[0], key[3], key[4], fast_value, slow_value)
        if any(not 0 < fast_value < slow_value for fast_value, slow_value in pairs):
            faults.append(f"{key[0]} {key[3]} {key[4]} is not faster at the fast corner")
    units = [libraries[corner].attributes.get("time_unit") for corner in CORNERS]
    voltages = [float(libraries[corner].attributes.get("nom_voltage", "nan")) for corner in CORNERS]
    if units[0] != units[1]:
        faults.append(f"time units {units[0]} and {units[1]}")
    if not voltages[1] > voltages[0]:
        faults.append(f"the fast view's {voltages[1]} V is not above the slow view's {voltages[0]} V")
    if worst:
        print(f"views: {len(slow_arcs)} clock-to-output tables, {compared} entries compared, fast over slow at "
              f"most {worst[0]:.2f} ({worst[1]} {worst[2]} {worst[3]}, {worst[4]:.1f} against {worst[5]:.1f}, "
              f"unit {units[0]})")
    verdict(bool(slow_arcs) and not faults, "every clock-to-output delay of the fast view is under the slow one's"
            if not faults else f"{len(faults)} corner faults: {misses(faults)}")
else:
    verdict(False, "the corners cannot be compared without both Liberty views")

# Check the parasitics header and ports
for corner in CORNERS:
    name = f"tsmux_{corner}.spef"
    if not present[name]:
        continue
    design = None
    spef_ports = {}
    with open(views / name) as spef:
        section = None
        for line in spef:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "ports":
                words = line.split()
                if not words:
                    continue
                if words[0].startswith("*") and not words[0][1:].isdigit():
                    break
                spef_ports[words[0]] = words[1] if len(words) > 1 else ""
    directions = {"input": "I", "output": "O", "inout": "B"}
    faults = [f"{port} missing" for port in sorted(set(ports) - set(spef_ports))]
    faults += [f"{port} is not a netlist port" for port in sorted(set(spef_ports) - set(ports))]
    faults += [f"{port} is {spef_ports[port]}" for port in sorted(set(ports) & set(spef_ports))
               if spef_ports[port] != directions[ports[port]]]
    verdict(design == TOP and bool(ports) and not faults,
            f"{name} design {design}, {len(spef_ports)} ports as the netlist"
            if not faults else f"{name} design {design}: {misses(faults)}")

# Check that each constraint file stands alone
sdc_files = {}
sdc_clocks = {}
for name in SDC_VIEWS:
    if not present[name]:
        continue
    path = views / name
    extra = [line for fault in case.get("sdc_lines", []) if fault["view"] == name for line in fault["lines"]]
    if extra:
        path = out / name
        path.write_text((views / name).read_text() + "\n".join(extra) + "\n")
        print(f"views: {name} with {len(extra)} lines of the case, as {path}")
    sdc_files[name] = path
    try:
        faults, created, commands = check_sdc_text(path, ports)
    except (OSError, SdcError) as error:
        verdict(False, f"cannot read {name} ({error})")
        continue
    sdc_clocks[name] = created
    print(f"views: {name} has {sum(commands.values())} commands, clocks {', '.join(sorted(created))}")
    verdict(not faults, f"{name} runs only SDC commands, reads no other file, and names only its own clocks "
            "and the netlist's ports" if not faults else f"{name}: {len(faults)} faults: {misses(faults)}")

# Load each constraint file at each corner
if not args.layout:
    verdict(False, "no layout tool command (--layout), so the constraints were not loaded")
elif present["final.v"]:
    for name, path in sdc_files.items():
        for corner in CORNERS:
            log = out / f"{Path(name).stem}_{corner}.log"
            print(f"views: loading {name} with final.v and the {corner} libraries")
            clocks, faults = load_sdc(args.layout, path.resolve(), corner, (views / "final.v").resolve(), log)
            if clocks is not None and name in sdc_clocks and clocks != sdc_clocks[name]:
                faults.append(f"the tool has clocks {', '.join(sorted(clocks))}")
            verdict(not faults, f"{name} loads at the {corner} corner with clocks {', '.join(sorted(clocks or []))}"
                    if not faults else f"{name} at the {corner} corner: {misses(faults, 4)}")

finish()
