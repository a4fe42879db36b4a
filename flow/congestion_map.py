#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : congestion picture and summary from a heat map
# ============================================================================

import argparse
import struct
import sys
import zlib

WIDTH = 900
GREY = (150, 150, 150)
OUTLINE = (0, 0, 0)
RAMP = [(0.0, (0, 0, 255)), (1 / 3, (0, 190, 0)), (2 / 3, (255, 230, 0)), (1.0, (230, 0, 0))]


def fail(message):
    sys.exit(f"congestion_map: {message}")


def read_tiles(path):
    tiles = []
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("x0,y0,x1,y1"):
            fail(f"unexpected header in {path}: {header.strip()}")
        for number, line in enumerate(handle, start=2):
            fields = line.strip().split(",")
            try:
                x0, y0, x1, y1, value = (float(field) for field in fields)
            except ValueError:
                fail(f"{path} line {number} not read: {line.strip()}")
            tiles.append((x0, y0, x1, y1, value))
    if not tiles:
        fail(f"no tiles in {path}")
    return tiles


def read_srams(path):
    srams = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: line not read: {line.strip()}")
            srams.append((fields[0], *(float(field) for field in fields[1:])))
    if not srams:
        fail(f"no SRAMs in {path}")
    return srams


def colour(value):
    level = min(max(value / 100.0, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if level <= high:
            share = (level - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def write_png(path, width, height, rows):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("heat_map")
parser.add_argument("srams")
parser.add_argument("image")
args = parser.parse_args()

tiles = read_tiles(args.heat_map)
srams = read_srams(args.srams)

# ============================================================================
# Tiles outside the SRAMs
# ============================================================================

# Metal1 to Metal4 are blocked over the macros, so those tiles read 100% and
# are left out. A tile that touches an SRAM only partly is left out as well.
def over_sram(tile):
    x0, y0, x1, y1, _ = tile
    return any(x0 < right and left < x1 and y0 < top and bottom < y1
               for _, left, bottom, right, top in srams)


open_tiles = [tile for tile in tiles if not over_sram(tile)]
if not open_tiles:
    fail("every tile lies over an SRAM")
values = [tile[4] for tile in open_tiles]
hottest = max(open_tiles, key=lambda tile: tile[4])
print(f"congestion_map: {len(open_tiles)} tiles outside the SRAMs, max {max(values):.1f}%, "
      f"mean {sum(values) / len(values):.1f}%, {sum(value >= 90 for value in values)} tiles at or "
      f"above 90%, {sum(value >= 100 for value in values)} at or above 100%")
print(f"congestion_map: hottest tile at ({hottest[0]:.1f}, {hottest[1]:.1f}) um, "
      f"{len(tiles) - len(open_tiles)} tiles over {len(srams)} SRAMs")

# ============================================================================
# Picture
# ============================================================================

left = min(tile[0] for tile in tiles)
bottom = min(tile[1] for tile in tiles)
right = max(tile[2] for tile in tiles)
top = max(tile[3] for tile in tiles)
scale = WIDTH / (right - left)
height = round((top - bottom) * scale)
pixels = [[0] * (3 * WIDTH) for _ in range(height)]


def paint(x0, y0, x1, y1, rgb):
    columns = range(max(round((x0 - left) * scale), 0), min(round((x1 - left) * scale), WIDTH))
    for row in range(max(round((top - y1) * scale), 0), min(round((top - y0) * scale), height)):
        line = pixels[row]
        for column in columns:
            line[3 * column:3 * column + 3] = rgb


open_set = set(open_tiles)
for tile in tiles:
    paint(*tile[:4], colour(tile[4]) if tile in open_set else GREY)

# SRAM outlines, two pixels wide
edge = 2 / scale
for _, x0, y0, x1, y1 in srams:
    paint(x0, y0, x1, y0 + edge, OUTLINE)
    paint(x0, y1 - edge, x1, y1, OUTLINE)
    paint(x0, y0, x0 + edge, y1, OUTLINE)
    paint(x1 - edge, y0, x1, y1, OUTLINE)

write_png(args.image, WIDTH, height, pixels)
print(f"congestion_map: {args.image}, {WIDTH} x {height} px")
