#!/usr/bin/env python3
import argparse
import math
import os
import struct
import sys
import zlib

from ir_report import InputError, drops, limit_percent, rails, read_log, read_outline, read_sources, \
    read_voltages, supply_volts

SCALE = 3
BIN_UM = 1.0
LEFT, TOP, RIGHT, BOTTOM = 56, 64, 130, 48
BAR_WIDTH = 20
LEVELS = 64

WHITE, BLACK, NO_DATA, GREY, RED, RAMP = 0, 1, 2, 3, 4, 16
ANCHORS = ((68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37))

GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    " ": "..... ..... ..... ..... ..... ..... .....",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "+": "..... ..#.. ..#.. ##### ..#.. ..#.. .....",
    "=": "..... ..... ##### ..... ##### ..... .....",
}


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (205, 205, 205), (110, 110, 110), (225, 25, 40)]
    colours += [(128, 128, 128)] * (RAMP - len(colours))
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        fraction = position - low
        colours.append(tuple(round(a + (b - a) * fraction) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    return colours


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray([WHITE]) * (width * height)

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y * self.width + x] = colour

    def fill(self, x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(self.height, y1)):
            start = y * self.width
            self.pixels[start + max(0, x0):start + min(self.width, x1)] = bytes([colour]) * max(0, min(self.width, x1) - max(0, x0))

    def rectangle(self, x0, y0, x1, y1, colour, dash=0):
        steps = [(x, y0) for x in range(x0, x1 + 1)] + [(x, y1) for x in range(x0, x1 + 1)] \
            + [(x0, y) for y in range(y0, y1 + 1)] + [(x1, y) for y in range(y0, y1 + 1)]
        for x, y in steps:
            if not dash or ((x + y) // dash) % 2 == 0:
                self.dot(x, y, colour)

    def text(self, x, y, string, colour, size=1):
        for character in string:
            rows = GLYPHS.get(character)
            if rows is None:
                raise InputError(f"no glyph for {character!r} in {string!r}")
            for row, pattern in enumerate(rows.split()):
                for column, mark in enumerate(pattern):
                    if mark == "#":
                        self.fill(x + column * size, y + row * size, x + (column + 1) * size, y + (row + 1) * size, colour)
            x += 6 * size
        return x

    def png(self, path, colours, notes):
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0))
        data += chunk(b"PLTE", b"".join(bytes(colour) for colour in colours))
        for key, value in notes:
            data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1"))
        data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        with open(path, "wb") as handle:
            handle.write(data)
        return len(data)


