#!/usr/bin/env python3
# Metal change splice

import argparse
import json
import math
import re
import sys
from collections import defaultdict

UPPER_LAYERS = {"V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
CHANGE_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
ROUTE_PREFIX = "metal_eco_route_"
TARGET_PREFIX = "metal_eco_target_"
TARGET_LAYERS = {"M2", "M3", "M4"}
TARGET_LENGTH = 300
STUB_REACH = 25000


def log(text):
    print(f"metal_eco: {text}", flush=True)


def fail(text):
    print(f"metal_eco: error: {text}", flush=True)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", plain(name))


# LEF reading

class Lef:
    def __init__(self):
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def read(self, path):
        scale = 1000
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            words = lines[index].split()
            index += 1
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                while index < len(lines):
                    inner = lines[index].split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "WIDTH" and name not in self.widths:
                        self.widths[name] = round(float(inner[1]) * scale)
            elif words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                shapes = []
                layer = None
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if inner and inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner and inner[0] == "RECT" and layer:
                        values = [round(float(v) * scale) for v in inner[1:5]]
                        shapes.append((layer, tuple(values)))
                self.vias[name] = shapes
            elif words[0] == "MACRO":
                name = words[1]
                size = (0, 0)
                pins = defaultdict(list)
                pin = None
                layer = None
                while index < len(lines):
                    inner = lines[index].replace(";", " ").split()
                    index += 1
                    if inner[:2] == ["END", name]:
                        break
                    if not inner:
                        continue
                    if inner[0] == "SIZE":
                        size = (round(float(inner[1]) * scale), round(float(inner[3]) * scale))
                    elif inner[0] == "PIN":
                        pin = inner[1]
                    elif inner[0] == "OBS":
                        pin = None
                    elif inner[0] == "LAYER":
                        layer = inner[1]
                    elif inner[0] == "RECT" and pin:
                        values = [round(float(v) * scale) for v in inner[1:5]]
                        pins[pin].append((layer, tuple(values)))
                    elif inner[0] == "POLYGON" and pin:
                        xs = [round(float(v) * scale) for v in inner[1::2]]
                        ys = [round(float(v) * scale) for v in inner[2::2]]
                        pins[pin].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                self.macros[name] = (size, dict(pins))


def place(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        box = (x1, y1, x2, y2)
    elif orient == "S":
        box = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        box = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        box = (x1, height - y2, x2, height - y1)
    elif orient == "E":
        box = (y1, width - x2, y2, width - x1)
    elif orient == "W":
        box = (height - y2, x1, height - y1, x2)
    elif orient == "FE":
        box = (y1, x1, y2, x2)
    else:
        box = (height - y2, width - x2, height - y1, width - x1)
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# DEF reading

class Net:
    def __init__(self, name, pins, head_tail, routes, extra):
        self.name = name
        self.pins = pins
        self.use = head_tail
        self.routes = routes
        self.extra = extra

    def text(self):
        lines = []
        head = [f"( {inst} {pin} )" for inst, pin in self.pins] + ([self.use] if self.use else [])
        lines.append(" ".join(["    -", self.name] + head))
        for index, route in enumerate(self.routes):
            keyword = "+ ROUTED" if index == 0 else "NEW"
            lines.append(f"      {keyword} {route}")
        for item in self.extra:
            lines.append(f"      {item}")
        lines[-1] += " ;"
        return "\n".join(lines) + "\n"


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.lines = text.split("\n")
        self.section = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if len(words) >= 2 and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and words[-1] == ";":
                self.section.setdefault(words[0], [number, None])
            elif len(words) == 2 and words[0] == "END" and words[1] in self.section:
                self.section[words[1]][1] = number
        self.nets = {}
        self.order = []
        self.raw = {}
        start, end = self.section["NETS"]
        entry = []
        for line in self.lines[start + 1:end]:
            if line.startswith("    - ") and entry:
                self.add_net(entry)
                entry = []
            entry.append(line)
        if entry:
            self.add_net(entry)

    def add_net(self, entry):
        raw = "\n".join(entry) + "\n"
        body = " ".join(line.strip() for line in entry)
        if body.endswith(";"):
            body = body[:-1].rstrip()
        name = body.split()[1]
        parts = re.split(r"\s(?=\+ )|\s(?=NEW )", body)
        head = parts[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", head[len("- " + name):])
        use = []
        routes = []
        extra = []
        for part in parts[1:]:
            if part.startswith("+ ROUTED "):
                routes.append(part[len("+ ROUTED "):].strip())
            elif part.startswith("NEW "):
                routes.append(part[len("NEW "):].strip())
            elif part.startswith("+ USE") and not routes:
                use.append(part.strip())
            else:
                extra.append(part.strip())
        self.nets[name] = Net(name, pins, " ".join(use), routes, extra)
        self.order.append(name)
        self.raw[name] = raw

    def block(self, key):
        start, end = self.section[key]
        return "\n".join(self.lines[start:end + 1])

    def components(self):
        start, end = self.section["COMPONENTS"]
        places = {}
        for line in self.lines[start + 1:end]:
            match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                places[match[1]] = (match[2], (int(match[3]), int(match[4])), match[5])
        return places

    def io_pins(self):
        start, end = self.section["PINS"]
        text = " ".join(self.lines[start + 1:end])
        shapes = defaultdict(list)
        for entry in text.split(" - ")[1:]:
            net = re.search(r"\+ NET (\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            spot = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if net and layer and spot:
                x, y = int(spot[1]), int(spot[2])
                box = (x + int(layer[2]), y + int(layer[3]), x + int(layer[4]), y + int(layer[5]))
                shapes[net[1]].append((layer[1], box))
        return shapes

    def block_vias(self, lef):
        start, end = self.section["VIAS"]
        text = " ".join(self.lines[start + 1:end])
        for entry in text.split(" - ")[1:]:
            name = entry.split()[0]
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                lef.vias[name] = [(r[0], tuple(int(v) for v in r[1:])) for r in rects]
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
            enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if not (layers and cut and spacing and enclosure):
                continue
            rows, cols = (int(rowcol[1]), int(rowcol[2])) if rowcol else (1, 1)
            width = cols * int(cut[1]) + (cols - 1) * int(spacing[1])
            height = rows * int(cut[2]) + (rows - 1) * int(spacing[2])
            half = (width // 2, height // 2)
            bottom = (-half[0] - int(enclosure[1]), -half[1] - int(enclosure[2]),
                      half[0] + int(enclosure[1]), half[1] + int(enclosure[2]))
            top = (-half[0] - int(enclosure[3]), -half[1] - int(enclosure[4]),
                   half[0] + int(enclosure[3]), half[1] + int(enclosure[4]))
            lef.vias[name] = [(layers[1], bottom), (layers[2], (-half[0], -half[1], half[0], half[1])), (layers[3], top)]


# Route geometry

def route_shapes(route, lef):
    words = route.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points = []
    index = 1
    patch = None
    via = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if patch is not None:
                patch = [int(v) for v in values]
            else:
                x = values[0]
                y = values[1]
                if points:
                    x = points[-1][0] if x == "*" else int(x)
                    y = points[-1][1] if y == "*" else int(y)
                else:
                    x, y = int(x), int(y)
                points.append((x, y))
            index = close + 1
        elif word == "RECT":
            patch = []
            index += 1
        elif word in ("MASK", "STYLE", "TAPER", "TAPERRULE"):
            index += 2 if word != "TAPER" else 1
        elif word == "VIRTUAL":
            index += 1
        else:
            via = word
            index += 1
    shapes = []
    if patch:
        x, y = points[0]
        shapes.append((layer, (x + patch[0], y + patch[1], x + patch[2], y + patch[3])))
    elif len(points) >= 2:
        half = lef.widths.get(layer, 18) // 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            shapes.append((layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)))
    if via:
        x, y = points[-1]
        for via_layer, (a, b, c, d) in lef.vias.get(via, [(layer, (-9, -9, 9, 9))]):
            shapes.append((via_layer, (x + a, y + b, x + c, y + d)))
    return shapes, via


def box_distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def touch(first, second, full=False):
    # Return whether two items share metal
    # With full, the overlap must be as wide as the narrower shape in both
    # directions. The router's check calls a wire end that only partly
    # overlaps a via landing a tie and not a connection.
    for layer, box in first:
        for other_layer, other in second:
            if layer != other_layer:
                continue
            width = min(box[2], other[2]) - max(box[0], other[0])
            height = min(box[3], other[3]) - max(box[1], other[1])
            if width <= 0 or height <= 0:
                continue
            if not full:
                return True
            need = min(box[2] - box[0], box[3] - box[1], other[2] - other[0], other[3] - other[1])
            if width >= need and height >= need:
                return True
    return False


def centre(shapes):
    xs = [v for _, box in shapes for v in (box[0], box[2])]
    ys = [v for _, box in shapes for v in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def bound(shapes):
    return (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
            max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))


def graph(elements, pins, patches=frozenset()):
    # Return neighbours among elements and the pins that each element touches
    count = len(elements)
    neighbours = [set() for _ in range(count)]
    boxes = [bound(shapes) for shapes in elements]
    order = sorted(range(count), key=lambda i: boxes[i][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if boxes[second][0] > boxes[first][2]:
                break
            if boxes[second][1] > boxes[first][3] or boxes[first][1] > boxes[second][3]:
                continue
            full = first not in patches and second not in patches
            if touch(elements[first], elements[second], full):
                neighbours[first].add(second)
                neighbours[second].add(first)
    touches = [set() for _ in range(count)]
    for index, shapes in enumerate(elements):
        for key, pin_shapes in pins.items():
            if touch(shapes, pin_shapes):
                touches[index].add(key)
    return neighbours, touches


def dead_end(index, neighbours, removed, patches, depth=8):
    # Return whether an item can go without parting the items around it
    # A patch goes only with the last item that it touches, since it may
    # hold the minimum area of what stays. Patches join nothing, so they
    # are left out of the search.
    if index in patches:
        return not neighbours[index] - removed
    live = neighbours[index] - removed - patches
    if len(live) <= 1:
        return True
    start = min(live)
    reached = {start}
    frontier = [start]
    for _ in range(depth):
        following = []
        for item in frontier:
            for other in sorted(neighbours[item] - removed - patches - reached - {index}):
                reached.add(other)
                following.append(other)
        frontier = following
        if live <= reached:
            return True
    return live <= reached


def connected(elements, pins, patches=frozenset()):
    # Return the groups of pins that the wiring joins
    neighbours, touches = graph(elements, pins, patches)
    parent = {key: key for key in pins}

    def find(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    seen = [False] * len(elements)
    for start in range(len(elements)):
        if seen[start]:
            continue
        stack = [start]
        seen[start] = True
        group = set()
        while stack:
            index = stack.pop()
            group |= touches[index]
            for other in neighbours[index]:
                if not seen[other]:
                    seen[other] = True
                    stack.append(other)
        group = list(group)
        for key in group[1:]:
            parent[find(key)] = find(group[0])
    groups = defaultdict(set)
    for key in pins:
        groups[find(key)].add(key)
    return list(groups.values())


# Change list

def read_changes(path):
    changes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "move" and len(words) == 4:
                changes.append(("move", escaped(words[1]), words[2], plain(words[3])))
            elif words[0] == "open" and len(words) == 3:
                changes.append(("open", escaped(words[1]), words[2], None))
            elif words[0] == "net" and len(words) == 2:
                changes.append(("net", None, None, plain(words[1])))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    return changes


def load_lef(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


def pin_shapes(key, places, lef, io_shapes):
    inst, pin = key
    if inst == "PIN":
        return io_shapes.get(pin, [])
    master, origin, orient = places[inst]
    size, pins = lef.macros[master]
    return [(layer, place(rect, origin, orient, size)) for layer, rect in pins.get(pin, [])]


# Prepare the scratch layout

def upper(element):
    return any(layer in UPPER_LAYERS for layer, _ in element)


def via_spot(element, cut):
    # Return the centre of an item's cut on a layer, in um
    for layer, box in element:
        if layer == cut:
            return ((box[0] + box[2]) / 2000, (box[1] + box[3]) / 2000)
    return None


def trim(name, routes, elements, shapes, kept, lost):
    # Return the items that served only the pins taken off, and the stubs
    # Items on V4 and above never go, so a lost pin that the upper layers
    # serve leaves each V4 via that its wiring met as a stub with its M4
    # landing, at the end of an upper wire or along it.
    patches = {i for i, route in enumerate(routes) if " RECT " in route}
    neighbours, touches = graph(elements, shapes, patches)
    anchored = {i for i, element in enumerate(elements) if touches[i] & kept or upper(element)}
    removed = set()
    stubs = []
    for pin_key in sorted(lost):
        own = set()
        candidates = set()
        for index in range(len(elements)):
            if pin_key in touches[index] and index not in removed:
                if index in anchored:
                    fail(f"{name}: wiring joins a kept pin to the pin {pin_key[0]}/{pin_key[1]} taken off")
                own.add(index)
                candidates |= neighbours[index]
        removed |= own
        while candidates:
            index = min(candidates)
            candidates.discard(index)
            if index in removed or index in anchored:
                continue
            if dead_end(index, neighbours, removed, patches):
                removed.add(index)
                own.add(index)
                candidates |= neighbours[index] - removed
        edge = set().union(*(neighbours[i] for i in own)) - removed if own else set()
        for index in sorted(edge):
            live = neighbours[index] - removed - patches
            if not upper(elements[index]) or touches[index] & kept or index in {item[0] for item in stubs}:
                continue
            landing = any(layer == "M4" for layer, _ in elements[index])
            if len(live) <= 1 or landing and all(upper(elements[other]) for other in live):
                stubs.append((index, pin_key))
    return removed, stubs, patches


def plan_changes(args):
    lef = load_lef(args.lef)
    base = Def(args.base)
    base.block_vias(lef)
    places = base.components()
    io_shapes = base.io_pins()
    changes = read_changes(args.changes)
    by_plain = {plain(name): name for name in base.order}

    # Find every pin's net
    pin_net = {}
    for name in base.order:
        for inst, pin in base.nets[name].pins:
            pin_net[(inst, pin)] = name
    members = {name: list(base.nets[name].pins) for name in base.order}
    created = []
    log_lines = []
    pin_lines = []

    # Apply the changes to the connections
    for kind, inst, pin, net in changes:
        if kind == "net":
            if net in by_plain:
                fail(f"net {net} exists already")
            name = escaped(net)
            by_plain[net] = name
            members[name] = []
            created.append(name)
            log_lines.append(f"net {name} created")
            continue
        if inst not in places:
            fail(f"instance {inst} is not in the layout")
        master = places[inst][0]
        if pin not in lef.macros[master][1]:
            fail(f"{master} has no pin {pin}")
        old = pin_net.get((inst, pin))
        if old is not None:
            members[old].remove((inst, pin))
            del pin_net[(inst, pin)]
        if kind == "open":
            if old is None:
                fail(f"{inst}/{pin} is open already")
            log_lines.append(f"open {inst}/{pin} from {old}")
            continue
        if net not in by_plain:
            fail(f"net {net} is not in the layout")
        target = by_plain[net]
        if old == target:
            fail(f"{inst}/{pin} is on {net} already")
        members[target].append((inst, pin))
        pin_net[(inst, pin)] = target
        log_lines.append(f"move {inst}/{pin} from {old if old else '(open)'} to {target}")

    # Sort the nets whose pins changed
    changed = [name for name in members if name in created or set(members[name]) != set(base.nets[name].pins)]
    plan = {"changes": log_lines, "nets": {}, "routes": {}, "targets": {}, "removed": [], "created": created}
    scratch_nets = {}
    findings = []
    errors = []
    for name in changed:
        old_pins = set(base.nets[name].pins) if name in base.nets else set()
        new_pins = set(members[name])
        lost = old_pins - new_pins
        gained = new_pins - old_pins
        kept = old_pins & new_pins
        routes = list(base.nets[name].routes) if name in base.nets else []
        extra = list(base.nets[name].extra) if name in base.nets else []
        elements = [route_shapes(route, lef)[0] for route in routes]
        shapes = {key: pin_shapes(key, places, lef, io_shapes) for key in old_pins | new_pins}
        for io_name in io_shapes:
            if by_plain.get(plain(io_name)) == name or io_name == name:
                shapes[("PIN", io_name)] = io_shapes[io_name]
                kept.add(("PIN", io_name))

        # Trim the wiring that served the pins taken off
        removed, stubs, patches = trim(name, routes, elements, shapes, kept, lost)
        keep_index = [i for i in range(len(routes)) if i not in removed]
        keep_routes = [routes[i] for i in keep_index]
        keep_elements = [elements[i] for i in keep_index]
        keep_patches = {position for position, i in enumerate(keep_index) if i in patches}
        position_of = {i: position for position, i in enumerate(keep_index)}

        # Drop the wiring of a net left with one pin and none gained
        # Nothing is left for it to join, so it would only dangle.
        if len(kept) < 2 and not gained and keep_elements:
            if any(upper(element) for element in keep_elements):
                errors.append(f"{name}: left with {len(kept)} pin, its wiring above M4 would dangle; choose another change")
            else:
                keep_routes = []
                keep_elements = []
                keep_patches = set()

        # Confirm that the trimmed wiring still joins the kept pins
        if len(kept) > 1:
            groups = connected(keep_elements, {key: shapes[key] for key in kept}, keep_patches)
            if len(groups) != 1:
                fail(f"{name}: trimming split the kept pins into {len(groups)} groups")

        # Find the places where new links can join the kept wiring
        # A link joins the kept wiring where it passes on M2 to M4, and not
        # at a crowded cell pin. Segments under TARGET_LENGTH are passed
        # over because their own vias at both ends can leave the router a
        # single way in, next to another net. A stub left under the upper
        # layers must be joined, or it stays a dead end.
        spots = []
        for position, element in enumerate(keep_elements):
            if position in keep_patches or len(element) != 1:
                continue
            layer, box = element[0]
            if layer in TARGET_LAYERS and max(box[2] - box[0], box[3] - box[1]) >= TARGET_LENGTH:
                spots.append((position, layer, box))
        stub_spots = []
        for index, pin_key in stubs:
            spot = via_spot(elements[index], "V4")
            landing = [box for layer, box in elements[index] if layer == "M4"]
            finding = {"net": name, "pin": f"{pin_key[0]}/{pin_key[1]}", "stub": spot}
            findings.append(finding)
            if not landing:
                errors.append(f"{name}: lost pin {finding['pin']} leaves a dead end above M4 at "
                              f"({spot[0]:.3f}, {spot[1]:.3f}); choose another change" if spot else
                              f"{name}: lost pin {finding['pin']} leaves a dead end above M4; choose another change")
                finding["link"] = None
                continue
            stub_spots.append((position_of[index], "M4", landing[0], finding))
            finding["centre"] = [round(spot[0] * 1000), round(spot[1] * 1000)]
            if not gained:
                errors.append(f"{name}: lost pin {finding['pin']} leaves a dead end at V4 "
                              f"({spot[0]:.3f}, {spot[1]:.3f}); choose another change")
                finding["link"] = None
        for pin_key in sorted(lost):
            if not any(item[1] == pin_key for item in stubs):
                findings.append({"net": name, "pin": f"{pin_key[0]}/{pin_key[1]}", "stub": None})
        if not spots and not stub_spots and gained and keep_elements:
            if any(upper(element) for element in keep_elements):
                for position, element in enumerate(keep_elements):
                    if position in keep_patches:
                        continue
                    low = [(layer, box) for layer, box in element if layer in TARGET_LAYERS]
                    if low:
                        spots.append((position, low[0][0], low[0][1]))
            else:
                # Route the whole net again when no kept wire is worth joining
                keep_routes = []
                keep_elements = []

        # Group the gained pins around the kept wiring
        # Each gained pin goes to a stub within STUB_REACH, else to the
        # nearest spot or gained pin. A stub that no pin chose takes the
        # gained pin nearest to it.
        clusters = []
        if gained:
            points = {key: centre(shapes[key]) for key in new_pins}
            all_spots = [(position, layer, box) for position, layer, box, _ in stub_spots] + spots
            if not all_spots:
                clusters.append({"pins": sorted(new_pins), "target": None})
            else:
                attach = {}
                for pin_key in sorted(gained):
                    near = [spot for spot in stub_spots if box_distance(points[pin_key], spot[2]) <= STUB_REACH]
                    choice = near if near else all_spots
                    best = min(choice, key=lambda spot: (box_distance(points[pin_key], spot[2]), spot[0]))
                    attach[pin_key] = (box_distance(points[pin_key], best[2]), None, tuple(best[:3]))
                joined = set()
                parent = {}
                while len(joined) < len(gained):
                    pin_key = min((k for k in gained if k not in joined), key=lambda k: (attach[k][0], k))
                    joined.add(pin_key)
                    parent[pin_key] = attach[pin_key]
                    for other in sorted(gained - joined):
                        distance = math.dist(points[pin_key], points[other])
                        if distance < attach[other][0]:
                            attach[other] = (distance, pin_key, None)

                def root(key):
                    while parent[key][1] is not None:
                        key = parent[key][1]
                    return key

                groups = defaultdict(list)
                for pin_key in sorted(gained):
                    groups[parent[root(pin_key)][2]].append(pin_key)

                # Give each stub that no pin chose a pin of its own
                # The stubs of a net are joined above M4 already, so a group
                # that reached two of them would close a loop. Each such stub
                # takes the gained pin nearest to it from a group that keeps
                # another pin.
                for position, layer, box, finding in sorted(stub_spots, key=lambda spot: spot[0]):
                    target = (position, layer, box)
                    if target not in groups:
                        donors = [k for group in groups.values() if len(group) > 1 for k in group]
                        if not donors:
                            errors.append(f"{name}: too few gained pins for the stub of {finding['pin']}; choose another change")
                            finding["link"] = None
                            continue
                        pin_key = min(donors, key=lambda k: (box_distance(points[k], box), k))
                        for group in groups.values():
                            if pin_key in group:
                                group.remove(pin_key)
                        groups[target] = [pin_key]
                    finding["link"] = [f"{i}/{p}" for i, p in groups[target]]
                    finding["distance"] = min(box_distance(points[k], box) for k in groups[target]) / 1000
                for target, group in sorted(groups.items(), key=lambda item: item[0][0]):
                    clusters.append({"pins": sorted(group), "target": target})

        route_names = []
        targets = {}
        for cluster in clusters:
            scratch = f"{ROUTE_PREFIX}{len(plan['routes'])}"
            plan["routes"][scratch] = name
            route_names.append(scratch)
            scratch_nets[scratch] = Net(scratch, [tuple(p) for p in cluster["pins"]], "+ USE SIGNAL", [], [])
            if cluster["target"] is not None:
                position, layer, box = cluster["target"]
                targets[position] = (scratch, layer, box)
                centre_point = next((f["centre"] for spot, _, _, f in stub_spots if spot == position), None)
                plan["targets"][scratch] = {"position": position, "layer": layer, "box": list(box), "centre": centre_point}
        if clusters and clusters[0]["target"] is None:
            held = []
            held_pins = []
        else:
            held = [keep_routes[i] for i in range(len(keep_routes)) if i not in targets]
            held_pins = [p for p in members[name] if p not in gained]
        for scratch, layer, box in targets.values():
            pin_lines.append(f"    - {scratch.replace(ROUTE_PREFIX, TARGET_PREFIX)} + NET {scratch} + DIRECTION INPUT + USE SIGNAL\n"
                             f"      + PORT\n        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n"
                             f"        + FIXED ( 0 0 ) N ;\n")

        if not members[name]:
            if keep_routes:
                fail(f"{name}: no pin is left, but wiring is")
            plan["removed"].append(name)
        else:
            scratch_nets[name] = Net(name, held_pins, base.nets[name].use if name in base.nets else "+ USE SIGNAL",
                                     held, [])
        plan["nets"][name] = {
            "pins": [list(p) for p in members[name]],
            "lost": sorted(f"{i}/{p}" for i, p in lost),
            "gained": sorted(f"{i}/{p}" for i, p in gained),
            "keep": keep_routes,
            "extra": extra,
            "trimmed": len(removed),
            "stubs": len(stubs),
            "routes": route_names,
            "use": base.nets[name].use if name in base.nets else "+ USE SIGNAL",
        }
        log(f"{name}: {len(lost)} pins off, {len(gained)} on, {len(routes) - len(keep_routes)} of {len(routes)} wiring items "
            f"taken off, {len(stubs)} stubs at V4, {len(clusters)} route groups")
    return base, plan, scratch_nets, pin_lines, findings, errors


def report_findings(findings):
    # Report where each lost pin's wiring ends
    for finding in sorted(findings, key=lambda f: (f["net"], f["pin"])):
        head = f"{finding['net']}: lost pin {finding['pin']}"
        if finding["stub"] is None:
            log(f"{head}: served below V4, trimmed to the kept wiring")
        elif finding.get("link"):
            log(f"{head}: served from V4 at ({finding['stub'][0]:.3f}, {finding['stub'][1]:.3f}), "
                f"the stub is joined to {', '.join(finding['link'])} ({finding['distance']:.1f} um)")
        else:
            log(f"{head}: served from V4 at ({finding['stub'][0]:.3f}, {finding['stub'][1]:.3f}), "
                f"DEAD END, nothing on the net can use the stub")


def check(args):
    base, plan, scratch_nets, pin_lines, findings, errors = plan_changes(args)
    report_findings(findings)
    for error in errors:
        print(f"metal_eco: error: {error}", flush=True)
    log(f"{len(findings)} lost pins, {sum(1 for f in findings if f['stub'])} served from V4, {len(errors)} dead ends")
    return 1 if errors else 0


def prepare(args):
    base, plan, scratch_nets, pin_lines, findings, errors = plan_changes(args)
    report_findings(findings)
    if errors:
        for error in errors:
            print(f"metal_eco: error: {error}", flush=True)
        sys.exit(1)

    # Write the scratch DEF
    with open(args.scratch, "w") as out:
        start, end = base.section["NETS"]
        pins_start, pins_end = base.section["PINS"]
        count = int(base.lines[pins_start].split()[1])
        out.write("\n".join(base.lines[:pins_start]) + "\n")
        out.write(f"PINS {count + len(pin_lines)} ;\n")
        out.write("\n".join(base.lines[pins_start + 1:pins_end]) + "\n")
        out.write("".join(pin_lines))
        out.write("\n".join(base.lines[pins_end:start]) + "\n")
        names = [n for n in base.order if n not in scratch_nets and n not in plan["removed"]]
        out.write(f"NETS {len(names) + len(scratch_nets)} ;\n")
        for name in names:
            out.write(base.raw[name])
        for name, net in scratch_nets.items():
            out.write(net.text())
        out.write("\n".join(base.lines[end:]))
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)
    log(f"{len(plan['nets'])} nets changed, {len(plan['routes'])} route groups, scratch layout {args.scratch}")


# Splice the new wiring into the base

def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def segment(route):
    # Return a plain two-point wire as its layer, track and span
    match = re.fullmatch(r"(\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", route.strip())
    if not match:
        return None
    x1, y1 = int(match[2]), int(match[3])
    x2 = x1 if match[4] == "*" else int(match[4])
    y2 = y1 if match[5] == "*" else int(match[5])
    if y1 == y2 and x1 != x2:
        return (match[1], ("y", y1), (min(x1, x2), max(x1, x2)))
    if x1 == x2 and y1 != y2:
        return (match[1], ("x", x1), (min(y1, y2), max(y1, y2)))
    return None


def merge_runs(routes, kept=None):
    # Return the routes with the wires that overlap on one track made one,
    # and whether the kept segment given went into such a wire
    runs = defaultdict(list)
    for route in routes:
        wire = segment(route)
        if wire:
            runs[wire[:2]].append((wire[2], route))
    if kept:
        runs[kept[:2]].append((kept[2], None))
    gone = set()
    added = []
    kept_merged = False
    for (layer, track), items in sorted(runs.items()):
        items.sort(key=lambda item: (item[0], item[1] or ""))
        clusters = []
        for span, route in items:
            if clusters and span[0] < clusters[-1][0][1]:
                low, high = clusters[-1][0]
                clusters[-1][0] = (low, max(high, span[1]))
                clusters[-1][1].append(route)
            else:
                clusters.append([span, [route]])
        for span, members in clusters:
            if len(members) < 2:
                continue
            gone |= {route for route in members if route is not None}
            kept_merged |= None in members
            added.append(segment_route((layer, track, span)))
    return [route for route in routes if route not in gone] + added, kept_merged


def segment_route(wire):
    layer, (axis, track), (low, high) = wire
    if axis == "y":
        return f"{layer} ( {low} {track} ) ( {high} * )"
    return f"{layer} ( {track} {low} ) ( * {high} )"


def splice(args):
    lef = load_lef(args.lef)
    base = Def(args.base)
    routed = Def(args.routed)
    with open(args.plan) as handle:
        plan = json.load(handle)
    new_routes = defaultdict(list)
    dropped = defaultdict(set)
    for scratch, name in plan["routes"].items():
        if scratch not in routed.nets:
            fail(f"route group {scratch} of {name} is missing from the routed layout")
        target = plan["targets"].get(scratch)

        # Drop the router's wire laid within the kept wiring it joins
        routes = []
        for route in routed.nets[scratch].routes:
            shapes, via = route_shapes(route, lef)
            if target and not via and all(layer == target["layer"] and inside(box, target["box"]) for layer, box in shapes):
                continue
            routes.append(route)

        # Merge a wire that runs along the kept segment into one with it
        # The router's check marks two wires over each other on one track
        # as an overlap. Cut back to the segment's end, the router's wire
        # would leave a short end that breaks the end-of-line rules.
        if target and target["centre"] is None:
            kept = segment(plan["nets"][name]["keep"][target["position"]])
            routes, kept_merged = merge_runs(routes, kept)
            if kept_merged:
                dropped[name].add(target["position"])

        # Join each link end on a stub to the centre of its via
        # The router's check joins wires at their centre lines, so a link
        # that ends elsewhere on the landing counts as a dead end. A wire
        # end moves to the centre, and a via gets a short wire to it.
        if target and target["centre"] is not None:
            layer, box, (x, y) = target["layer"], target["box"], target["centre"]
            joined = []
            for route in routes:
                words = route.replace("(", " ").replace(")", " ").split()
                shapes, via = route_shapes(route, lef)
                if " RECT " in route or not any(shape_layer == layer for shape_layer, _ in shapes):
                    joined.append(route)
                    continue
                start = (int(words[1]), int(words[2]))
                if via:
                    joined.append(route)
                    if inside(start + start, box) and start != (x, y) and (start[0] == x or start[1] == y):
                        joined.append(f"{layer} ( {start[0]} {start[1]} ) ( {x if start[0] != x else '*'} "
                                      f"{y if start[1] != y else '*'} )")
                    continue
                end = (start[0] if words[3] == "*" else int(words[3]), start[1] if words[4] == "*" else int(words[4]))
                points = []
                for point in (start, end):
                    if inside(point + point, box) and (start[1] == end[1] == y or start[0] == end[0] == x):
                        point = (x, y)
                    points.append(point)
                (x1, y1), (x2, y2) = points
                joined.append(f"{layer} ( {x1} {y1} ) ( {x2 if x2 != x1 else '*'} {y2 if y2 != y1 else '*'} )")
            routes = merge_runs(joined)[0]
        new_routes[name].extend(routes)
    plan["new"] = dict(new_routes)
    start, end = base.section["NETS"]
    names = [n for n in base.order if n not in plan["removed"]] + plan["created"]
    with open(args.out, "w") as out:
        out.write("\n".join(base.lines[:start]) + "\n")
        out.write(f"NETS {len(names)} ;\n")
        for name in names:
            if name not in plan["nets"]:
                out.write(base.raw[name])
                continue
            entry = plan["nets"][name]
            pins = [tuple(p) for p in entry["pins"]]
            keep = [route for position, route in enumerate(entry["keep"]) if position not in dropped[name]]
            net = Net(name, pins, entry["use"], keep + new_routes[name], entry["extra"])
            out.write(net.text())
        out.write("\n".join(base.lines[end:]))
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1)
    log(f"spliced {sum(len(v) for v in new_routes.values())} new wiring items into {args.out}")


# Compare the result with the base and report

def length_by_layer(routes, lef):
    lengths = defaultdict(int)
    for route in routes:
        if "RECT" in route.split() or route.split()[0] not in lef.widths:
            continue
        words = route.replace("(", " ").replace(")", " ").split()
        numbers = [w for w in words[1:] if re.fullmatch(r"-?\d+|\*", w)]
        if len(numbers) >= 4:
            x1, y1 = int(numbers[0]), int(numbers[1])
            x2 = x1 if numbers[2] == "*" else int(numbers[2])
            y2 = y1 if numbers[3] == "*" else int(numbers[3])
            lengths[words[0]] += abs(x2 - x1) + abs(y2 - y1)
    return lengths


def layers_of(routes, lef):
    layers = set()
    for route in routes:
        shapes, via = route_shapes(route, lef)
        layers |= {layer for layer, _ in shapes}
    return layers


def compare(args):
    lef = load_lef(args.lef)
    base = Def(args.base)
    final = Def(args.final)
    base.block_vias(lef)
    final.block_vias(lef)
    with open(args.plan) as handle:
        plan = json.load(handle)
    places = final.components()
    io_shapes = final.io_pins()
    problems = []
    report = []

    # Compare the sections that must not change
    for key in ("COMPONENTS", "PINS", "SPECIALNETS", "VIAS"):
        if base.block(key) != final.block(key):
            problems.append(f"section {key} differs from the base")
    report.append("Sections COMPONENTS, PINS, SPECIALNETS and VIAS: "
                  + ("identical to the base" if not problems else "DIFFERENT"))

    # Compare every net
    expected = set(plan["nets"]) - set(plan["removed"])
    differing = set()
    for name in set(base.order) | set(final.order):
        if name in plan["removed"] and name not in final.nets:
            continue
        if name not in base.nets or name not in final.nets:
            differing.add(name)
            continue
        first, second = base.nets[name], final.nets[name]
        if sorted(first.pins) != sorted(second.pins) or sorted(first.routes) != sorted(second.routes) or first.extra != second.extra:
            differing.add(name)
    unexpected = differing - expected
    for name in sorted(unexpected):
        problems.append(f"net {name} differs from the base but has no change")
    report.append(f"Nets compared: {len(set(base.order) | set(final.order))}")
    report.append(f"Nets with changed pins or wiring: {len(differing)} (changed by the list: {len(expected)}, "
                  f"removed: {len(plan['removed'])})")
    report.append("")

    # Check each changed net
    report.append("Changes")
    for line in plan["changes"]:
        report.append(f"  {line}")
    report.append("")
    report.append("Changed nets")
    for name in sorted(expected):
        entry = plan["nets"][name]
        old_routes = base.nets[name].routes if name in base.nets else []
        new_routes = final.nets[name].routes if name in final.nets else []
        added = [r for r in new_routes if r not in old_routes]
        dropped = [r for r in old_routes if r not in new_routes]
        added_layers = layers_of(added, lef)
        dropped_layers = layers_of(dropped, lef)
        high = (added_layers | dropped_layers) - CHANGE_LAYERS - {"M1"}
        if high:
            problems.append(f"net {name} changes wiring on {', '.join(sorted(high))}")
        pins = {tuple(p): pin_shapes(tuple(p), places, lef, io_shapes) for p in final.nets[name].pins}
        for io_name, shapes in io_shapes.items():
            if io_name == name:
                pins[("PIN", io_name)] = shapes
        elements = [route_shapes(route, lef)[0] for route in new_routes]
        patches = {i for i, route in enumerate(new_routes) if " RECT " in route}
        groups = connected(elements, pins, patches) if len(pins) > 1 else [set(pins)]
        if len(groups) != 1:
            problems.append(f"net {name} is open: its pins fall into {len(groups)} groups")
        lengths = length_by_layer(added, lef)
        report.append(f"  {name}")
        report.append(f"    pins off: {', '.join(entry['lost']) or 'none'}")
        report.append(f"    pins on: {', '.join(entry['gained']) or 'none'}")
        report.append(f"    wiring items: {len(dropped)} removed, {len(added)} added, {len(new_routes)} in all")
        report.append(f"    layers of the new wiring: {' '.join(sorted(added_layers)) or 'none'}")
        report.append(f"    layers of the removed wiring: {' '.join(sorted(dropped_layers)) or 'none'}")
        report.append("    new wire length (um): "
                      + (" ".join(f"{layer} {value / 1000:.3f}" for layer, value in sorted(lengths.items())) or "none"))
        report.append(f"    connected: {'yes' if len(groups) == 1 else 'NO'}")
    for name in plan["removed"]:
        report.append(f"  {name}: no pin left, removed")
    report.append("")
    report.append("Result: " + ("PASS" if not problems else "FAIL"))
    for problem in problems:
        report.append(f"  {problem}")
    with open(args.report, "a") as out:
        out.write("\n".join(report) + "\n")
    for line in report:
        log(line)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only change of a routed layout")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--base", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--scratch", required=True)
    step.add_argument("--plan", required=True)
    step = commands.add_parser("check")
    step.add_argument("--base", required=True)
    step.add_argument("--changes", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--base", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("compare")
    step.add_argument("--base", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
    elif args.command == "check":
        sys.exit(check(args))
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
