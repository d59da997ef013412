#!/usr/bin/env python3
# Static IR drop map

import argparse
import csv
import math
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Glyphs 5 pixels wide, one hex value a row, top row first
# Seven rows stand on the baseline, and an eighth is a descender.
GLYPHS = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0C 0C", ",": "00 00 00 00 0C 04 08",
    "%": "18 19 02 04 08 13 03", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "-": "00 00 00 1F 00 00 00", "_": "00 00 00 00 00 00 1F", ":": "00 0C 0C 00 0C 0C 00",
    "/": "00 01 02 04 08 10 00", "=": "00 00 1F 00 1F 00 00", "+": "00 04 04 1F 04 04 00",
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C",
    "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E", "C": "0E 11 10 10 10 11 0E",
    "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F", "F": "1F 10 10 1E 10 10 10",
    "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11", "I": "0E 04 04 04 04 04 0E",
    "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1F",
    "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0E 11 11 11 11 11 0E",
    "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D", "R": "1E 11 11 1E 14 12 11",
    "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0E",
    "V": "11 11 11 0A 0A 04 04", "W": "11 11 11 15 15 15 0A", "X": "11 11 0A 04 0A 11 11",
    "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    "a": "00 00 0E 01 0F 11 0F", "b": "10 10 16 19 11 11 1E", "c": "00 00 0E 10 10 11 0E",
    "d": "01 01 0D 13 11 11 0F", "e": "00 00 0E 11 1F 10 0E", "f": "06 09 08 1C 08 08 08",
    "g": "00 00 0F 11 11 0F 01 0E", "h": "10 10 16 19 11 11 11", "i": "04 00 0C 04 04 04 0E",
    "j": "02 00 06 02 02 02 12 0C", "k": "10 10 12 14 18 14 12", "l": "0C 04 04 04 04 04 0E",
    "m": "00 00 1A 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0E 11 11 11 0E",
    "p": "00 00 1E 11 11 1E 10 10", "q": "00 00 0F 11 11 0F 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0E 10 0E 01 1E", "t": "08 08 1C 08 08 09 06", "u": "00 00 11 11 11 13 0D",
    "v": "00 00 11 11 11 0A 04", "w": "00 00 11 11 15 15 0A", "x": "00 00 11 0A 04 0A 11",
    "y": "00 00 11 11 11 0F 01 0E", "z": "00 00 1F 02 04 08 1F",
}

# Colour ramp from no drop (dark blue) to the worst drop (dark red)
RAMP = [(0.0, (0, 0, 140)), (0.25, (0, 110, 255)), (0.5, (0, 200, 120)),
        (0.75, (255, 210, 0)), (1.0, (200, 0, 0))]
EMPTY = (205, 205, 205)
INK = (0, 0, 0)
SCALE = 2


def fail(message):
    print(f"ir map: {message}", file=sys.stderr)
    sys.exit(1)


