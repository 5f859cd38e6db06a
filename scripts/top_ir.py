# Static drop on the top's upper grid

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# Keep the solver's vector products on one core
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

NAME = "top-ir"
SUPPLY = 0.7
NETS = ("VDD", "VSS")

# The layout, read from the database in one OpenROAD session
DUMP = r"""
read_db $::env(TOP_IR_DATABASE)
set block [ord::get_db_block]
set out [open $::env(TOP_IR_DUMP) w]
proc corners {box} { join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t }
puts $out "block\t[$block getDbUnitsPerMicron]\t[corners [$block getDieArea]]"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts $out "layer\t[$layer getName]\t[$layer getType]\t[$layer getWidth]\t[$layer getDirection]"
    }
}

# Print supply wires, vias with the sizes of their cuts, and pins
proc via_of {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} { set via [$box getTechVia] }
    if {[info exists ::vias($via)]} { return $::vias($via) }
    set sizes {}
    set cut ""
    foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getType] eq "CUT"} {
            dict incr sizes "[$shape getDX]x[$shape getDY]"
            set cut [[$shape getTechLayer] getName]
        }
    }
    set parts {}
    dict for {size count} $sizes { lappend parts "$size:$count" }
    set ::vias($via) [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $cut [join $parts ,]]
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                puts $out "via\t$name\t[join [via_of $box] \t]\t[corners $box]"
            } else {
                puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[corners $box]"
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] { puts $out "pin\t$name\t[[$box getTechLayer] getName]\t[corners $box]" }
        }
    }
}

# Print instances with their supply nets, and the supply pins of each macro
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists supplies($master)]} {
        set supplies($master) {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} continue
            lappend supplies($master) [$term getName]
            if {![$master isBlock]} continue
            foreach pin [$term getMPins] {
                foreach box [$pin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    puts $out "mpin\t[$master getName]\t[$term getName]\t[[$box getTechLayer] getName]\t[corners $box]"
                }
            }
        }
        puts $out "master\t[$master getName]\t[$master isBlock]\t[$master getWidth]\t[$master getHeight]"
    }
    set nets {}
    foreach term $supplies($master) {
        set net [[$inst findITerm $term] getNet]
        lappend nets $term [expr {$net eq "NULL" ? "-" : [$net getName]}]
    }
    puts $out "inst\t[$inst getName]\t[$master getName]\t[$inst getOrient]\t[corners [$inst getBBox]]\t[join $nets \t]"
}
puts $out "end"
close $out
"""


class Failure(Exception):
    pass


def say(text):
    print(text, flush=True)


def read_kit(flow_home):
    """Ohms a square for metals and a cut for vias, from the kit's wire RC and minimum widths."""
    platform = Path(flow_home) / "platforms" / "asap7"
    rc_file, lef_file = platform / "setRC.tcl", platform / "lef" / "asap7_tech_1x_201209.lef"
    for path in (rc_file, lef_file):
        if not path.is_file():
            raise Failure(f"no kit file {path}")
    lef = re.sub(r"#.*", "", lef_file.read_text())
    widths = {name: float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)[1])
              for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", lef, re.M | re.S)
              if re.search(r"^\s*WIDTH\s", body, re.M)}
    # Count a bar cut as the cuts of its class
    classes = {}
    for name, body in re.findall(r"^LAYER\s+(\w+)\s*\n(.*?)^END\s+\1", lef, re.M | re.S):
        for width, length, cuts in re.findall(r"CUTCLASS\s+\w+\s+WIDTH\s+([\d.]+)\s+LENGTH\s+([\d.]+)(?:\s+CUTS\s+(\d+))?", body):
            classes[(name, round(float(width) * 1000), round(float(length) * 1000))] = int(cuts or 1)
    ohms = {}
    for kind, name, value in re.findall(r"^set_layer_rc\s+-(layer|via)\s+(\w+)\s+-resistance\s+(\S+)", rc_file.read_text(), re.M):
        # The kit states kOhm per um of minimum-width wire and kOhm per cut
        ohms[name] = float(value) * 1e3 * (widths[name] if kind == "layer" else 1.0)

    # Give M8 and M9 the sheet of M7, since the kit states none for them
    for name in ("M8", "M9"):
        ohms.setdefault(name, ohms["M7"])
    ohms.setdefault("V9", ohms["V8"])
    return ohms, classes


def dump_layout(database, folder, classes):
    if not Path(database).is_file():
        raise Failure(f"no database {database}")
    folder.mkdir(parents=True, exist_ok=True)
    script, dump = folder / "dump.tcl", folder / f"{Path(database).stem}.layout.tsv"

    # Reuse a dump that is newer than the database and was made by this script
    if dump.is_file() and script.is_file() and script.read_text() == DUMP and dump.stat().st_mtime > Path(database).stat().st_mtime:
        say(f"{NAME}: reading {dump}, made from {database}")
        return read_layout(dump, classes)
    script.write_text(DUMP)
    say(f"{NAME}: reading {database}")
    environment = dict(os.environ, TOP_IR_DATABASE=str(database), TOP_IR_DUMP=str(dump))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            env=environment, capture_output=True, text=True)
    (folder / "dump.log").write_text(result.stdout + result.stderr)
    if result.returncode or not dump.is_file():
        raise Failure(f"OpenROAD could not read {database}; see {folder / 'dump.log'}")
    return read_layout(dump, classes)


