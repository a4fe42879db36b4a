#!/usr/bin/env python3
# ============================================================================
# fit_rc.py : per-layer and via RC fitted on extracted nets
# ============================================================================

import argparse
import math
import os
import sys

import make_platform

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]

# Probe tables in rc_probe.tcl: 1 fF/um on the probed layer, 1 kohm on the
# probed cut, next to nothing elsewhere
PROBE_CAP = 1.0e-3
PROBE_VIA = 1.0

LENGTH_BINS = [0, 10, 25, 50, 100, 200, 400, 800, math.inf]


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------

def read_spef(path):
    """Net name to [capacitance, resistance, pins, (cell, input pin), driver cell], in pF and ohm."""
    names = {}
    nets = {}
    r_scale = 1.0
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                r_scale = {"OHM": 1.0, "KOHM": 1.0e3}[line.split()[2]] * float(line.split()[1])
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                nets[name] = [float(fields[2]), 0.0, set(), [], None]
                section = "net"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
                continue
            if name is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                name = None
                section = None
            elif section == "conn" and line[:2] in ("*I", "*P"):
                fields = line.split()
                head, _, pin = fields[1].partition(":")
                node = (names.get(head, head) + (":" + pin if pin else "")).replace("\\", "")
                nets[name][2].add(node)
                if "*D" in fields and fields[2] == "I":
                    nets[name][3].append((fields[fields.index("*D") + 1], pin))
                elif "*D" in fields and fields[2] == "O":
                    nets[name][4] = fields[fields.index("*D") + 1]
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    nets[name][1] += float(fields[3]) * r_scale
    return nets


def read_pin_capacitance(paths):
    """(cell, pin) to input capacitance in pF."""
    table = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text.split("(")[1].split(")")[0].strip('" ')
                elif text.startswith("pin ("):
                    pin = text.split("(")[1].split(")")[0].strip('" ')
                elif text.startswith("capacitance :") and cell and pin:
                    table.setdefault((cell, pin), float(text.split(":")[1].strip(" ;")))
    return table


def drive_strength(cell):
    """Drive multiple from the kit's cell name (sg13g2_nand2_2 is 2); ports and macros count as 1."""
    suffix = (cell or "").rsplit("_", 1)[-1]
    return float(suffix) if suffix.isdigit() else 1.0


# ----------------------------------------------------------------------------
# Weighted least squares
# ----------------------------------------------------------------------------

def solve(rows, targets, weights):
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, target, weight in zip(rows, targets, weights):
        for i in range(size):
            vector[i] += weight * row[i] * target
            for j in range(size):
                matrix[i][j] += weight * row[i] * row[j]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for r in range(size):
            if r != column and matrix[column][column]:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size):
                    matrix[r][c] -= factor * matrix[column][c]
                vector[r] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


