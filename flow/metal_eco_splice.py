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
TARGET_LENGTH = 100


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
        pins = " ".join(f"( {inst} {pin} )" for inst, pin in self.pins)
        lines.append(f"    - {self.name} {pins} {self.use}".replace("  ", " "))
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


def touch(first, second):
    for layer, box in first:
        for other_layer, other in second:
            if layer == other_layer and box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]:
                return True
    return False


def centre(shapes):
    xs = [v for _, box in shapes for v in (box[0], box[2])]
    ys = [v for _, box in shapes for v in (box[1], box[3])]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def bound(shapes):
    return (min(b[0] for _, b in shapes), min(b[1] for _, b in shapes),
            max(b[2] for _, b in shapes), max(b[3] for _, b in shapes))


def graph(elements, pins):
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
            if touch(elements[first], elements[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    touches = [set() for _ in range(count)]
    for index, shapes in enumerate(elements):
        for key, pin_shapes in pins.items():
            if touch(shapes, pin_shapes):
                touches[index].add(key)
    return neighbours, touches


def dead_end(index, neighbours, removed, patch, depth=8):
    # Return whether an item can go without parting the items around it
    # A patch goes only with the last item that it touches, since it may
    # hold the minimum area of what stays.
    live = neighbours[index] - removed
    if patch or len(live) <= 1:
        return len(live) <= (0 if patch else 1)
    start = next(iter(live))
    reached = {start}
    frontier = [start]
    for _ in range(depth):
        following = []
        for item in frontier:
            for other in neighbours[item] - removed - reached - {index}:
                reached.add(other)
                following.append(other)
        frontier = following
        if live <= reached:
            return True
    return live <= reached


def connected(elements, pins):
    # Return the groups of pins that the wiring joins
    neighbours, touches = graph(elements, pins)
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
                changes.append(("move", plain(words[1]), words[2], plain(words[3])))
            elif words[0] == "open" and len(words) == 3:
                changes.append(("open", plain(words[1]), words[2], None))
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

def prepare(args):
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
        removed = set()
        if lost:
            neighbours, touches = graph(elements, {key: shapes[key] for key in shapes})
            anchored = set()
            for index, element in enumerate(elements):
                if touches[index] & kept or any(layer in UPPER_LAYERS for layer, _ in element):
                    anchored.add(index)
            candidates = set()
            for index in range(len(elements)):
                if touches[index] & lost:
                    if index in anchored:
                        fail(f"{name}: wiring joins a kept pin to a pin taken off")
                    removed.add(index)
                    candidates |= neighbours[index]
            patches = {i for i, route in enumerate(routes) if " RECT " in route}
            while candidates:
                index = candidates.pop()
                if index in removed or index in anchored:
                    continue
                if dead_end(index, neighbours, removed, index in patches):
                    removed.add(index)
                    candidates |= neighbours[index] - removed
        keep_routes = [routes[i] for i in range(len(routes)) if i not in removed]
        keep_elements = [elements[i] for i in range(len(elements)) if i not in removed]

        # Confirm that the trimmed wiring still joins the kept pins
        if len(kept) > 1:
            groups = connected(keep_elements, {key: shapes[key] for key in kept})
            if len(groups) != 1:
                fail(f"{name}: trimming split the kept pins into {len(groups)} groups")

        # Group the gained pins around the kept wiring
        # Each group is routed to a pin laid over the nearest kept segment
        # on M2 to M4, so that a link joins the kept wiring where it passes
        # and not at a crowded cell pin.
        clusters = []
        targets = {}
        if gained:
            points = {key: centre(shapes[key]) for key in new_pins}
            spots = []
            for index, element in enumerate(keep_elements):
                if " RECT " in keep_routes[index] or len(element) != 1:
                    continue
                layer, box = element[0]
                if layer in TARGET_LAYERS and max(box[2] - box[0], box[3] - box[1]) >= TARGET_LENGTH:
                    spots.append((index, layer, box))
            if not spots:
                clusters.append({"pins": sorted(new_pins), "target": None})
            else:
                attach = {}
                for pin_key in gained:
                    best = min(spots, key=lambda spot: box_distance(points[pin_key], spot[2]))
                    attach[pin_key] = (box_distance(points[pin_key], best[2]), None, best)
                joined = set()
                parent = {}
                while len(joined) < len(gained):
                    pin_key = min((k for k in gained if k not in joined), key=lambda k: attach[k][0])
                    joined.add(pin_key)
                    parent[pin_key] = attach[pin_key]
                    for other in gained - joined:
                        distance = math.dist(points[pin_key], points[other])
                        if distance < attach[other][0]:
                            attach[other] = (distance, pin_key, None)

                def root(key):
                    while parent[key][1] is not None:
                        key = parent[key][1]
                    return key

                groups = defaultdict(list)
                for pin_key in gained:
                    groups[parent[root(pin_key)][2]].append(pin_key)
                for target, group in groups.items():
                    clusters.append({"pins": sorted(group), "target": target})

        route_names = []
        for cluster in clusters:
            scratch = f"{ROUTE_PREFIX}{len(plan['routes'])}"
            plan["routes"][scratch] = name
            route_names.append(scratch)
            scratch_nets[scratch] = Net(scratch, [tuple(p) for p in cluster["pins"]], "+ USE SIGNAL", [], [])
            if cluster["target"] is not None:
                index, layer, box = cluster["target"]
                targets[index] = (scratch, layer, box)
                plan["targets"][scratch] = [layer, list(box)]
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
            "routes": route_names,
            "use": base.nets[name].use if name in base.nets else "+ USE SIGNAL",
        }
        log(f"{name}: {len(lost)} pins off, {len(gained)} on, {len(removed)} of {len(routes)} wiring items trimmed, "
            f"{len(clusters)} route groups")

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
    log(f"{len(changed)} nets changed, {len(plan['routes'])} route groups, scratch layout {args.scratch}")


# Splice the new wiring into the base

def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def clip(route, target, lef):
    # Return a segment without the part that lies along a kept segment
    layer, box = target
    half = lef.widths.get(layer, 18) // 2
    words = route.replace("(", " ").replace(")", " ").split()
    x1, y1 = int(words[1]), int(words[2])
    x2 = x1 if words[3] == "*" else int(words[3])
    y2 = y1 if words[4] == "*" else int(words[4])
    if x1 == x2 and box[0] + half == x1 == box[2] - half:
        low, high = sorted((y1, y2))
        kept = (box[1] + half, box[3] - half)
        pieces = [(a, b) for a, b in ((low, min(high, kept[0])), (max(low, kept[1]), high)) if b > a]
        return [f"{layer} ( {x1} {a} ) ( * {b} )" for a, b in pieces]
    if y1 == y2 and box[1] + half == y1 == box[3] - half:
        low, high = sorted((x1, x2))
        kept = (box[0] + half, box[2] - half)
        pieces = [(a, b) for a, b in ((low, min(high, kept[0])), (max(low, kept[1]), high)) if b > a]
        return [f"{layer} ( {a} {y1} ) ( {b} * )" for a, b in pieces]
    return [route]


def splice(args):
    lef = load_lef(args.lef)
    base = Def(args.base)
    routed = Def(args.routed)
    with open(args.plan) as handle:
        plan = json.load(handle)
    new_routes = defaultdict(list)
    for scratch, name in plan["routes"].items():
        if scratch not in routed.nets:
            fail(f"route group {scratch} of {name} is missing from the routed layout")
        # Drop the router's wire laid over the kept wiring it joins
        target = plan["targets"].get(scratch)
        for route in routed.nets[scratch].routes:
            shapes, via = route_shapes(route, lef)
            if target and not via and all(layer == target[0] and inside(box, target[1]) for layer, box in shapes):
                continue
            if target and not via and " RECT " not in route and shapes[0][0] == target[0]:
                new_routes[name] += clip(route, target, lef)
                continue
            new_routes[name].append(route)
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
            net = Net(name, pins, entry["use"], entry["keep"] + new_routes[name], entry["extra"])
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
        groups = connected(elements, pins) if len(pins) > 1 else [set(pins)]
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
    elif args.command == "splice":
        splice(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
