# Static drop maps

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import top_ir  # noqa: E402

SUPPLY = top_ir.SUPPLY
BACKGROUND = (24, 24, 28)
OUTLINE = (255, 255, 255)
MACRO = (190, 190, 190)
FEED = (0, 230, 255)
WORST = (255, 0, 255)

# Colour ramp from no drop to the worst
RAMP = np.array([(20, 30, 110), (30, 110, 200), (40, 180, 120), (230, 220, 50), (240, 120, 30), (200, 20, 20)], float)

# Glyphs of three by five pixels for the scale's labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    " ": "000000000000000", "m": "000000111111101", "V": "101101101101010", "-": "000000111000000",
}


def colour(shares):
    position = np.clip(shares, 0, 1) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    part = (position - low)[..., None]
    return (RAMP[low] * (1 - part) + RAMP[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


class Canvas:
    def __init__(self, die, units, scale):
        self.left, self.low = die[0] / units, die[1] / units
        self.units, self.scale = units, scale
        self.width = int(round((die[2] - die[0]) / units * scale)) + 1
        self.height = int(round((die[3] - die[1]) / units * scale)) + 1
        self.image = np.zeros((self.height + 40, self.width, 3), np.uint8)
        self.image[:] = BACKGROUND

    def pixel(self, x, y):
        return int(round((x - self.left) * self.scale)), self.height - 1 - int(round((y - self.low) * self.scale))

    def put(self, column, row, rgb):
        if 0 <= column < self.image.shape[1] and 0 <= row < self.image.shape[0]:
            self.image[row, column] = rgb

    def box(self, box, rgb):
        x0, y1 = self.pixel(box[0] / self.units, box[1] / self.units)
        x1, y0 = self.pixel(box[2] / self.units, box[3] / self.units)
        for column in range(x0, x1 + 1):
            self.put(column, y0, rgb)
            self.put(column, y1, rgb)
        for row in range(y0, y1 + 1):
            self.put(x0, row, rgb)
            self.put(x1, row, rgb)

    def cross(self, x, y, rgb, size):
        column, row = self.pixel(x, y)
        for step in range(-size, size + 1):
            self.put(column + step, row, rgb)
            self.put(column, row + step, rgb)

    def ring(self, x, y, rgb, radius):
        column, row = self.pixel(x, y)
        for angle in np.linspace(0, 2 * np.pi, 8 * radius * 4, endpoint=False):
            for extra in (0, 1):
                self.put(int(round(column + (radius + extra) * np.cos(angle))), int(round(row + (radius + extra) * np.sin(angle))), rgb)

    def text(self, column, row, words, rgb, size=2):
        for glyph in words:
            bits = GLYPHS.get(glyph, GLYPHS[" "])
            for place, bit in enumerate(bits):
                if bit == "1":
                    self.image[row + size * (place // 3): row + size * (place // 3 + 1),
                               column + size * (place % 3): column + size * (place % 3 + 1)] = rgb
            column += 4 * size


def heat(canvas, points, reach_um, worst_mv):
    """Paint each pixel with the worst drop of the points within reach of it."""
    field = np.full((canvas.height, canvas.width), -1.0)
    reach = max(1, int(round(reach_um * canvas.scale)))
    columns = np.clip(np.round((points[:, 0] - canvas.left) * canvas.scale).astype(int), 0, canvas.width - 1)
    rows = np.clip(canvas.height - 1 - np.round((points[:, 1] - canvas.low) * canvas.scale).astype(int), 0, canvas.height - 1)
    np.maximum.at(field, (rows, columns), points[:, 2])
    spread = field.copy()
    for _ in range(reach):
        grown = spread.copy()
        grown[1:, :] = np.maximum(grown[1:, :], spread[:-1, :])
        grown[:-1, :] = np.maximum(grown[:-1, :], spread[1:, :])
        spread = grown.copy()
        grown[:, 1:] = np.maximum(grown[:, 1:], spread[:, :-1])
        grown[:, :-1] = np.maximum(grown[:, :-1], spread[:, 1:])
        spread = grown
    painted = spread >= 0
    canvas.image[:canvas.height][painted] = colour(spread[painted] / worst_mv)


def scale_bar(canvas, worst_mv):
    top = canvas.height + 8
    length = min(canvas.width - 20, 300)
    ramp = colour(np.linspace(0, 1, length))
    canvas.image[top:top + 12, 10:10 + length] = ramp[None, :, :]
    canvas.text(10 + length + 10, top, f"0 - {worst_mv:.2f} mV", OUTLINE)


def read_voltages(path, net):
    if not Path(path).is_file():
        raise top_ir.Failure(f"no voltage file {path}")
    points = []
    with open(path) as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                volts = float(row["Voltage"])
                points.append((float(row["X location"]), float(row["Y location"]), 1e3 * (SUPPLY - volts if net == "VDD" else volts), row["Instance"]))
            except (KeyError, TypeError, ValueError):
                raise top_ir.Failure(f"unparsed line {number} of {path}")
    return points


def read_nodes(path):
    if not Path(path).is_file():
        raise top_ir.Failure(f"no node file {path}; run the top-ir check first")
    points = []
    with open(path) as stream:
        for number, row in enumerate(csv.DictReader(stream), 2):
            try:
                points.append((float(row["x_um"]), float(row["y_um"]), float(row["drop_mv"]), row["owner"] or row["layer"]))
            except (KeyError, TypeError, ValueError):
                raise top_ir.Failure(f"unparsed line {number} of {path}")
    return points


def main():
    parser = argparse.ArgumentParser(description="Draw a static drop map of a level from signoff's voltages or from top-ir's nodes")
    parser.add_argument("--level", choices=("cdep_top", "cdep_tile"), required=True)
    parser.add_argument("--db", required=True)
    parser.add_argument("--signoff", help="the level's signoff output folder, for ir/NET.voltage.csv")
    parser.add_argument("--nodes", help="top-ir's work folder, for NET.nodes.csv, instead of signoff's voltages")
    parser.add_argument("--sources", default="signoff/cdep_top.power.toml")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--out", required=True, help="PNG path with {net} in it")
    parser.add_argument("--scale", type=float, help="pixels an um")
    parser.add_argument("--work", default="build/checks/ir_map")
    arguments = parser.parse_args()
    try:
        import os
        ohms, classes = top_ir.read_kit(os.environ.get("FLOW_HOME", "/nonexistent"))
        work = Path(arguments.work) / arguments.level
        layout = top_ir.dump_layout(arguments.db, work, classes)
        units = layout.units
        scale = arguments.scale or (3.0 if arguments.level == "cdep_tile" else 1.5)
        macros = [(name, master, box) for name, master, orient, box, nets in layout.instances if layout.masters[master][0]]
        sources = top_ir.read_sources(arguments.sources) if arguments.level == "cdep_top" else {}
        for net in arguments.nets.split(","):
            if arguments.nodes:
                points = read_nodes(Path(arguments.nodes) / f"{net}.nodes.csv")
                source_text = f"top-ir's own solution in {arguments.nodes}"
            elif arguments.signoff:
                points = read_voltages(Path(arguments.signoff) / "ir" / f"{net}.voltage.csv", net)
                source_text = f"signoff's {arguments.signoff}/ir/{net}.voltage.csv"
            else:
                raise top_ir.Failure("give --signoff or --nodes")
            if not points:
                raise top_ir.Failure(f"no points for {net}")
            array = np.array([point[:3] for point in points])
            worst = int(np.argmax(array[:, 2]))
            worst_mv = max(array[worst, 2], 1e-6)
            print(f"ir-map: {arguments.level} {net}: {len(points)} points from {source_text}, worst {worst_mv:.2f} mV "
                  f"({100 * worst_mv / 1e3 / SUPPLY:.3f}%) at {points[worst][3]} ({array[worst, 0]:.1f}, {array[worst, 1]:.1f})", flush=True)

            # Draw the heat, then outlines, feeds and the worst point over it
            canvas = Canvas(layout.die, units, scale)
            heat(canvas, array, 2.0 if arguments.level == "cdep_tile" else 6.0, worst_mv)
            if not arguments.nodes and arguments.level == "cdep_top":
                for name, master, box in macros:
                    if master == "cdep_tile":
                        match = [point for point in points if point[3] == name]
                        for x, y, value, _ in match:
                            column, row = canvas.pixel(x, y)
                            canvas.image[max(row - 4, 0):row + 5, max(column - 4, 0):column + 5] = colour(np.array([value / worst_mv]))[0]
            canvas.box(layout.die, OUTLINE)
            for name, master, box in macros:
                canvas.box(box, MACRO)
            for layer, x, y in sources.get(net, []):
                canvas.cross(x, y, FEED, 3)

            # Dot the partition's own feeds, its top pins, where it has no bumps
            if arguments.level == "cdep_tile":
                for pin_net, layer, *box in layout.pins:
                    if pin_net == net:
                        column = canvas.pixel((box[0] + box[2]) / 2 / units, 0)[0]
                        for y in np.arange(box[1], box[3], 4 * units / scale):
                            canvas.put(column, canvas.pixel(0, y / units)[1], FEED)
            canvas.ring(array[worst, 0], array[worst, 1], WORST, 6)
            scale_bar(canvas, worst_mv)
            out = Path(arguments.out.format(net=net))
            out.parent.mkdir(parents=True, exist_ok=True)
            write_png(out, canvas.image)
            print(f"ir-map: wrote {out}", flush=True)
    except top_ir.Failure as failure:
        print(f"ir-map FAIL: {failure}")
        return 1
    print("ir-map PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
