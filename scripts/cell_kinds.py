#!/usr/bin/env python3
# ============================================================
# cell_kinds.py   placed cells by kind, hold cells on scan links
# ============================================================
"""Counts the cells of the final netlist by the step that made them, from
the netlists of synthesis, placement and timing repair, and sorts the hold
cells into those on scan links and those on functional paths."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\(\s*([^()]*?)\s*\)")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACRO = "fakeregfile_64x64"


def read_netlist(path):
    """Instance name -> (master, {pin: net}) for every cell of a netlist."""
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    for match in CELL.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if not (master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) or master == MACRO):
            sys.exit(f"cell_kinds: {path}: unknown master {master} of {name}")
        cells[name] = (master, dict(PIN.findall(body)))
    if not cells:
        sys.exit(f"cell_kinds: no cells in {path}")
    return cells


def kind_of(name, master, synth, place):
    base = master.rsplit("_ASAP7_75t_", 1)[0]
    if name.startswith("spare_"):
        return "spare tie cells" if base.startswith("TIE") else "spare cells"
    if base.startswith("TIE"):
        return "tie cells"
    if name in synth:
        return "logic from synthesis"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if re.match(r"hold\d+$", name):
        return "hold cells"
    if name.startswith("port_buffer_"):
        return "port buffers"
    if re.match(r"input_delay_\d+_\d+$", name):
        return "input delay cells"
    if re.match(r"(rebuffer|load_slew|split|buffer)\d+$", name) and name in place:
        return "electrical repair at placement"
    if re.match(r"(rebuffer|load_slew|split|buffer)\d+$", name):
        return "setup and slew repair, buffers"
    if re.match(r"remap\d+$", name):
        return "setup repair, restructured gates"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--final", required=True)
    options = parser.parse_args()

    synth = read_netlist(options.synth)
    place = read_netlist(options.place)
    final = read_netlist(options.final)

    # Kinds
    counts = collections.Counter()
    unknown = []
    for name, (master, _) in final.items():
        if master == MACRO or master.startswith(PHYSICAL):
            continue
        kind = kind_of(name, master, synth, place)
        if kind is None:
            unknown.append(f"{name} ({master})")
        counts[kind] += 1
    if unknown:
        sys.exit(f"cell_kinds: {len(unknown)} cells of no known kind, such as {', '.join(unknown[:5])}")

    synthesized = sum(1 for master, _ in synth.values() if master != MACRO and not master.startswith("TIE"))
    kept = counts["logic from synthesis"]
    order = ["logic from synthesis", "electrical repair at placement", "clock tree buffers",
             "setup repair, restructured gates", "setup and slew repair, buffers", "hold cells",
             "input delay cells", "port buffers", "tie cells", "spare cells", "spare tie cells"]
    total = sum(counts.values())
    if set(counts) - set(order):
        sys.exit(f"cell_kinds: kinds left out of the table: {set(counts) - set(order)}")
    print(f"cell_kinds: {'kind':34s} {'cells':>7s}")
    for kind in order:
        print(f"cell_kinds: {kind:34s} {counts[kind]:7d}")
    print(f"cell_kinds: {'placed, taps, fill and macros aside':34s} {total:7d}")
    print(f"cell_kinds: synthesis gave {synthesized} cells, ties aside; {kept} stand in the final netlist "
          f"and {synthesized - kept} were removed or replaced by repair")

    # Nets of the final netlist
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q", "H", "L", "GCLK") or (master == MACRO and pin.startswith("R")):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # A scan link runs from a flop's QN through buffers and inverters to the
    # next SI.
    def hold_cells_behind(net, found):
        name, pin = drivers.get(net, (None, None))
        if name is None:
            return None
        master = final[name][0]
        if pin == "QN":
            return name
        if master.rsplit("_ASAP7_75t_", 1)[0].startswith(("BUF", "HB", "INV")):
            if re.match(r"hold\d+$", name):
                found.append(name)
            return hold_cells_behind(final[name][1]["A"], found)
        return None

    links = 0
    from_port = 0
    links_held = 0
    scan_hold = set()
    leaf_split = collections.Counter()
    for name, (master, pins) in final.items():
        if "SI" not in pins or not pins["SI"]:
            continue
        found = []
        source = hold_cells_behind(pins["SI"], found)
        if source is None:
            from_port += 1
            continue
        links += 1
        same_leaf = final[source][1].get("CLK") == pins.get("CLK")
        leaf_split[("same leaf" if same_leaf else "other leaf", bool(found))] += 1
        if found:
            links_held += 1
            scan_hold.update(found)

    holds = counts["hold cells"]
    print(f"cell_kinds: hold cells on scan links {len(scan_hold)}, on functional paths {holds - len(scan_hold)}")
    print(f"cell_kinds: scan links {links}, {links_held} of them with hold cells")
    for leaf in ("same leaf", "other leaf"):
        with_cells = leaf_split[(leaf, True)]
        all_links = with_cells + leaf_split[(leaf, False)]
        print(f"cell_kinds: links within {leaf:10s} {all_links:6d}, with hold cells {with_cells:6d}")
    print(f"cell_kinds: chains begin at {from_port} scan inputs")
    if links == 0:
        sys.exit("cell_kinds: no scan link found")


if __name__ == "__main__":
    main()
