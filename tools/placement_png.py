#!/usr/bin/env python3
"""Floorplan picture of a placed design: one colour per unit and direction, with a legend."""

import argparse
import re
import struct
import sys
import zlib

import numpy

TILE = 6
SCALE = 2
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 7

# Units in legend order: pattern on the dotted cell name, label, colour
DIRECTION_SHADES = [
    ("9ecae1", "4292c6", "08306b"),
    ("a1d99b", "41ab5d", "00441b"),
    ("fdae6b", "f16913", "7f2704"),
    ("bcbddc", "807dba", "3f007d"),
]
UNITS = []
for direction, (receive, slice_rest, decoder) in enumerate(DIRECTION_SHADES):
    prefix = r"(?:^|\.)gen_direction\[%d\]\." % direction
    UNITS.append((re.compile(prefix + r"u_rx\."), "DIR %d RECEIVE" % direction, receive))
    UNITS.append((re.compile(prefix + r"u_slice\."), "DIR %d SLICE OTHER" % direction, slice_rest))
    UNITS.append((re.compile(prefix + r"u_slice\.u_rs\."), "DIR %d RS DECODER" % direction, decoder))
for name, label, colour in [
    ("u_event_log", "EVENT LOG", "e7298a"),
    ("u_capture", "CAPTURE", "ffd92f"),
    ("u_sram_controller", "SRAM CONTROLLER", "bcbd22"),
    ("u_host_network", "HOST NETWORK", "00bcd4"),
    ("u_host_protocol", "HOST PROTOCOL", "00606b"),
    ("u_core_registers", "CORE REGISTERS", "d7191c"),
    ("u_osc_registers", "OSC REGISTERS", "fb9a99"),
    ("u_clock_reset", "CLOCK RESET", "000000"),
]:
    UNITS.append((re.compile(r"(?:^|\.)%s\." % name), label, colour))
OTHER = ("OTHER", "9e9e9e")
BACKGROUND = "ffffff"
DIE = "f0f0f0"
INK = "202020"

FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "/": "00001 00010 00010 00100 01000 01000 10000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "[": "01110 01000 01000 01000 01000 01000 01110",
    "]": "01110 00010 00010 00010 00010 00010 01110",
    "%": "11000 11001 00010 00100 01000 10011 00011",
}


class PictureError(Exception):
    pass


# The decoder sits inside its slice, so it is matched first
MATCH_ORDER = sorted(range(len(UNITS)), key=lambda index: "RS DECODER" not in UNITS[index][1])


def classify(name):
    for index in MATCH_ORDER:
        if UNITS[index][0].search(name):
            return index
    return len(UNITS)


def read_placement(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise PictureError(str(error))
    grid = None
    cells = []
    header = False
    for number, line in enumerate(lines, 1):
        if line.startswith("# grid "):
            parts = line.split()
            grid = (int(parts[2]), int(parts[3]))
            continue
        if line == "cell\ttype\tx\ty\tz":
            header = True
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not header:
            raise PictureError("%s:%d: not a placement line: %r" % (path, number, line))
        try:
            cells.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
        except ValueError:
            raise PictureError("%s:%d: bad location in %r" % (path, number, line))
    if not cells:
        raise PictureError("%s: no placed cells" % path)
    if grid is None:
        grid = (max(cell[2] for cell in cells) + 1, max(cell[3] for cell in cells) + 1)
    return grid, cells


def colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (0, 2, 4))