def draw(rail, points, values, supply, limit, outline, sources, label, database, path):
    die = outline["die"]
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    map_width, map_height = math.ceil(width_um * SCALE), math.ceil(height_um * SCALE)
    canvas = Canvas(LEFT + map_width + RIGHT, TOP + map_height + BOTTOM)

    def pixel(x, y):
        return LEFT + round((x - die[0]) * SCALE), TOP + map_height - round((y - die[1]) * SCALE)

    # worst drop in each bin
    columns, rows = math.ceil(width_um / BIN_UM), math.ceil(height_um / BIN_UM)
    worst_bin = [[-1.0] * columns for _ in range(rows)]
    for point, value in zip(points, values):
        column = min(columns - 1, max(0, int((point[3] - die[0]) / BIN_UM)))
        row = min(rows - 1, max(0, int((point[4] - die[1]) / BIN_UM)))
        if value > worst_bin[row][column]:
            worst_bin[row][column] = value

    # Bins without a pin between rows and in narrow channels take their worst neighbour, so that only
    # the macros, the keep-out and wider gaps stay grey.
    blocked = [box for _, _, box in outline["macros"]] + [box for box, _ in outline["obstructions"]]
    holes = []
    for row in range(rows):
        for column in range(columns):
            if worst_bin[row][column] >= 0:
                continue
            x, y = die[0] + (column + 0.5) * BIN_UM, die[1] + (row + 0.5) * BIN_UM
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blocked):
                continue
            neighbours = [worst_bin[row + dy][column + dx] for dy in (-1, 0, 1) for dx in (-1, 0, 1)
                          if 0 <= row + dy < rows and 0 <= column + dx < columns]
            if max(neighbours) >= 0:
                holes.append((row, column, max(neighbours)))
    for row, column, value in holes:
        worst_bin[row][column] = value

    worst = max(values)
    limit_mv = limit / 100 * supply * 1000
    top_mv = 5 * math.ceil(max(worst * 1000, limit_mv) / 5)
    for y in range(map_height):
        row = min(rows - 1, int((map_height - 1 - y) / SCALE / BIN_UM))
        start = (TOP + y) * canvas.width + LEFT
        for x in range(map_width):
            value = worst_bin[row][min(columns - 1, int(x / SCALE / BIN_UM))]
            if value < 0:
                colour = NO_DATA
            else:
                colour = RAMP + min(LEVELS - 1, int(value * 1000 / top_mv * LEVELS))
            canvas.pixels[start + x] = colour

    # macros solid, keep-out dashed
    for _, _, box in outline["macros"]:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        canvas.rectangle(x0, y0, x1, y1, BLACK)
    for box, _ in outline["obstructions"]:
        x0, y1 = pixel(box[0], box[1])
        x1, y0 = pixel(box[2], box[3])
        canvas.rectangle(x0, y0, x1, y1, BLACK, dash=4)
    canvas.rectangle(LEFT - 1, TOP - 1, LEFT + map_width, TOP + map_height, BLACK)

    # feed points as white diamonds, the worst pin as a red ring
    for _, x, y in sources:
        cx, cy = pixel(x, y)
        for dy in range(-6, 7):
            for dx in range(-6, 7):
                distance = abs(dx) + abs(dy)
                if distance <= 6:
                    canvas.dot(cx + dx, cy + dy, WHITE if distance <= 4 else BLACK)
    index = values.index(worst)
    cx, cy = pixel(points[index][3], points[index][4])
    for dy in range(-9, 10):
        for dx in range(-9, 10):
            if 6.5 <= math.hypot(dx, dy) <= 9:
                canvas.dot(cx + dx, cy + dy, RED)

    # axes in um
    for value in range(0, int(width_um) + 1, 50):
        x, y = pixel(die[0] + value, die[1])
        canvas.fill(x, y, x + 1, y + 6, BLACK)
        canvas.text(x - 3 * len(str(value)), y + 9, str(value), BLACK)
    for value in range(0, int(height_um) + 1, 50):
        x, y = pixel(die[0], die[1] + value)
        canvas.fill(x - 6, y, x, y + 1, BLACK)
        canvas.text(x - 9 - 6 * len(str(value)), y - 3, str(value), BLACK)
    canvas.text(LEFT + map_width - 12, TOP + map_height + 20, "um", BLACK)

    # colour bar with the limit
    bar_x = LEFT + map_width + 24
    for y in range(map_height):
        level = min(LEVELS - 1, int((map_height - 1 - y) / map_height * LEVELS))
        canvas.fill(bar_x, TOP + y, bar_x + BAR_WIDTH, TOP + y + 1, RAMP + level)
    canvas.rectangle(bar_x - 1, TOP - 1, bar_x + BAR_WIDTH, TOP + map_height, BLACK)
    step = 10 if top_mv <= 60 else 20
    for value in range(0, top_mv + 1, step):
        y = TOP + map_height - round(value / top_mv * map_height)
        canvas.fill(bar_x + BAR_WIDTH, y, bar_x + BAR_WIDTH + 5, y + 1, BLACK)
        canvas.text(bar_x + BAR_WIDTH + 8, y - 3, str(value), BLACK)
    y = TOP + map_height - round(limit_mv / top_mv * map_height)
    canvas.fill(bar_x - 4, y, bar_x + BAR_WIDTH + 4, y + 2, RED)
    canvas.text(bar_x + BAR_WIDTH + 34, y - 3, f"{limit:g}%", RED)
    canvas.text(bar_x, TOP + map_height + 20, "mV", BLACK)

    # titles
    canvas.text(LEFT, 10, f"{rail} STATIC IR DROP, WORST {worst * 1000:.1f} mV ({worst * 100000 / supply / 1000:.2f}%)",
                BLACK, size=2)
    canvas.text(LEFT, 34, f"{label.upper()}   SUPPLY {supply:.2f} V, LIMIT {limit:g}% = {limit_mv:.1f} mV", BLACK)
    canvas.text(LEFT, 46, "WHITE: FEED POINTS ON M9   RED RING: WORST PIN   SOLID: SRAM MACROS   DASHED: KEEP-OUT   "
                "GREY: NO PIN", BLACK)

    notes = [
        ("Comment", f"generated by handoff/ir_map.py from {label}/ir/{rail}.voltage.csv, database {database}"),
        ("Transform", f"{SCALE} {LEFT} {TOP} {map_height} {die[0]} {die[1]}"),
        ("Sources", " ".join(f"{x:g},{y:g}" for _, x, y in sources)),
    ]
    return canvas.png(path, palette(), notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--outline", required=True, help="written by handoff/ir_outline.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True, help="folder")
    args = parser.parse_args()

    try:
        names = rails(args.signoff)
        supply = supply_volts(args.signoff, names)
        limit = limit_percent(args.limits)
        outline = read_outline(args.outline)
        os.makedirs(args.out, exist_ok=True)
        for rail in names:
            log = read_log(os.path.join(args.signoff, "ir", f"{rail}.log"))
            points = read_voltages(os.path.join(args.signoff, "ir", f"{rail}.voltage.csv"))
            path = os.path.join(args.out, f"varazze_awg.{rail}.drop.png")
            size = draw(rail, points, drops(points, log), supply, limit, outline, read_sources(args.config, rail),
                        args.signoff, args.database, path)
            print(f"ir map: {path}, {size // 1024} kB")
    except (InputError, OSError, ValueError) as error:
        print(f"ir_map: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