class Layout:
    def __init__(self):
        self.units, self.die = 1000, None
        self.layers, self.wires, self.vias, self.pins = {}, [], [], []
        self.masters, self.master_pins, self.instances = {}, [], []
        self.complete = False


def read_layout(path, classes):
    layout = Layout()
    number = 0
    try:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            field = line.split("\t")
            kind = field[0]
            if kind == "block":
                layout.units = int(field[1])
                layout.die = tuple(int(value) for value in field[2:6])
            elif kind == "layer":
                layout.layers[field[1]] = {"type": field[2], "width": int(field[3])}
            elif kind == "wire" or kind == "pin":
                (layout.wires if kind == "wire" else layout.pins).append((field[1], field[2], *map(int, field[3:7])))
            elif kind == "via":
                sizes = [tuple(map(int, re.split("[x:]", part))) for part in field[5].split(",")]
                layout.vias.append((field[1], field[2], field[3], field[4], sizes, *map(int, field[6:10])))
            elif kind == "mpin":
                layout.master_pins.append((field[1], field[2], field[3], *map(int, field[4:8])))
            elif kind == "master":
                layout.masters[field[1]] = (field[2] == "1", int(field[3]), int(field[4]))
            elif kind == "end":
                layout.complete = True
            elif kind == "inst":
                nets = dict(zip(field[8::2], field[9::2]))
                layout.instances.append((field[1].replace("\\", ""), field[2], field[3], tuple(map(int, field[4:8])), nets))
            else:
                raise ValueError(kind)
    except (ValueError, IndexError) as error:
        raise Failure(f"unparsed line {number} of {path}: {error}")
    if layout.die is None or not layout.complete:
        raise Failure(f"{path} is cut short")

    # Weigh each via by its cuts, a bar cut as its class
    scale = 1000 / layout.units
    layout.vias = [(net, bottom, top, cut, sum(count * classes.get((cut, round(min(w, h) * scale), round(max(w, h) * scale)), 1)
                                               for w, h, count in sizes), *box)
                   for net, bottom, top, cut, sizes, *box in layout.vias]
    return layout


def place(orient, box, size, x, y):
    """A point of a master, in the coordinates of an instance placed in the box."""
    left, low, right, high = box
    width, height = size
    if orient == "R0":
        return left + x, low + y
    if orient == "MX":
        return left + x, high - y
    if orient == "MY":
        return right - x, low + y
    if orient == "R180":
        return right - x, high - y
    raise Failure(f"orientation {orient} is not handled")


def place_box(orient, box, size, shape):
    x0, y0 = place(orient, box, size, shape[0], shape[1])
    x1, y1 = place(orient, box, size, shape[2], shape[3])
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


