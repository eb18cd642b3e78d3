#!/usr/bin/env python3
import argparse
import csv
import math
import subprocess
import sys
from pathlib import Path

TILE_UM = 10.0
PIXELS_PER_TILE = 3
BAR_WIDTH = 24
MARGIN = 12
TITLE_HEIGHT = 44
LABEL_WIDTH = 80
FONT = "DejaVu-Sans"

# Blue through cyan, green and yellow to red
RAMP = [(0.0, (48, 18, 160)), (0.25, (30, 150, 230)), (0.5, (60, 200, 90)), (0.75, (250, 210, 40)),
        (1.0, (215, 30, 25))]


def fail(message):
    print(f"ir-plot: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def read_outline(path):
    die, macros, taps = None, [], []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[0] == "die":
                die = [float(value) for value in words[1:5]]
            elif words[0] == "macro":
                macros.append([float(value) for value in words[1:5]])
            elif words[0] == "tap":
                taps.append((words[1], [float(value) for value in words[2:6]]))
    if die is None:
        fail(f"{path} gives no die area")
    return die, macros, taps


def read_drops(path, nominal, die):
    columns = int(math.ceil((die[2] - die[0]) / TILE_UM))
    rows = int(math.ceil((die[3] - die[1]) / TILE_UM))
    tiles = [[None] * columns for _ in range(rows)]
    count = 0
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) is None:
            fail(f"{path} is empty")
        for fields in reader:
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except (IndexError, ValueError):
                fail(f"unreadable line in {path}: {fields}")
            column = min(columns - 1, max(0, int((x - die[0]) / TILE_UM)))
            row = min(rows - 1, max(0, int((y - die[1]) / TILE_UM)))
            drop = abs(volts - nominal) * 1e3
            if tiles[row][column] is None or drop > tiles[row][column]:
                tiles[row][column] = drop
            count += 1
    if count == 0:
        fail(f"no voltages in {path}")
    return tiles


def main():
    parser = argparse.ArgumentParser(description="Draw a static drop map from the voltages of a rail's cell pins.")
    parser.add_argument("voltages", help="pin voltages of the rail, as written by the analysis")
    parser.add_argument("outline", help="die, macros and taps")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="rail voltage in V")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--title", required=True)
    options = parser.parse_args()

    die, macros, taps = read_outline(options.outline)
    tiles = read_drops(options.voltages, options.nominal, die)
    worst = max(value for row in tiles for value in row if value is not None)
    if worst > options.scale_mv:
        fail(f"the worst drop {worst:.2f} mV lies above the scale of {options.scale_mv} mV")

    # MAP AND COLOUR BAR
    rows, columns = len(tiles), len(tiles[0])
    map_width, map_height = columns * PIXELS_PER_TILE, rows * PIXELS_PER_TILE
    width = MARGIN + map_width + MARGIN + BAR_WIDTH + LABEL_WIDTH
    height = TITLE_HEIGHT + map_height + MARGIN
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            offset = (py * width + px) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for row in range(rows):
        for column in range(columns):
            value = tiles[row][column]
            rgb = (235, 235, 235) if value is None else colour(value / options.scale_mv)
            top = TITLE_HEIGHT + (rows - 1 - row) * PIXELS_PER_TILE
            for dy in range(PIXELS_PER_TILE):
                for dx in range(PIXELS_PER_TILE):
                    paint(MARGIN + column * PIXELS_PER_TILE + dx, top + dy, rgb)

    def to_pixel(x, y):
        px = MARGIN + round((x - die[0]) / TILE_UM * PIXELS_PER_TILE)
        py = TITLE_HEIGHT + map_height - 1 - round((y - die[1]) / TILE_UM * PIXELS_PER_TILE)
        return px, py

    def frame(box, rgb, fill=False):
        left, bottom = to_pixel(box[0], box[1])
        right, top = to_pixel(box[2], box[3])
        for px in range(left, right + 1):
            for py in range(top, bottom + 1):
                if fill or px in (left, right) or py in (top, bottom):
                    paint(px, py, rgb)

    frame(die, (0, 0, 0))
    for box in macros:
        frame(box, (0, 0, 0))
    for net, box in taps:
        frame(box, (0, 0, 0) if net == options.net else (150, 150, 150), fill=True)

    bar_left = MARGIN + map_width + MARGIN
    for py in range(map_height):
        rgb = colour(1.0 - py / (map_height - 1))
        for px in range(BAR_WIDTH):
            paint(bar_left + px, TITLE_HEIGHT + py, rgb)

    raw = Path(options.png).with_suffix(".ppm")
    raw.write_bytes(f"P6 {width} {height} 255\n".encode() + bytes(pixels))

    # LABELS
    steps = round(options.scale_mv) if options.scale_mv <= 10 and options.scale_mv == round(options.scale_mv) else 4
    command = ["magick", str(raw), "-font", FONT, "-fill", "black", "-pointsize", "15",
               "-annotate", f"+{MARGIN}+20", options.title,
               "-pointsize", "13",
               "-annotate", f"+{MARGIN}+38",
               f"worst {worst:.2f} mV, tiles of {TILE_UM:.0f} um, macros outlined, {options.net} taps filled"]
    for step in range(steps + 1):
        value = options.scale_mv * step / steps
        py = TITLE_HEIGHT + round((map_height - 1) * (1 - step / steps))
        command += ["-annotate", f"+{bar_left + BAR_WIDTH + 6}+{min(max(py + 5, TITLE_HEIGHT + 10), height - 4)}",
                    f"{value:.1f} mV"]
    command += ["-strip", "-colors", "128", f"PNG8:{options.png}"]
    try:
        subprocess.run(command, check=True, capture_output=True, text=True)
    except FileNotFoundError:
        fail("ImageMagick's magick command is not installed")
    except subprocess.CalledProcessError as error:
        fail(f"magick failed: {error.stderr.strip()}")
    raw.unlink()
    print(f"ir-plot: {options.png}, worst {worst:.2f} mV")


if __name__ == "__main__":
    main()
