#!/usr/bin/env python3
# ============================================================
# chain_table.py   chain lengths and inversions for the shift bench
# ============================================================
"""Reads the chain order written by the stitch step and the layout netlist,
and writes a SystemVerilog include with the length and the inversion of
every chain. A stage inverts when its flop drives the chain from QN. Links
between stages are taken as wires or buffers, so an inverter on a link
shows as a mismatch in the simulation."""

import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    with open(path) as netlist:
        text = netlist.read()
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: chain_table.py NETLIST CHAINS.tsv OUT.svh")
    netlist, chain_path, out_path = sys.argv[1:]
    cells = read_netlist(netlist)

    # stages in chain order
    chains = defaultdict(list)
    with open(chain_path) as chain_file:
        header = chain_file.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance"]:
            sys.exit(f"chain_table: unexpected header in {chain_path}: {header}")
        for line in chain_file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"chain_table: unparsed line in {chain_path}: {line!r}")
            chains[int(fields[0])].append((int(fields[1]), fields[2]))
    if not chains or sorted(chains) != list(range(len(chains))):
        sys.exit(f"chain_table: chains in {chain_path} are not numbered from 0: {sorted(chains)}")

    # length and inversion of each chain
    lengths = []
    inversions = []
    for chain in range(len(chains)):
        stages = sorted(chains[chain])
        if [position for position, _ in stages] != list(range(len(stages))):
            sys.exit(f"chain_table: chain {chain} has gaps or repeats in its positions")
        inverted = 0
        for _, name in stages:
            if name not in cells:
                sys.exit(f"chain_table: chain {chain} stage {name} is not in {netlist}")
            master, pins = cells[name]
            if "SI" not in pins:
                sys.exit(f"chain_table: chain {chain} stage {name} ({master}) has no SI connection")
            if "QN" in pins:
                inverted += 1
            elif "Q" not in pins:
                sys.exit(f"chain_table: chain {chain} stage {name} ({master}) drives neither Q nor QN")
        lengths.append(len(stages))
        inversions.append(inverted % 2)

    # the include
    count = len(chains)
    with open(out_path, "w") as out:
        out.write(f"localparam int CHAINS = {count};\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(map(str, inversions)) + "};\n")
    for chain in range(count):
        print(f"chain {chain}: {lengths[chain]} stages, {'inverting' if inversions[chain] else 'non-inverting'}")


if __name__ == "__main__":
    main()
