#!/usr/bin/env python3
# ============================================================================
# scan_faults.py : scan netlists with a cut or swapped link
# ============================================================================

import argparse
import re
import sys


def chain_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            index, name = line.split(maxsplit=1)
            chains.setdefault(int(index), []).append(name.strip())
    return chains


def scan_data_pin(text, instance):
    pattern = re.compile(r"\\" + re.escape(instance) + r" \s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        pattern = re.compile(r"\b" + re.escape(instance) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
    if not match:
        sys.exit(f"scan_faults: no instance {instance}")
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"scan_faults: {instance} has no SCD pin")
    start = match.start(1) + pin.start(1)
    return start, start + len(pin.group(1)), pin.group(1)


def replace_spans(text, edits):
    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--order", required=True)
parser.add_argument("--cut", required=True, help="netlist with one link open")
parser.add_argument("--swap", required=True, help="netlist with two chains crossed")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    netlist = handle.read()
chains = chain_order(arguments.order)

# Chain 3 left open in its middle
cut_flop = chains[3][len(chains[3]) // 2]
start, end, net = scan_data_pin(netlist, cut_flop)
with open(arguments.cut, "w") as handle:
    handle.write(replace_spans(netlist, [(start, end, "")]))
print(f"scan_faults: cut {cut_flop} from {net.strip()} (chain 3)")

# Chains 1 and 2 crossed at the same depth keep their lengths, so only data
# unique to each chain shows the fault
depth = min(len(chains[1]), len(chains[2])) // 3
first = scan_data_pin(netlist, chains[1][depth])
second = scan_data_pin(netlist, chains[2][depth])
with open(arguments.swap, "w") as handle:
    handle.write(replace_spans(netlist, [(first[0], first[1], second[2]), (second[0], second[1], first[2])]))
print(f"scan_faults: swapped the scan inputs of {chains[1][depth]} (chain 1) and {chains[2][depth]} (chain 2)")
