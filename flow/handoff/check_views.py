# ============================================================================
# check_views.py : contents of the hand-off views
# ============================================================================

import argparse
import os
import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--obstructed", nargs="+", required=True)
parser.add_argument("--free", nargs="+", required=True)
parser.add_argument("--supply", nargs="+", required=True)
parser.add_argument("--supply_layer", required=True)
parser.add_argument("--note", required=True)
args = parser.parse_args()

failed = 0


def report(item, passed, text):
    global failed
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {item:<18} {text}")


def view(suffix):
    return os.path.join(args.views, args.design + suffix)


def size(path):
    return f"{os.path.getsize(path) / 1e6:.1f} MB"


# ============================================================================
# Netlists
# ============================================================================

def module_ports(path):
    text = open(path).read()
    body = re.search(r"^module\s+" + re.escape(args.design) + r"\b.*?^endmodule", text, re.S | re.M).group(0)
    names = set()
    for msb, lsb, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        bits = range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1) if msb else [None]
        names |= {name if bit is None else f"{name}[{bit}]" for bit in bits}
    return names, text


ports, netlist = module_ports(view(".v"))
supply_ports, pg_netlist = module_ports(view("_pg.v"))
supplies = {entry.split("=")[0] for entry in args.supply}
fill = len(re.findall(r"^\s*sg13g2_fill_\d\s", netlist + pg_netlist, re.M))
report("netlist", supplies.isdisjoint(ports) and supply_ports == ports | supplies and not fill,
       f"{len(ports)} ports, {len(supply_ports)} with supplies, {fill} fill cells, "
       f"{size(view('.v'))} and {size(view('_pg.v'))}")

# ============================================================================
# Abstract
# ============================================================================

lef = open(view(".lef")).read()
pins = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", lef, re.S | re.M):
    use = re.search(r"USE (\w+)", body)
    pins[name] = (use.group(1) if use else "", set(re.findall(r"LAYER (\S+) ;", body)))
obstruction = re.search(r"^  OBS\n(.*?)^  END$", lef, re.S | re.M)
obstructed = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
outline = re.search(r"SIZE (\S+) BY (\S+) ;", lef)
signal_pins = {name for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
report("lef_pins", signal_pins == ports, f"{len(signal_pins)} signal pins for {len(ports)} ports, "
       f"outline {outline.group(1)} x {outline.group(2)} um, {size(view('.lef'))}")
for entry in args.supply:
    name, expected = entry.split("=")
    use, layers = pins.get(name, ("", set()))
    body = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}$", lef, re.S | re.M)
    straps = len(re.findall(r"RECT", body.group(0))) if body else 0
    report(f"lef_{name}", use == expected and layers == {args.supply_layer} and straps > 0,
           f"USE {use} on {' '.join(sorted(layers))}, {straps} straps" if body else "no such pin")
free_used = [layer for layer in args.free if re.search(rf"LAYER {layer} ;", lef)]
report("lef_obstructions", obstructed == set(args.obstructed) and not free_used,
       f"OBS on {' '.join(layer for layer in args.obstructed if layer in obstructed)}"
       f"{', missing ' + ' '.join(sorted(set(args.obstructed) - obstructed)) if set(args.obstructed) - obstructed else ''}"
       f", {' '.join(args.free)} {'used: ' + ' '.join(free_used) if free_used else 'free'}")

# ============================================================================
# GDS
# ============================================================================

# Pin and label datatypes as the kit's stream map gives them
pin_type, label_type = {}, {}
for line in open(args.map):
    fields = line.split()
    if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
        pin_type[fields[0]] = (int(fields[2]), int(fields[3]))
    elif len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
        label_type[fields[1][:-4]] = (int(fields[2]), int(fields[3]))

layout = db.Layout()
layout.read(view(".gds"))
tops = [top.name for top in layout.top_cells()]
labels, pin_shapes, unplaced = {}, 0, []
if tops == [args.design]:
    cell = layout.cell(args.design)
    for metal, (layer, datatype) in pin_type.items():
        shapes = db.Region(cell.shapes(layout.layer(layer, datatype)))
        pin_shapes += shapes.count()
        for text in cell.shapes(layout.layer(*label_type[metal])).each():
            if text.is_text():
                labels[text.text_string] = metal
                spot = db.Region(db.Box(text.text_pos, text.text_pos).enlarged(1, 1))
                if shapes.interacting(spot).is_empty():
                    unplaced.append(text.text_string)
report("gds_pins", tops == [args.design] and set(labels) == set(pins) and not unplaced,
       f"top cell {' '.join(tops[:3])}{' ...' if len(tops) > 3 else ''}, {pin_shapes} pin shapes, "
       f"{len(labels)} labels for {len(pins)} LEF pins, {len(unplaced)} labels off their pin, {size(view('.gds'))}")

# ============================================================================
# Liberty
# ============================================================================

def first_value(arc, table):
    found = re.search(table + r"\(\w+\) \{.*?values\(\"([-\d.]+)", arc, re.S)
    return [float(found.group(1))] if found else []


# Clock ports of each mode, as its standalone constraints create them
mode_clocks = {}
for mode in args.modes:
    mode_clocks[mode] = set()
    for corner in args.corners:
        if os.path.exists(view(f"_{mode}_{corner}.sdc")):
            mode_clocks[mode] |= set(re.findall(r"^create_clock .*\[get_ports \{?([^\s\}\]]+)\}?\]\s*$",
                                                open(view(f"_{mode}_{corner}.sdc")).read(), re.M))

