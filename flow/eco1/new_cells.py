# ============================================================================
# new_cells.py : boxes of the cells that an ECO added, from two DEF files
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--eco", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Cell sizes from the LEF files
sizes = {}
for lef in arguments.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (-?\d+) (-?\d+) \)")


def components(path):
    found = {}
    units = 1000.0
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            name, master, x, y = match.groups()
            found[name] = (master, int(x) / units, int(y) / units)
    return found


start = components(arguments.start)
eco = components(arguments.eco)

# Fill is placed again after every round, so it is no part of the change
added = [entry for name, entry in eco.items() if name not in start and not name.startswith("FILLER_")]
with open(arguments.out, "w") as handle:
    for master, x, y in added:
        width, height = sizes.get(master, (0.0, 0.0))
        handle.write(f"{x:.3f} {y:.3f} {x + width:.3f} {y + height:.3f}\n")
print(f"new_cells: {len(added)} cells added")
