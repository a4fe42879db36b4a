#!/usr/bin/env python3
# ============================================================================
# antenna_gds.py : markers of the kit's antenna deck on a GDS, summed up
# ============================================================================

# Reads the report database that the antenna deck wrote, lists every marked
# gate with its layer and ratio, and fails on a ratio above the fail limit or
# on any marker that carries no ratio, such as one of the diode or contact
# rules. Gates at or below the fail limit but above the rule's limit are
# listed as misses.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    sys.exit(f"antenna_gds: {message}")


def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"{path}: not read: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        fail(f"{path}: no categories or items")
    markers = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        ratio = None
        for value in values:
            found = re.search(r"sum_m1_\w+\D+([0-9.]+(?:e[-+]?\d+)?)", value)
            if found:
                ratio = max(ratio or 0.0, float(found.group(1)))
        markers.append((category, ratio, values))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True, help="the rule's ratio")
    parser.add_argument("--fail", type=float, required=True, help="ratio above which a marker fails")
    args = parser.parse_args()

    # A gate over the limit on one layer is marked again on every layer above,
    # since the ratio is cumulative: each gate is listed once, at its lowest
    # marked layer, with its highest ratio
    markers = read_markers(args.report)
    gates = {}
    failed = 0
    for category, ratio, values in markers:
        if ratio is None:
            print(f"FAIL  {category}: no ratio read: {' | '.join(values)[:200]}")
            failed += 1
            continue
        shape = next((value for value in values if value.startswith("polygon")), "")
        if shape in gates:
            gates[shape][2] = max(gates[shape][2], ratio)
        else:
            gates[shape] = [len(gates), category, ratio]
    for shape, (order, category, ratio) in sorted(gates.items(), key=lambda entry: entry[1][0]):
        if ratio > args.fail:
            print(f"FAIL  {category}: ratio {ratio:.1f} above {args.fail:g}, gate {shape}")
            failed += 1
        else:
            print(f"MISS  {category}: ratio {ratio:.1f} above the limit of {args.limit:g}, gate {shape}")
    print(f"antenna_gds: {len(markers)} markers on {len(gates)} gates, {failed} failing"
          f" ({'PASS' if not failed else 'FAIL'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