def read_nodes(path, low, high):
    """Read x, y and voltage of every node, and stop on anything unexpected."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    points = []
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            fail(f"{path} has the header {header}, not {HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number} has {len(row)} fields: {row}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path} line {number} is not numeric: {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                fail(f"{path} line {number} is not finite: {row}")
            if not low <= volts <= high:
                fail(f"{path} line {number} gives {volts} V, outside {low} to {high} V")
            points.append((x, y, volts))
    if not points:
        fail(f"{path} holds no nodes")
    return np.array(points)


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    result = np.zeros(fraction.shape + (3,))
    for (start, low), (end, high) in zip(RAMP, RAMP[1:]):
        inside = (fraction >= start) & (fraction <= end)
        weight = ((fraction - start) / (end - start))[..., None]
        mixed = np.array(low) + weight * (np.array(high) - np.array(low))
        result = np.where(inside[..., None], mixed, result)
    return result.astype(np.uint8)


def draw_text(image, left, top, text):
    for index, char in enumerate(text):
        glyph = GLYPHS.get(char)
        if glyph is None:
            fail(f"no glyph for {char!r} in {text!r}")
        for row, value in enumerate(glyph.split()):
            bits = int(value, 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    y = top + row * SCALE
                    x = left + (index * 6 + column) * SCALE
                    image[y:y + SCALE, x:x + SCALE] = INK


def text_width(text):
    return len(text) * 6 * SCALE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one rail over the die.")
    parser.add_argument("--rail", choices=["power", "ground"], required=True)
    parser.add_argument("--net", required=True, help="net name for the title, such as VDD")
    parser.add_argument("--level", required=True, help="design name for the title")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="die size in um")
    parser.add_argument("--limit-pct", type=float, help="limit of the level in % of the supply, for the caption")
    parser.add_argument("--width", type=int, default=1000, help="largest map width in pixels")
    parser.add_argument("--height", type=int, default=480, help="largest map height in pixels")
    parser.add_argument("voltages", help="NET.voltage.csv of the IR analysis")
    parser.add_argument("picture", help="PNG to write")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    # Read the nodes and turn voltages into drops
    die_width, die_height = options.die
    if die_width <= 0 or die_height <= 0:
        fail(f"die of {die_width} x {die_height} um")
    nodes = read_nodes(options.voltages, -0.5 * options.supply, 1.5 * options.supply)
    x, y, volts = nodes[:, 0], nodes[:, 1], nodes[:, 2]
    drops = options.supply - volts if options.rail == "power" else volts
    outside = (x < 0) | (x > die_width) | (y < 0) | (y > die_height)
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"{int(outside.sum())} nodes lie outside the die, first at ({x[first]}, {y[first]}) um")
    worst = int(np.argmax(drops))
    worst_mv = 1000.0 * drops[worst]
    worst_pct = 100.0 * drops[worst] / options.supply
    print(f"ir map: {options.voltages}: {len(drops)} nodes")
    print(f"ir map: {options.level} {options.net} worst drop {worst_mv:.3f} mV ({worst_pct:.3f}% of "
          f"{options.supply} V) at ({x[worst]:.2f}, {y[worst]:.2f}) um, mean {1000.0 * drops.mean():.3f} mV")

    # Bin the nodes, keeping the worst drop of each bin
    # About 30,000 bins over the die hold a few cell pins each, so the rows
    # show no gaps. A macro is a single node, so its area stays grey.
    bin_um = math.sqrt(die_width * die_height / 30000.0)
    columns = max(1, math.ceil(die_width / bin_um))
    rows = max(1, math.ceil(die_height / bin_um))
    grid = np.full((rows, columns), -np.inf)
    column_index = np.minimum((x / bin_um).astype(int), columns - 1)
    row_index = np.minimum((y / bin_um).astype(int), rows - 1)
    np.maximum.at(grid, (row_index, column_index), drops)

    # Paint the map with north up
    scale = min(options.width / die_width, options.height / die_height)
    map_width = max(1, round(die_width * scale))
    map_height = max(1, round(die_height * scale))
    pixel_x = np.minimum(((np.arange(map_width) + 0.5) / scale / bin_um).astype(int), columns - 1)
    pixel_y = np.minimum(((map_height - np.arange(map_height) - 0.5) / scale / bin_um).astype(int), rows - 1)
    values = grid[pixel_y[:, None], pixel_x[None, :]]
    top_drop = drops[worst] if drops[worst] > 0 else 1.0
    painted = colour(np.where(np.isfinite(values), values, 0.0) / top_drop)
    painted[~np.isfinite(values)] = EMPTY

    # Lay out title, map and legend
    margin = 12
    line = 8 * SCALE + 6
    title = f"{options.level} {options.net} static IR drop"
    summary = (f"worst {worst_mv:.3f} mV = {worst_pct:.3f}% of {options.supply:.2f} V "
               f"at ({x[worst]:.1f}, {y[worst]:.1f}) um")
    if options.limit_pct is not None:
        summary += f", limit {options.limit_pct:.2f}%"
    bar_width = 300
    legend_height = 14 + 6 + line
    width = max(map_width, text_width(summary), bar_width + text_width(" no nodes") + 40) + 2 * margin
    height = margin + 2 * line + map_height + 2 + 10 + legend_height + margin
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    draw_text(image, margin, margin, title)
    draw_text(image, margin, margin + line, summary)

    # Frame the die
    map_top = margin + 2 * line
    image[map_top:map_top + map_height + 2, margin:margin + map_width + 2] = INK
    image[map_top + 1:map_top + 1 + map_height, margin + 1:margin + 1 + map_width] = painted

    # Ring the worst node
    ring_x = margin + 1 + min(int(x[worst] * scale), map_width - 1)
    ring_y = map_top + 1 + min(int((die_height - y[worst]) * scale), map_height - 1)
    for offset in range(-6, 7):
        for dx, dy in ((offset, -6), (offset, 6), (-6, offset), (6, offset)):
            px, py = ring_x + dx, ring_y + dy
            if map_top <= py < map_top + map_height + 2 and margin <= px < margin + map_width + 2:
                image[py, px] = INK

    # Draw the legend bar with its end values
    bar_top = map_top + map_height + 2 + 10
    ramp = colour(np.linspace(0.0, 1.0, bar_width))
    image[bar_top:bar_top + 14, margin:margin + bar_width] = ramp[None, :, :]
    swatch = margin + bar_width + 20
    image[bar_top:bar_top + 14, swatch:swatch + 14] = EMPTY
    draw_text(image, swatch + 18, bar_top, "no nodes")
    draw_text(image, margin, bar_top + 20, "0 mV")
    end_label = f"{worst_mv:.3f} mV"
    draw_text(image, margin + bar_width - text_width(end_label), bar_top + 20, end_label)

    write_png(options.picture, image)
    print(f"ir map: wrote {options.picture} ({width} x {height} pixels)")


if __name__ == "__main__":
    main()