class Network:
    """A resistor network of one net's straps and vias, with feeds and loads."""

    BUCKET = 5000

    def __init__(self, layout, net, layers, ohms):
        self.layout, self.net, self.layers, self.ohms = layout, net, set(layers), ohms
        self.straps, self.strap_layer, self.strap_owner = [], [], []
        self.index = {}
        self.node_of, self.node_place = {}, []
        self.parent = []
        self.edges = []
        self.fixed, self.loads = {}, {}
        self.load_owner = {}
        self.strap_points = {}

    # Straps and their bucket index
    def add_strap(self, layer, box, owner):
        if layer not in self.layers or box[2] <= box[0] or box[3] <= box[1]:
            return
        number = len(self.straps)
        self.straps.append(box)
        self.strap_layer.append(layer)
        self.strap_owner.append(owner)
        buckets = self.index.setdefault(layer, {})
        for bx in range(box[0] // self.BUCKET, box[2] // self.BUCKET + 1):
            for by in range(box[1] // self.BUCKET, box[3] // self.BUCKET + 1):
                buckets.setdefault((bx, by), []).append(number)

    def straps_at(self, layer, x, y):
        return [number for number in self.index.get(layer, {}).get((x // self.BUCKET, y // self.BUCKET), [])
                if self.straps[number][0] <= x <= self.straps[number][2] and self.straps[number][1] <= y <= self.straps[number][3]]

    def along(self, number):
        box = self.straps[number]
        return box[2] - box[0] >= box[3] - box[1]

    # Nodes, merged where straps overlap
    def new_node(self, key, layer, x, y):
        node = self.node_of.get(key)
        if node is None:
            node = self.node_of[key] = len(self.node_place)
            self.node_place.append((layer, x, y))
            self.parent.append(node)
        return node

    def find(self, node):
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    def node(self, layer, x, y, straps=None):
        """The node at a point of a layer, on every strap there, or a lone node where no strap is."""
        straps = self.straps_at(layer, x, y) if straps is None else straps
        if not straps:
            return self.new_node(("point", layer, x, y), layer, x, y)
        nodes = []
        for number in straps:
            box = self.straps[number]
            if self.along(number):
                position, point = x, (x, (box[1] + box[3]) // 2)
            else:
                position, point = y, ((box[0] + box[2]) // 2, y)
            nodes.append(self.new_node((number, position), layer, *point))
            self.strap_points.setdefault(number, set()).add(position)
        for other in nodes[1:]:
            self.join(nodes[0], other)
        return nodes[0]

    def resistor(self, first, second, ohms):
        if ohms <= 0:
            self.join(first, second)
        else:
            self.edges.append((first, second, 1.0 / ohms))

    # Vias, spread along their length where they are long
    def add_vias(self, vias):
        long_vias = []
        for bottom, top, cut, cuts, *box in vias:
            if bottom not in self.layers or top not in self.layers:
                continue
            if cut not in self.ohms or cuts < 1:
                raise Failure(f"a via from {bottom} to {top} has no resistance or no cut")
            width, height = box[2] - box[0], box[3] - box[1]
            if max(width, height) > 2 * self.layout.units and max(width, height) > 4 * min(width, height):
                long_vias.append((bottom, top, cut, cuts, box))
                continue
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            self.resistor(self.node(bottom, x, y), self.node(top, x, y), self.ohms[cut] / cuts)
        return long_vias

    def add_long_vias(self, long_vias):
        for bottom, top, cut, cuts, box in long_vias:
            horizontal = box[2] - box[0] >= box[3] - box[1]
            low, high = (box[0], box[2]) if horizontal else (box[1], box[3])
            middle = (box[1] + box[3]) // 2 if horizontal else (box[0] + box[2]) // 2
            at = (lambda position: (position, middle)) if horizontal else (lambda position: (middle, position))
            positions = {low, high}
            for layer in (bottom, top):
                for number in self.straps_at(layer, *at((low + high) // 2)):
                    if self.along(number) == horizontal:
                        positions |= {position for position in self.strap_points.get(number, ()) if low <= position <= high}
            positions = sorted(positions)
            bounds = [low] + [(first + second) / 2 for first, second in zip(positions, positions[1:])] + [high]
            for position, start, end in zip(positions, bounds, bounds[1:]):
                share = cuts * (end - start) / (high - low)
                if share > 0:
                    self.resistor(self.node(bottom, *at(position)), self.node(top, *at(position)), self.ohms[cut] / share)

    # Joints between overlapping pieces of a layer
    def join_overlaps(self):
        for layer, buckets in self.index.items():
            seen = set()
            for members in buckets.values():
                for place, first in enumerate(members):
                    for second in members[place + 1:]:
                        if (first, second) in seen:
                            continue
                        seen.add((first, second))
                        a, b = self.straps[first], self.straps[second]
                        left, low, right, high = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
                        if left <= right and low <= high:
                            self.node(layer, (left + right) // 2, (low + high) // 2)

    # Series resistors along each strap
    def add_strap_resistors(self):
        for number, positions in self.strap_points.items():
            box, layer = self.straps[number], self.strap_layer[number]
            width = (box[3] - box[1]) if self.along(number) else (box[2] - box[0])
            ordered = sorted(positions)
            for first, second in zip(ordered, ordered[1:]):
                self.resistor(self.node_of[(number, first)], self.node_of[(number, second)],
                              self.ohms[layer] * (second - first) / width)

    def load(self, node, amps, owner):
        self.loads[node] = self.loads.get(node, 0.0) + amps
        self.load_owner.setdefault(node, owner)

    # Solve for the drop, with the feeds held at none
    def solve(self, tolerance=1e-10, limit=400000):
        count = len(self.node_place)
        root = np.array([self.find(node) for node in range(count)])
        edges = np.array([(root[a], root[b], g) for a, b, g in self.edges if root[a] != root[b]], dtype=float).reshape(-1, 3)
        first, second, conductance = edges[:, 0].astype(int), edges[:, 1].astype(int), edges[:, 2]
        fixed = np.zeros(count, bool)
        for node in self.fixed:
            fixed[root[node]] = True
        demand = np.zeros(count)
        for node, amps in self.loads.items():
            demand[root[node]] += amps

        # Find pieces with no feed
        parent = list(range(count))
        for a, b in zip(first.tolist(), second.tolist()):
            a, b = self._top(parent, a), self._top(parent, b)
            if a != b:
                parent[max(a, b)] = min(a, b)
        piece = np.array([self._top(parent, node) for node in range(count)])
        fed_pieces = set(piece[fixed & (root == np.arange(count))])
        alive = np.array([piece[node] in fed_pieces for node in range(count)]) & (root == np.arange(count))
        stranded = float(demand[~alive].sum())

        # Reduce to the free nodes and run a Jacobi-preconditioned conjugate gradient
        free = alive & ~fixed
        number = -np.ones(count, int)
        number[free] = np.arange(free.sum())
        size = int(free.sum())
        diagonal = np.zeros(size)
        for end in (first, second):
            keep = free[end]
            diagonal += np.bincount(number[end[keep]], conductance[keep], size)
        inner = free[first] & free[second]
        a, b, g = number[first[inner]], number[second[inner]], conductance[inner]

        def apply(vector):
            return diagonal * vector - np.bincount(a, g * vector[b], size) - np.bincount(b, g * vector[a], size)

        right = demand[free]
        solution = np.zeros(size)
        residual = right.copy()
        inverse = 1.0 / diagonal
        step = inverse * residual
        direction = step.copy()
        product = residual @ step
        scale = math.sqrt(right @ right) or 1.0
        iteration = 0
        while math.sqrt(residual @ residual) > tolerance * scale and iteration < limit:
            applied = apply(direction)
            length = product / (direction @ applied)
            solution += length * direction
            residual -= length * applied
            step = inverse * residual
            product, previous = residual @ step, product
            direction = step + (product / previous) * direction
            iteration += 1
            if iteration % 20000 == 0:
                say(f"{NAME}:   {self.net} iteration {iteration}, residual {math.sqrt(residual @ residual) / scale:.2e}")
        converged = math.sqrt(residual @ residual) <= tolerance * scale
        drop = np.full(count, np.nan)
        drop[fixed & alive] = 0.0
        drop[free] = solution
        drop = drop[root]

        # Give each feed its current
        feed_amps = {}
        touching = fixed[first] | fixed[second]
        for x, y, g in zip(first[touching], second[touching], conductance[touching]):
            if fixed[x] and not fixed[y]:
                feed_amps[x] = feed_amps.get(x, 0.0) + g * drop[y]
            elif fixed[y] and not fixed[x]:
                feed_amps[y] = feed_amps.get(y, 0.0) + g * drop[x]
        return Solution(self, drop, stranded, iteration, converged, feed_amps, size)

    @staticmethod
    def _top(parent, node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node


class Solution:
    def __init__(self, network, drop, stranded, iterations, converged, feed_amps, size):
        self.network, self.drop, self.stranded = network, drop, stranded
        self.iterations, self.converged, self.feed_amps, self.size = iterations, converged, feed_amps, size

    def worst(self, owner_filter=None):
        found = None
        for node in self.network.loads:
            owner = self.network.load_owner[node]
            if owner_filter and not owner_filter(owner):
                continue
            if found is None or self.drop[node] > self.drop[found]:
                found = node
        return found

    def write_nodes(self, path, layers):
        units = self.network.layout.units
        with open(path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["layer", "x_um", "y_um", "drop_mv", "load_ma", "owner"])
            for node, (layer, x, y) in enumerate(self.network.node_place):
                if layer in layers or node in self.network.loads:
                    writer.writerow([layer, f"{x / units:.3f}", f"{y / units:.3f}", f"{1e3 * self.drop[node]:.4f}",
                                     f"{1e3 * self.network.loads.get(node, 0.0):.5f}", self.network.load_owner.get(node, "")])


# Signoff's files
def read_instance_power(folder):
    path = Path(folder) / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"no power report {path}")
    watts = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("instance\t"):
        raise Failure(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        field = line.split("\t")
        try:
            watts[field[0].replace("\\", "")] = float(field[5])
        except (ValueError, IndexError):
            raise Failure(f"unparsed line {number} of {path}")
    return watts


def read_macro_power(limits):
    with open(limits, "rb") as stream:
        return {name: milliwatts / 1e3 for name, milliwatts in tomllib.load(stream).get("power", {}).get("macro_mw", {}).items()}


def read_sources(path):
    if not Path(path).is_file():
        raise Failure(f"no feed points {path}")
    with open(path, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in NETS:
        points = sources.get(net)
        if not points or not all(isinstance(point, list) and len(point) == 3 for point in points):
            raise Failure(f"{path} gives no feed points for {net}")
    return sources


def read_segments(path):
    """Rows of a current file: two nodes (layer, x, y in um) and the current between them."""
    if not Path(path).is_file():
        raise Failure(f"no current file {path}")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or header[0] != "Node0 Layer" or header[-1] != "Current":
            raise Failure(f"{path} has no header of node pairs")
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
            except (ValueError, IndexError):
                raise Failure(f"unparsed line {number} of {path}")
    return rows


def pin_currents(path, layer="M7"):
    """The current that each joint under a partition's supply pins carries, at the pin's end."""
    taps = {}
    for layer0, x0, y0, layer1, x1, y1, amps in read_segments(path):
        if (layer0 == layer) == (layer1 == layer):
            continue
        point = (x0, y0) if layer0 == layer else (x1, y1)
        taps[point] = taps.get(point, 0.0) + amps
    if not taps:
        raise Failure(f"{path} has no joint onto {layer}")
    return taps


def read_figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        return {}
    report = json.loads(path.read_text())
    figures = dict(report.get("figures", {}))
    for check in report.get("checks", []):
        if isinstance(check, dict) and check.get("name") == "ir":
            figures.update(check.get("figures", {}))
    return figures


# Replacement grids for sizing the top's upper layers
def parse_grid(text):
    grid = {}
    for part in text.split(","):
        key, _, value = part.partition("=")
        key = key.strip().upper()
        if key in ("M8", "M9"):
            width, pitch = (float(number) for number in value.split("/"))
            grid[key] = (width, pitch)
        elif key == "V7":
            grid[key] = int(value)
        elif key == "OFFSET":
            grid[key] = float(value)
        elif key == "BUMP":
            grid[key] = float(value)
        else:
            raise Failure(f"unknown grid part {part}")
    return grid


def cuts_across(span, size, pitch):
    return max(1, int((span - size) / pitch + 1e-9) + 1)


def replace_upper_grid(layout, grid, pad=16.0):
    """Swap the top's M8 and M9 straps and their vias for a regular grid, and place bumps as the flow does."""
    units = layout.units
    left, low, right, high = layout.die
    old_cuts = {}
    for net, bottom, top, cut, cuts, *box in layout.vias:
        if bottom == "M7" and top == "M8":
            old_cuts[cuts] = old_cuts.get(cuts, 0) + 1
    wires = [wire for wire in layout.wires if wire[1] not in ("M8", "M9")]
    vias = [via for via in layout.vias if not ({via[1], via[2]} & {"M8", "M9"})]
    straps = {"M8": {}, "M9": {}}
    for layer, (width, pitch) in ((name, grid[name]) for name in ("M8", "M9") if name in grid):
        half, span = round(width * units / 2), (high - low) if layer == "M8" else (right - left)
        # Start VSS at the offset and put VDD half a pitch on, as the flow's grid does
        for net in NETS:
            centre = round((grid.get("OFFSET", 1.0) + (pitch / 2 if net == "VDD" else 0.0)) * units)
            while centre <= span:
                if layer == "M8":
                    wires.append((net, "M8", left, low + centre - half, right, low + centre + half))
                else:
                    wires.append((net, "M9", left + centre - half, low, left + centre + half, high))
                straps[layer].setdefault(net, []).append(centre + (low if layer == "M8" else left))
                centre += round(pitch * units)
    v7_cuts = grid.get("V7")
    m8_width, m9_width = grid["M8"][0], grid["M9"][0]
    for net in NETS:
        for y in straps["M8"].get(net, []):
            for x in straps["M9"].get(net, []):
                cuts = cuts_across(m8_width, 0.04, 0.114) * cuts_across(m9_width, 0.04, 0.114)
                vias.append((net, "M8", "M9", "V8", cuts, x - 20, y - 20, x + 20, y + 20))
        m7 = [wire for wire in layout.wires + layout.pins if wire[0] == net and wire[1] == "M7"]
        m7 += [("partition", "M7", *box) for box in partition_pins(layout, net)]
        for _, _, x0, y0, x1, y1 in m7:
            for y in straps["M8"].get(net, []):
                if y0 <= y <= y1:
                    cuts = v7_cuts or cuts_across((x1 - x0) / units, 0.032, 0.078) * cuts_across(m8_width, 0.032, 0.078)
                    x = (x0 + x1) // 2
                    vias.append((net, "M7", "M8", "V7", cuts, x - 16, y - 16, x + 16, y + 16))
    layout.wires, layout.vias = wires, vias

    # Place bumps as the flow does: on the pitch, centred on the outline, every column and row whose
    # pad fits, VDD and VSS alternating, each fed at five points on its net's straps under the pad
    sources = {net: [] for net in NETS}
    reach, bump_pitch = pad / 2, grid.get("BUMP", 50.0)
    width, height = (right - left) / units, (high - low) / units
    columns, rows = int((width - pad) / bump_pitch) + 1, int((height - pad) / bump_pitch) + 1
    margin_x, margin_y = (width - (columns - 1) * bump_pitch) / 2, (height - (rows - 1) * bump_pitch) / 2
    for column in range(columns):
        for row in range(rows):
            x, y = margin_x + column * bump_pitch, margin_y + row * bump_pitch
            net = NETS[(column + row) % 2]
            for strap in straps["M9"].get(net, []):
                if abs(strap / units - x) <= reach:
                    sources[net] += [["M9", strap / units, y + step * (reach - 1.0) / 2] for step in (-2, -1, 0, 1, 2)]
    return sources, old_cuts


def partition_pins(layout, net, partition=None):
    shapes = []
    for name, master, orient, box, nets in layout.instances:
        if partition and master != partition or not layout.masters.get(master, (False,))[0]:
            continue
        size = layout.masters[master][1:]
        for pin_master, term, layer, *shape in layout.master_pins:
            if pin_master == master and nets.get(term) == net and layer == "M7":
                shapes.append(place_box(orient, box, size, shape))
    return shapes


# The partition alone, fed at its M7 pins
def run_partition(arguments, ohms):
    layout = dump_layout(arguments.db, arguments.work, arguments.classes)
    watts = read_instance_power(arguments.signoff)
    macro_watts = read_macro_power(arguments.limits)
    figures = read_figures(arguments.signoff)
    limit = arguments.limit
    units = layout.units
    failures = []
    for net in NETS:
        say(f"{NAME}: building {net} of {len(layout.wires)} wires and {len(layout.vias)} vias on every layer")
        layers = [name for name, layer in layout.layers.items() if layer["type"] == "ROUTING"]
        network = Network(layout, net, layers, ohms)
        for wire_net, layer, *box in layout.wires + layout.pins:
            if wire_net == net:
                network.add_strap(layer, tuple(box), "grid")
        macro_shapes = {}
        for name, master, orient, box, nets in layout.instances:
            if layout.masters[master][0]:
                size = layout.masters[master][1:]
                for pin_master, term, layer, *shape in layout.master_pins:
                    if pin_master == master and nets.get(term) == net:
                        placed = place_box(orient, box, size, shape)
                        network.add_strap(layer, placed, name)
                        macro_shapes.setdefault(name, []).append((layer, placed))
        long_vias = network.add_vias([via[1:] for via in layout.vias if via[0] == net])

        # Draw each cell's current on its rail and each macro's at the middle of each pin
        drawn = missed = 0.0
        for name, master, orient, box, nets in layout.instances:
            power = watts.get(name, 0.0) + macro_watts.get(master, 0.0)
            if power <= 0 or net not in nets.values():
                continue
            amps = power / SUPPLY
            if name in macro_shapes:
                shapes = macro_shapes[name]
                cx = sum((s[1][0] + s[1][2]) // 2 for s in shapes) // len(shapes)
                cy = sum((s[1][1] + s[1][3]) // 2 for s in shapes) // len(shapes)
                taps = [network.node(layer, min(max(cx, shape[0]), shape[2]), min(max(cy, shape[1]), shape[3]))
                        for layer, shape in shapes]
                for tap in taps[1:]:
                    network.join(taps[0], tap)
                network.load(taps[0], amps, name)
                drawn += amps
                continue
            rails = [number for edge in (box[1], box[3]) for number in network.straps_at("M1", (box[0] + box[2]) // 2, edge)]
            if not rails:
                missed += amps
                continue
            rail = network.straps[rails[0]]
            network.load(network.node("M1", (box[0] + box[2]) // 2, (rail[1] + rail[3]) // 2, rails[:1]), amps, name)
            drawn += amps
        if missed > 1e-6 * drawn:
            failures.append(f"{net}: {1e3 * missed:.3f} mA of cells lie on no M1 rail of the net")

        # Hold every node of the top pins at the supply
        top_layer = max((layer for _, layer, *_ in layout.pins), key=lambda name: int(name[1:]))
        pins = [tuple(box) for pin_net, layer, *box in layout.pins if pin_net == net and layer == top_layer]
        network.join_overlaps()
        network.add_long_vias(long_vias)
        network.add_strap_resistors()
        for key, node in network.node_of.items():
            layer, x, y = network.node_place[node]
            if layer == top_layer and any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in pins):
                network.fixed[node] = True
        say(f"{NAME}: {net} has {len(network.node_place)} nodes, {len(network.edges)} resistors, "
            f"{len(network.fixed)} fed nodes on {len(pins)} {top_layer} pins, {1e3 * drawn:.2f} mA drawn")
        solution = network.solve()
        worst = solution.worst()
        share = 100 * solution.drop[worst] / SUPPLY
        layer, x, y = network.node_place[worst]
        say(f"{NAME}: {net} worst drop {1e3 * solution.drop[worst]:.3f} mV ({share:.3f}%) at {network.load_owner[worst]} "
            f"({x / units:.3f}, {y / units:.3f}) after {solution.iterations} iterations")
        solution.write_nodes(arguments.work / f"{net}.nodes.csv", {top_layer})
        if not solution.converged:
            failures.append(f"{net}: the solver did not converge")
        if solution.stranded > 0:
            failures.append(f"{net}: {1e3 * solution.stranded:.3f} mA drawn on wires with no feed")
        if share > limit:
            failures.append(f"{net} {share:.3f}% over {limit}%")
    if "ir_drop_pct" in figures:
        say(f"{NAME}: signoff's own figure for this run is {figures['ir_drop_pct']:.3f}%")
    return failures


# The top, fed at its bumps, with each partition drawing as its own run distributes it
def run_top(arguments, ohms):
    layout = dump_layout(arguments.db, arguments.work, arguments.classes)
    units = layout.units
    sources = read_sources(arguments.sources)
    watts = read_instance_power(arguments.signoff)
    macro_watts = read_macro_power(arguments.limits)
    limit = arguments.limit
    failures = []
    if arguments.grid:
        grid = parse_grid(arguments.grid)
        sources, old_cuts = replace_upper_grid(layout, grid)
        say(f"{NAME}: replaced M8 and M9 by {arguments.grid}; the built grid's V7 joints had {old_cuts} cuts")
    if arguments.bad:
        # Take away the bumps of the east half, so that the west half feeds the whole die
        middle = (layout.die[0] + layout.die[2]) / 2 / units
        sources = {net: [point for point in points if point[1] < middle] for net, points in sources.items()}
        say(f"{NAME}: bad input, feeding only at the {sum(map(len, sources.values()))} points west of x = {middle:.1f} um")
    partitions = [(name, master, orient, box) for name, master, orient, box, nets in layout.instances
                  if master == arguments.partition]
    if not partitions:
        raise Failure(f"the top holds no {arguments.partition}")
    say(f"{NAME}: {len(partitions)} partitions: " + ", ".join(f"{name} {orient}" for name, _, orient, _ in partitions))
    results = {}
    for net in NETS:
        network = Network(layout, net, arguments.layers, ohms)
        for wire_net, layer, *box in layout.wires:
            if wire_net == net:
                network.add_strap(layer, tuple(box), "top")
        for name, master, orient, box in partitions:
            for shape in partition_pins(layout, net, master):
                if box[0] <= shape[0] and shape[2] <= box[2] and box[1] <= shape[1] and shape[3] <= box[3]:
                    network.add_strap("M7", shape, name)
        long_vias = network.add_vias([via[1:] for via in layout.vias if via[0] == net])

        # Feed at the bump points
        for layer, x, y in sources[net]:
            point = (round(x * units), round(y * units))
            if not network.straps_at(layer, *point):
                raise Failure(f"the feed point {layer} ({x}, {y}) of {net} lies on no wire")
            network.fixed[network.node(layer, *point)] = True

        # Draw each partition's current where its own run draws it from the pins
        taps = pin_currents(Path(arguments.partition_signoff) / "ir" / f"{net}.current.csv")
        partition_amps = sum(taps.values())
        size = layout.masters[arguments.partition][1:]
        lost = 0.0
        for name, master, orient, box in partitions:
            if arguments.as_signoff:
                # Tie one point of each pin, level with the middle of all pins, and draw the whole current there
                shapes = [network.straps[number] for number, owner in enumerate(network.strap_owner) if owner == name]
                middle = (min(shape[1] for shape in shapes) + max(shape[3] for shape in shapes)) // 2
                nodes = [network.node("M7", (shape[0] + shape[2]) // 2, middle, [number])
                         for number, shape in enumerate(network.straps) if network.strap_owner[number] == name]
                for node in nodes[1:]:
                    network.join(nodes[0], node)
                network.load(nodes[0], partition_amps, name)
                continue
            for (x, y), amps in taps.items():
                point = place(orient, box, size, round(x * units), round(y * units))
                straps = [number for number in network.straps_at("M7", *point) if network.strap_owner[number] == name]
                if not straps:
                    lost += amps
                    continue
                network.load(network.node("M7", *point, straps), amps, name)
        if lost > 1e-6 * partition_amps:
            failures.append(f"{net}: {1e3 * lost:.3f} mA of partition current lies on no M7 pin")

        # Spread the top's own cells and seam buffers over the top's nearest M7 straps
        own = [number for number, owner in enumerate(network.strap_owner) if owner == "top" and network.strap_layer[number] == "M7"]
        own_amps = unplaced = 0.0
        for name, master, orient, box, nets in layout.instances:
            if master == arguments.partition or net not in nets.values():
                continue
            power = watts.get(name, 0.0) + macro_watts.get(master, 0.0)
            if power <= 0:
                continue
            amps = power / SUPPLY
            y = (box[1] + box[3]) // 2
            under = [number for number in own if network.straps[number][1] <= y <= network.straps[number][3]]
            if not under:
                unplaced += amps
                continue
            covering = [number for number in under if box[0] <= (network.straps[number][0] + network.straps[number][2]) // 2 <= box[2]]
            if not covering:
                x = (box[0] + box[2]) // 2
                covering = [min(under, key=lambda number: abs((network.straps[number][0] + network.straps[number][2]) // 2 - x))]
            # Spread a macro along its height, since its rails meet the straps all over it
            rows = [y // 500 * 500]
            if box[3] - box[1] > 5 * units:
                rows = list(range(box[1] + units, box[3], 2 * units))
            for number in covering:
                strap_x = (network.straps[number][0] + network.straps[number][2]) // 2
                for row in rows:
                    if network.straps[number][1] <= row <= network.straps[number][3]:
                        network.load(network.node("M7", strap_x, row, [number]), amps / len(covering) / len(rows), "spine")
                    else:
                        unplaced += amps / len(covering) / len(rows)
            own_amps += amps
        if unplaced > 1e-6 * own_amps:
            failures.append(f"{net}: {1e3 * unplaced:.3f} mA of the top's own cells has no M7 strap of the top beside it")
        network.join_overlaps()
        network.add_long_vias(long_vias)
        network.add_strap_resistors()
        say(f"{NAME}: {net} has {len(network.node_place)} nodes, {len(network.edges)} resistors, {len(network.fixed)} feed points; "
            f"{len(taps)} pin joints a partition drawing {1e3 * partition_amps:.1f} mA, the top's own {1e3 * own_amps:.1f} mA")
        solution = network.solve()
        if not solution.converged:
            failures.append(f"{net}: the solver did not converge")
        if solution.stranded > 0:
            failures.append(f"{net}: {1e3 * solution.stranded:.3f} mA drawn on wires with no feed")
            continue
        solution.write_nodes(arguments.work / f"{net}.nodes.csv", {"M7", "M8", "M9"})
        for owner in [name for name, *_ in partitions] + ["spine"]:
            worst = solution.worst(lambda found: found == owner)
            if worst is not None:
                layer, x, y = network.node_place[worst]
                say(f"{NAME}:   {net} {owner}: worst {1e3 * solution.drop[worst]:.2f} mV "
                    f"({100 * solution.drop[worst] / SUPPLY:.3f}%) at ({x / units:.2f}, {y / units:.2f})")
        feeds = sorted(solution.feed_amps.values())
        say(f"{NAME}:   {net} feed points carry {1e3 * min(feeds):.1f} to {1e3 * max(feeds):.1f} mA, "
            f"{1e3 * sum(feeds):.1f} mA in all")
        worst = solution.worst()
        layer, x, y = network.node_place[worst]
        share = 100 * solution.drop[worst] / SUPPLY
        results[net] = share
        say(f"{NAME}: {net} worst drop {1e3 * solution.drop[worst]:.2f} mV ({share:.3f}%) at {network.load_owner[worst]} "
            f"({x / units:.2f}, {y / units:.2f}) after {solution.iterations} iterations")
        if share > limit:
            failures.append(f"{net} {share:.2f}% over {limit}% at {network.load_owner[worst]} ({x / units:.1f}, {y / units:.1f})")
    (arguments.work / "summary.json").write_text(json.dumps({"drop_pct": results, "grid": arguments.grid, "bad": arguments.bad}))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Static drop on the top's M7 to M9 grid, with each partition drawing over its pins")
    parser.add_argument("--level", choices=("cdep_top", "cdep_tile"), default="cdep_top")
    parser.add_argument("--db", required=True, help="the level's routed database")
    parser.add_argument("--signoff", required=True, help="the level's signoff output folder, for its power report")
    parser.add_argument("--partition-signoff", help="the partition's signoff output folder, for its pin currents")
    parser.add_argument("--partition", default="cdep_tile")
    parser.add_argument("--sources", default="signoff/cdep_top.power.toml")
    parser.add_argument("--limits", help="the level's limits file, for the macros' power")
    parser.add_argument("--limit", type=float, help="drop limit in percent of the supply")
    parser.add_argument("--layers", default="M7,M8,M9")
    parser.add_argument("--grid", help="replace M8 and M9, for example M8=2/6,M9=2/6,V7=60,OFFSET=1.5,BUMP=25 (width/pitch a net, cuts, bump pitch, in um)")
    parser.add_argument("--bad", action="store_true", help="feed only at the bumps of the west half")
    parser.add_argument("--as-signoff", action="store_true", help="draw each partition's current as signoff does, for comparison")
    parser.add_argument("--work", default="build/checks/top_ir")
    arguments = parser.parse_args()
    arguments.work = Path(arguments.work)
    arguments.layers = arguments.layers.split(",")
    top = arguments.level == "cdep_top"
    arguments.limits = arguments.limits or f"signoff/{arguments.level}.limits.toml"
    arguments.limit = arguments.limit or (1.4 if top else 1.0)
    try:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise Failure("FLOW_HOME is not set, so the kit's resistances cannot be read")
        ohms, arguments.classes = read_kit(flow_home)
        say(f"{NAME}: kit resistances " + ", ".join(f"{name} {ohms[name]:.3f}" for name in
                                                    ("M1", "M2", "M5", "M6", "M7", "M8", "M9", "V6", "V7", "V8")) + " (ohm a square or a cut)")
        if top and not arguments.partition_signoff:
            raise Failure("the top needs --partition-signoff")
        failures = run_top(arguments, ohms) if top else run_partition(arguments, ohms)
    except Failure as failure:
        failures = [str(failure)]
    if failures:
        say(f"{NAME} FAIL: " + "; ".join(failures))
        return 1
    say(f"{NAME} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