def r_squared(rows, targets, coefficients):
    mean = sum(targets) / len(targets)
    residual = sum((t - sum(c * x for c, x in zip(coefficients, row))) ** 2
                   for row, t in zip(rows, targets))
    spread = sum((t - mean) ** 2 for t in targets)
    return 1.0 - residual / spread


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probes", required=True,
                        help="folder with probe_LAYER_slow.spef from rc_probe.tcl")
    parser.add_argument("--extracted", required=True, help="SPEF of the routed database")
    parser.add_argument("--liberty", nargs="+", default=[],
                        help="views for the pin capacitance in each load")
    parser.add_argument("--clock-prefix", default="clknet_",
                        help="net names of the clock tree, for the clock wire RC")
    parser.add_argument("--weight", choices=["drive", "load", "absolute"], default="drive",
                        help="least-squares weight of a net's capacitance error: by its driver's drive "
                             "strength (default), relative to its load with pins, or none")
    args = parser.parse_args()

    probes = {}
    for layer in LAYERS:
        path = os.path.join(args.probes, f"probe_{layer}_slow.spef")
        if not os.path.exists(path):
            sys.exit(f"fit_rc: missing {path}")
        probes[layer] = read_spef(path)
    extracted = read_spef(args.extracted)

    # Nets with the same pins in both databases and a routed extraction; an
    # ECO changes a few, which then compare different wiring
    base = probes[LAYERS[0]]
    pin_capacitance = read_pin_capacitance(args.liberty)
    if args.weight == "load" and not pin_capacitance:
        sys.exit("fit_rc: the load weight needs --liberty")
    lengths, cuts, capacitance, resistance, loads, strengths = [], [], [], [], [], []
    class_length = {"signal": [0.0] * len(LAYERS), "clock": [0.0] * len(LAYERS)}
    skipped = 0
    for name, (_, _, pins, _, _) in base.items():
        kind = "clock" if name.startswith(args.clock_prefix) else "signal"
        for i, layer in enumerate(LAYERS):
            class_length[kind][i] += probes[layer][name][0] / PROBE_CAP
        routed = extracted.get(name)
        if routed is None or routed[2] != pins or routed[0] <= 0.0 or routed[1] <= 0.0:
            skipped += 1
            continue
        lengths.append([probes[layer][name][0] / PROBE_CAP for layer in LAYERS])
        cuts.append([round(probes[layer][name][1] / (PROBE_VIA * 1.0e3)) for layer in LAYERS])
        capacitance.append(routed[0])
        resistance.append(routed[1])
        loads.append(routed[0] + sum(pin_capacitance.get(key, 0.0) for key in routed[3]))
        strengths.append(drive_strength(routed[4]))
    if not capacitance:
        sys.exit("fit_rc: no net in common")

    # A capacitance error delays a stage by about the driver's resistance times
    # the error, and that resistance falls with the drive strength. The drive
    # weight therefore fits the stage delay error over every net.
    if args.weight == "drive":
        weights = [1.0 / strength ** 2 for strength in strengths]
    elif args.weight == "load":
        weights = [1.0 / load ** 2 for load in loads]
    else:
        weights = [1.0] * len(loads)
    cap_fit = solve(lengths, capacitance, weights)
    r_rows = [length + cut for length, cut in zip(lengths, cuts)]
    res_fit = solve(r_rows, resistance, [1.0] * len(r_rows))

    print(f"fit_rc: {len(capacitance)} nets, {skipped} skipped, weight {args.weight}")
    print(f"  capacitance R2 {r_squared(lengths, capacitance, cap_fit):.3f}, "
          f"resistance R2 {r_squared(r_rows, resistance, res_fit):.3f}")
    print("  layer      kohm/um     pF/um")
    for i, layer in enumerate(LAYERS):
        print(f"  {layer:8s}  {res_fit[i] / 1e3:.3E}  {cap_fit[i]:.3E}")
    print("  cut        kohm")
    for i, via in enumerate(VIAS):
        print(f"  {via:8s}  {res_fit[len(LAYERS) + i] / 1e3:.3E}")

    # Placement estimates take one value per net class, the layer values
    # weighted by that class's estimated length per layer
    print("  wire       kohm/um     pF/um")
    for kind, length in class_length.items():
        total = sum(length)
        print(f"  {kind:8s}  {sum(r * x for r, x in zip(res_fit, length)) / total / 1e3:.3E}"
              f"  {sum(c * x for c, x in zip(cap_fit, length)) / total:.3E}")

    # Estimate over extraction by estimated length, fitted and as generated
    layer_rc = dict((layer, (r * 1e3, c)) for layer, r, c in make_platform.LAYER_RC)
    via_rc = dict((via, r * 1e3) for via, r in make_platform.VIA_RC)
    current_cap = [layer_rc[layer][1] for layer in LAYERS]
    current_res = [layer_rc[layer][0] for layer in LAYERS] + [via_rc[via] for via in VIAS]
    for title, cap_values, res_values in (("fitted", cap_fit, res_fit),
                                          ("make_platform.py", current_cap, current_res)):
        print(f"  {title}")
        print("  length um      nets  C est/ext  C median  load est/ext  R est/ext")
        for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
            members = [i for i, length in enumerate(lengths) if low <= sum(length) < high]
            if not members:
                continue
            estimate = [sum(c * x for c, x in zip(cap_values, lengths[i])) for i in members]
            ratios = sorted(e / capacitance[i] for e, i in zip(estimate, members))
            load_ratio = sum(loads[i] - capacitance[i] + e for e, i in zip(estimate, members)) \
                / sum(loads[i] for i in members)
            r_estimate = sum(sum(r * x for r, x in zip(res_values, r_rows[i])) for i in members)
            print(f"  {low:>5}-{high:<6} {len(members):7d}  "
                  f"{sum(estimate) / sum(capacitance[i] for i in members):9.3f}  "
                  f"{ratios[len(ratios) // 2]:8.3f}  {load_ratio:12.3f}  "
                  f"{r_estimate / sum(resistance[i] for i in members):9.3f}")


if __name__ == "__main__":
    main()
