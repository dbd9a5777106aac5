#!/usr/bin/env python3
# ============================================================
# swap_scan_input.py   swap two scan inputs for a fault test
# ============================================================
"""Reads a layout netlist on stdin and writes it with the SI connections of
two stages of one chain exchanged, which cuts the chain short and closes
the stages between them into a loop."""

import re
import sys


def stage_name(chain_path, chain, position):
    with open(chain_path) as chain_file:
        for line in chain_file:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] == [str(chain), str(position)]:
                return fields[2]
    sys.exit(f"swap_scan_input: chain {chain} has no stage {position} in {chain_path}")


def scan_input(text, name):
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", re.M | re.S)
    instance = pattern.search(text)
    if not instance:
        sys.exit(f"swap_scan_input: {name} is not in the netlist")
    connection = re.search(r"\.SI\(([^()]*)\)", instance.group(1))
    if not connection:
        sys.exit(f"swap_scan_input: {name} has no SI connection")
    return instance.start(1) + connection.start(1), instance.start(1) + connection.end(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: swap_scan_input.py CHAINS.tsv CHAIN POSITION POSITION < netlist.v > netlist.v")
    chain_path, chain, first, second = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
    text = sys.stdin.read()

    spans = sorted([scan_input(text, stage_name(chain_path, chain, first)),
                    scan_input(text, stage_name(chain_path, chain, second))])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    if net_a.strip() == net_b.strip():
        sys.exit("swap_scan_input: both stages read the same net")
    sys.stdout.write(text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:])
    print(f"swap_scan_input: chain {chain} stages {first} and {second} exchange {net_a.strip()} and {net_b.strip()}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
