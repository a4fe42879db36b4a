#!/usr/bin/env python3
# ============================================================================
# spare_sites.py : placed logic and congestion around each spare island
# ============================================================================

import argparse
import statistics
import sys


def fail(message):
    sys.exit(f"spare_sites: {message}")


def read_windows(path):
    windows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 6:
                fail(f"{path}: line not read: {line.strip()}")
            windows.append((fields[0], *(float(field) for field in fields[1:])))
    if not windows:
        fail(f"no islands in {path}")
    return windows


def read_tiles(path):
    tiles = []
    with open(path) as handle:
        if not handle.readline().startswith("x0,y0,x1,y1"):
            fail(f"unexpected header in {path}")
        for number, line in enumerate(handle, start=2):
            try:
                tiles.append(tuple(float(field) for field in line.strip().split(",")))
            except ValueError:
                fail(f"{path} line {number} not read: {line.strip()}")
    if not tiles:
        fail(f"no tiles in {path}")
    return tiles


def mean_usage(tiles, x0, y0, x1, y1):
    values = [value for tx0, ty0, tx1, ty1, value in tiles if tx1 > x0 and tx0 < x1 and ty1 > y0 and ty0 < y1]
    if not values:
        fail(f"no tile in the window ({x0}, {y0}) to ({x1}, {y1})")
    return statistics.fmean(values)


parser = argparse.ArgumentParser()
parser.add_argument("density", help="islands and placed density, from write_spare_density")
parser.add_argument("maps", nargs="+", metavar="LABEL=CSV", help="congestion heat maps")
arguments = parser.parse_args()

windows = read_windows(arguments.density)
maps = []
for entry in arguments.maps:
    label, _, path = entry.partition("=")
    if not path:
        fail(f"map not given as LABEL=CSV: {entry}")
    maps.append((label, read_tiles(path)))

# Map medians over the routed area
header = f"{'island':8} {'density %':>10}" + "".join(f" {label + ' usage %':>16}" for label, _ in maps)
print(header)
for name, x0, y0, x1, y1, density in windows:
    usages = "".join(f" {mean_usage(tiles, x0, y0, x1, y1):16.1f}" for _, tiles in maps)
    print(f"{name:8} {density:10.1f}{usages}")
for label, tiles in maps:
    values = sorted(value for *_, value in tiles if value > 0)
    median = statistics.median(values)
    high = values[int(0.9 * (len(values) - 1))]
    print(f"spare_sites: {label} map median {median:.1f}%, 90th percentile {high:.1f}%")