def draw_text(image, palette_index, x, y, text):
    for character in text.upper():
        rows = FONT.get(character, FONT[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * SCALE
                    left = x + column * SCALE
                    image[top:top + SCALE, left:left + SCALE] = palette_index
        x += (GLYPH_WIDTH + 1) * SCALE


def render(grid, cells, title):
    columns, rows = grid
    labels = [unit[1] for unit in UNITS] + [OTHER[0]]
    colours = [unit[2] for unit in UNITS] + [OTHER[1]]
    palette = [BACKGROUND, DIE, INK] + colours
    first_unit = 3

    # Cells per tile and unit
    counts = numpy.zeros((rows, columns, len(labels)), dtype=numpy.int32)
    totals = [0] * len(labels)
    for name, _, x, y in cells:
        if not (0 <= x < columns and 0 <= y < rows):
            raise PictureError("cell %s at (%d, %d) is outside the %d x %d grid" % (name, x, y, columns, rows))
        unit = classify(name)
        counts[y, x, unit] += 1
        totals[unit] += 1

    line = (GLYPH_HEIGHT + 3) * SCALE
    legend_width = 34 * (GLYPH_WIDTH + 1) * SCALE
    width = columns * TILE + legend_width + 10
    height = max(rows * TILE, (len(labels) + 3) * line) + line + 10
    image = numpy.zeros((height, width), dtype=numpy.uint8)
    top = line + 4
    image[top:top + rows * TILE, 0:columns * TILE] = 1

    # Each tile is a small stacked bar: its pixels are shared out among the units it holds
    fill = TILE - 1
    for y in range(rows):
        for x in range(columns):
            tile = counts[y, x]
            total = int(tile.sum())
            if total == 0:
                continue
            shares = numpy.floor(numpy.cumsum(tile) * (fill * fill) / total + 0.5).astype(int)
            pixels = numpy.zeros(fill * fill, dtype=numpy.uint8)
            start = 0
            for unit, end in enumerate(shares):
                if end > start:
                    pixels[start:end] = first_unit + unit
                start = max(start, end)
            image[top + y * TILE:top + y * TILE + fill, x * TILE:x * TILE + fill] = pixels.reshape(fill, fill)

    draw_text(image, 2, 2, 2, title)
    left = columns * TILE + 10
    for index, label in enumerate(labels):
        if totals[index] == 0 and index < len(UNITS):
            shown = "%s (NONE)" % label
        else:
            shown = "%s %d" % (label, totals[index])
        y = top + index * line
        image[y:y + GLYPH_HEIGHT * SCALE, left:left + 6 * SCALE] = first_unit + index
        draw_text(image, 2, left + 8 * SCALE, y, shown)
    draw_text(image, 2, left, top + (len(labels) + 1) * line, "ONE SQUARE PER TILE, ROW 0 AT TOP")
    return image, [colour(text) for text in palette]


def write_png(path, image, palette):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    plte = b"".join(struct.pack("BBB", *entry) for entry in palette)
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", plte)
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def spread(cells):
    """Cells, and the 10th to 90th percentile of columns and rows, of each unit of the picture."""
    by_unit = {}
    for name, _, x, y in cells:
        by_unit.setdefault(classify(name), []).append((x, y))
    labels = [unit[1] for unit in UNITS] + [OTHER[0]]
    rows = []
    for index, label in enumerate(labels):
        places = by_unit.get(index, [])
        if not places:
            continue
        columns = sorted(place[0] for place in places)
        lines = sorted(place[1] for place in places)
        low, high = int(0.1 * (len(places) - 1)), int(0.9 * (len(places) - 1))
        rows.append((label, len(places), columns[low], columns[high], lines[low], lines[high]))
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placement", help="cell list from the flow/placement_cells.py hook")
    parser.add_argument("output", help="PNG file to write")
    parser.add_argument("--title", default=None, help="line above the picture")
    parser.add_argument("--spread", help="also write each unit's cells and middle 80%% of columns and rows here")
    args = parser.parse_args(argv)
    try:
        grid, cells = read_placement(args.placement)
        image, palette = render(grid, cells, args.title or "PLACEMENT %d CELLS" % len(cells))
        size = write_png(args.output, image, palette)
        if args.spread:
            with open(args.spread, "w") as handle:
                handle.write("unit\tcells\tcolumn_low\tcolumn_high\trow_low\trow_high\n")
                for row in spread(cells):
                    handle.write("\t".join(str(field) for field in row) + "\n")
    except PictureError as error:
        sys.stderr.write("placement_png: %s\n" % error)
        return 1
    print("placement_png: %s, %d x %d pixels, %d bytes" % (args.output, image.shape[1], image.shape[0], size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
