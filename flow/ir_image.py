#!/usr/bin/env python3
# ============================================================================
# ir_image.py
# Static IR drop map of the top per rail
# ============================================================================

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_block(lef_path):
    """Name and size in um of the hardened block that the LEF describes."""
    text = Path(lef_path).read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not name or not size:
        raise InputError(f"{lef_path} has no MACRO with a SIZE")
    return name.group(1), float(size.group(1)), float(size.group(2))


def read_layout(def_path, block):
    """Die, block instances with their L-shaped outlines, and notch boxes, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise InputError(f"{def_path} has no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    name, width, height = block
    pattern = rf"^\s*- (\S+) {re.escape(name)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)"
    instances = {}
    for match in re.finditer(pattern, text, re.M):
        x = int(match.group(2)) / dbu
        y = int(match.group(3)) / dbu
        instances[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    if not instances:
        raise InputError(f"{def_path} places no {name}")

    # The notches are the top's routing obstructions on M7
    blockages = text[text.find("\nBLOCKAGES"):text.find("END BLOCKAGES")]
    notches = [[int(value) / dbu for value in match.groups()]
               for match in re.finditer(r"LAYER M7 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages)]
    if not notches:
        raise InputError(f"{def_path} has no M7 obstruction for the notches")
    return die, instances, notches


# ----------------------------------------------------------------------------
# Voltages
# ----------------------------------------------------------------------------
def read_drops(path, nominal):
    """Places and drops in mV of every node, and the node of each instance."""
    if not path.is_file():
        raise InputError(f"missing input {path}")
    xs = []
    ys = []
    drops = []
    names = {}
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise InputError(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - nominal) * 1e3
            except (TypeError, ValueError):
                raise InputError(f"{path} line {number} does not parse: {row}")
            names[row["Instance"].replace("\\", "")] = drop
            xs.append(x)
            ys.append(y)
            drops.append(drop)
    if not drops:
        raise InputError(f"{path} holds no voltages")
    return np.array(xs), np.array(ys), np.array(drops), names


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
# Colour ramp from no drop to the top of the scale
RAMP = np.array([
    [0.00,  20,  30,  90],
    [0.25,  30, 110, 200],
    [0.50,  40, 190, 150],
    [0.70, 230, 220,  60],
    [0.85, 240, 130,  40],
    [1.00, 200,  30,  30],
])
EMPTY = (60, 60, 60)
NOTCH = (0, 0, 0)
EDGE = (235, 235, 235)

# 3 x 5 glyphs, three bits a row from the top
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111",
    "3": "111001111001111", "4": "101101111001001", "5": "111100111001111",
    "6": "111100111101111", "7": "111001001001001", "8": "111101111101111",
    "9": "111101111001111", ".": "000000000000010",
    "V": "101101101101010", "D": "110101101101110", "S": "011100010001110",
    "m": "000110111101101", " ": "000000000000000",
}


def colour(values, top):
    share = np.clip(values / top, 0.0, 1.0)
    return np.stack([np.interp(share, RAMP[:, 0], RAMP[:, k]) for k in (1, 2, 3)], axis=-1).astype(np.uint8)


def write_text(image, x, y, text, size):
    for character in text:
        bits = GLYPHS[character]
        for row in range(5):
            for column in range(3):
                if bits[3 * row + column] == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = EDGE
        x += 4 * size


def fill_box(panel, box, scale, height, value):
    x0, y0, x1, y1 = [int(round(v * scale)) for v in box]
    panel[height - y1:height - y0, x0:x1] = value


def outline_box(panel, box, scale, height):
    x0, y0, x1, y1 = [int(round(v * scale)) for v in box]
    panel[height - y1:height - y0, [x0, max(x0, x1 - 1)]] = EDGE
    panel[[height - y1, max(height - y1, height - y0 - 1)], x0:x1] = EDGE


def draw_panel(layout, drops, top, scale):
    die, instances, notches = layout
    xs, ys, values, names = drops

    # Worst node of each square micron, which holds three or four rails
    worst = np.full((int(np.ceil(die[3])), int(np.ceil(die[2]))), -1.0)
    columns = np.clip(xs.astype(int), 0, worst.shape[1] - 1)
    rows = np.clip(worst.shape[0] - 1 - ys.astype(int), 0, worst.shape[0] - 1)
    np.maximum.at(worst, (rows, columns), values)
    worst = np.repeat(np.repeat(worst, scale, axis=0), scale, axis=1)
    height, width = worst.shape
    panel = np.empty((height, width, 3), np.uint8)
    panel[:] = EMPTY
    shown = worst >= 0
    panel[shown] = colour(worst[shown], top)

    # The top's run gives each slice one node, so its whole outline takes that colour.
    for name, box in instances.items():
        if name not in names:
            raise InputError(f"no voltage for the block instance {name}")
        fill_box(panel, box, scale, height, colour(np.array(names[name]), top))
        outline_box(panel, box, scale, height)
    for box in notches:
        fill_box(panel, box, scale, height, NOTCH)
        outline_box(panel, box, scale, height)

    # Worst node, marked with a cross
    index = int(np.argmax(values))
    column = int(xs[index] * scale)
    row = height - 1 - int(ys[index] * scale)
    for offset in range(-8, 9):
        for dx, dy in ((offset, 0), (0, offset)):
            if 0 <= row + dy < height and 0 <= column + dx < width:
                panel[row + dy, column + dx] = EDGE
    return panel


def draw_scale(height, top, mark, size):
    bar_width = 24
    image = np.zeros((height, bar_width + 18 * size + 10, 3), np.uint8)
    levels = np.linspace(top, 0.0, height)
    image[:, :bar_width] = colour(levels, top)[:, None, :]
    step = 5.0
    for value in np.arange(0.0, top + 1e-9, step):
        row = min(height - 1, int((1 - value / top) * (height - 1)))
        image[row, bar_width:bar_width + 6] = EDGE
        label_row = min(max(row - 2 * size, 0), height - 5 * size)
        write_text(image, bar_width + 8, label_row, f"{value:g}", size)
    row = int((1 - mark / top) * (height - 1))
    image[max(row - 1, 0):row + 2, :bar_width + 6] = EDGE
    write_text(image, bar_width + 8, max(row - 2 * size, 0), f"{mark:g}", size)
    return image


# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------
def write_png(path, image, comment):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
           + chunk(b"tEXt", b"Comment\x00" + comment.encode())
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(png)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def rail_argument(text):
    name, _, volts = text.partition("=")
    try:
        return name, float(volts)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NET=VOLTS")


def main():
    parser = argparse.ArgumentParser(description="Static IR drop map of the top, one panel a rail.")
    parser.add_argument("--run", default="build/signoff/hz_top", help="the top's signoff run folder")
    parser.add_argument("--def", dest="def_file", default="build/hz_top/final/hz_top.def", help="the top's final DEF")
    parser.add_argument("--block-lef", default="build/hz_slice/final/hz_slice.lef", help="the slice's LEF")
    parser.add_argument("--rails", nargs="+", type=rail_argument, default=[("VDD", 0.7), ("VSS", 0.0)],
                        help="supply nets with their nominal voltage, NET=VOLTS")
    parser.add_argument("--top-mv", type=float, default=26.0, help="drop at the top of the colour scale")
    parser.add_argument("--mark-mv", type=float, default=12.6, help="drop marked on the scale, the top's share")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    parser.add_argument("--output", required=True, help="PNG file")
    options = parser.parse_args()

    try:
        layout = read_layout(options.def_file, read_block(options.block_lef))
        size = 3
        panels = []
        for rail, nominal in options.rails:
            drops = read_drops(Path(options.run) / "ir" / f"{rail}.voltage.csv", nominal)
            panel = draw_panel(layout, drops, options.top_mv, options.scale)
            title = np.zeros((9 * size, panel.shape[1], 3), np.uint8)
            write_text(title, 4, 2 * size, f"{rail} {drops[2].max():.1f}mV", size)
            panels.append(np.concatenate([title, panel]))
            print(f"{rail}: {len(drops[2])} nodes, worst {drops[2].max():.2f} mV")
    except (InputError, OSError) as error:
        print(f"IR IMAGE ERROR {error}", file=sys.stderr)
        return 1

    height = panels[0].shape[0]
    gap = np.zeros((height, 16, 3), np.uint8)
    parts = []
    for panel in panels:
        parts += [panel, gap]
    scale_bar = draw_scale(height - 9 * size, options.top_mv, options.mark_mv, size)
    parts.append(np.concatenate([np.zeros((9 * size, scale_bar.shape[1], 3), np.uint8), scale_bar]))
    image = np.concatenate(parts, axis=1)
    write_png(options.output, image, f"Generated by flow/ir_image.py from {options.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