clock_to_output = {}
for mode in args.modes:
    for corner in args.corners:
        item, path = f"lib_{mode}_{corner}", view(f"_{mode}_{corner}.lib")
        if not os.path.exists(path):
            report(item, False, f"{os.path.basename(path)} missing")
            continue
        text = open(path).read()
        library = re.search(r"^library \((\S+)\) \{", text, re.M)
        library = library.group(1) if library else "-"
        header = re.match(r"/\*\n(.*?)\*/\n", text, re.S)
        comment = re.search(r'^  comment\s*: "(.*)";$', text, re.M)
        header_lines = [line.strip() for line in header.group(1).splitlines()] if header else []
        noted = args.note in header_lines and bool(comment) and comment.group(1) == args.note
        cells = re.findall(r'^  cell \("([^"]+)"\)', text, re.M)
        lib_pins = set(re.findall(r'^\s+pin\("([^"]+)"\)', text, re.M))
        arcs = re.findall(r"timing_type : (\w+);", text)
        kinds = {kind: arcs.count(kind) for kind in sorted(set(arcs))}
        clock_pins, figures = set(), {}
        for name, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}$', text, re.S | re.M):
            if re.search(r"^      clock : true;$", body, re.M):
                clock_pins.add(name)
            for arc in re.findall(r"^      timing\(\) \{\n(.*?)^      \}$", body, re.S | re.M):
                clock = re.search(r'related_pin : "(\w+)"', arc)
                if clock and "timing_type : rising_edge;" in arc:
                    figures.setdefault(clock.group(1), []).extend(first_value(arc, "cell_rise") + first_value(arc, "cell_fall"))
        related = set(re.findall(r'related_pin : "(\w+)"', text))
        clock_to_output[mode, corner] = {clock: (min(values), max(values)) for clock, values in figures.items()}
        clocks = mode_clocks[mode]
        report(item, library == f"{args.design}_{mode}_{corner}" and cells == [args.design] and lib_pins == supply_ports
               and kinds.get("rising_edge", 0) > 0 and clocks and clock_pins == clocks and clocks <= related and noted,
               f"library {library}, cell {' '.join(cells)}, {len(lib_pins)} pins, clocks {' '.join(sorted(clock_pins)) or '-'} "
               f"for {' '.join(sorted(clocks)) or '-'}, {len(arcs)} arcs "
               f"({', '.join(f'{count} {kind}' for kind, count in kinds.items())}), "
               f"derate note {'in header and comment' if noted else 'missing'}, {size(path)}")

# Clock to output at the smallest load, which must fall from slow to fast in
# every mode that has the clock
all_clocks = set().union(*mode_clocks.values())
if not all_clocks:
    report("lib_clock", False, "no clock in any standalone constraints")
for clock in sorted(all_clocks):
    spans, ordered = [], True
    for mode in args.modes:
        if clock not in mode_clocks[mode]:
            continue
        highs = [clock_to_output.get((mode, corner), {}).get(clock, (None, None))[1] for corner in args.corners]
        ordered &= None not in highs and all(highs[index] > highs[index + 1] for index in range(len(highs) - 1))
        spans.append(f"{mode} {' / '.join('-' if high is None else f'{high:.3f}' for high in highs)}")
    report(f"lib_clock_{clock}", ordered and bool(spans),
           f"slowest clock to output at {' / '.join(args.corners)}: {', '.join(spans)} ns")

# ============================================================================
# Parasitics
# ============================================================================

net_counts = {}
for corner in args.corners:
    design, unit, nets = None, None, 0
    with open(view(f"_{corner}.spef")) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                nets += 1
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    net_counts[corner] = nets
    report(f"spef_{corner}", design == args.design and nets > 0 and nets == net_counts[args.corners[0]],
           f"design {design}, {nets} nets, C_UNIT {unit}, {size(view(f'_{corner}.spef'))}")

# ============================================================================
# Constraints
# ============================================================================

for mode in args.modes:
    counts = set()
    for corner in args.corners:
        if not os.path.exists(view(f"_{mode}_{corner}.sdc")):
            report(f"sdc_{mode}_{corner}", False, f"{args.design}_{mode}_{corner}.sdc missing")
            continue
        lines = open(view(f"_{mode}_{corner}.sdc")).read().splitlines()
        reads = [line for line in lines if re.match(r"\s*(source|include|read_sdc)\b", line)]
        helpers = [line for line in lines if re.search(r"reference_pin|at_mean_arrival|mean_clock_arrival|clock_tree_built", line)]
        delays = [line for line in lines if re.match(r"set_(input|output)_delay ", line)]
        counts.add(len(delays))
        probe = next((line for line in delays if line.startswith("set_input_delay") and " -max " in line), "")
        port = re.search(r"\[get_ports \{?(.*?)\}?\]$", probe)
        report(f"sdc_{mode}_{corner}", not reads and not helpers and delays and len(counts) == 1,
               f"{len(lines)} lines, {len(delays)} port delays, {len(reads)} file reads, {len(helpers)} helper words, "
               f"{port.group(1) if port else '-'} -max {probe.split()[1] if probe else '-'} ns")

print(f"check_views: {'PASS' if not failed else 'FAIL'}")
sys.exit(1 if failed else 0)
