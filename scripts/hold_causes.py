#!/usr/bin/env python3
# ============================================================
# hold_causes.py   functional hold cells by path group and cause
# ============================================================
"""Two steps. 'endpoints' lists the pins that the functional hold cells of a
final netlist serve. 'table' reads the hold paths of those pins timed ahead
of hold repair and counts every hold cell once, at its worst endpoint, by
path group and by the term of the hold check that its delay pays for."""

import argparse
import collections
import csv
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from cell_kinds import read_netlist, MACRO  # noqa: E402

PASS_THROUGH = ("BUF", "HB", "INV")
LAUNCH_DERATE = 0.95
CAPTURE_DERATE = 1.05


def base(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def nets_of(final):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in final.items():
        for pin, net in pins.items():
            if not net:
                continue
            # A bus pin is joined to a concatenation, most significant bit first.
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{}").split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, net)]
            for pin_bit, net_bit in connections:
                if pin in OUTPUTS + ("H", "L") or (master == MACRO and pin.endswith("_out")):
                    drivers[net_bit] = (name, pin_bit)
                else:
                    loads[net_bit].append((name, pin_bit))
    return drivers, loads


def plain(name):
    return name.lstrip("\\")


SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL")
OUTPUTS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def sinks(final, loads, ports, net, seen=None):
    """Timing end pins that a net reaches through combinational cells."""
    seen = seen if seen is not None else set()
    found = [port for port in ports.get(net, [])]
    for name, pin in loads.get(net, []):
        master = final[name][0]
        if master == MACRO or base(master).startswith(SEQUENTIAL) or name.startswith("clkbuf"):
            found.append(f"{plain(name)}/{pin}")
            continue
        for output in OUTPUTS:
            out = final[name][1].get(output)
            if out and out not in seen:
                seen.add(out)
                found += sinks(final, loads, ports, out, seen)
    return found


def output_ports(path):
    """Output port name by the net that drives it (assign statements)."""
    ports = collections.defaultdict(list)
    with open(path) as netlist:
        text = netlist.read()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        bus = match.group(1)
        for name in match.group(2).split(","):
            name = name.strip()
            if bus:
                high, low = (int(v) for v in bus.strip()[1:-1].split(":"))
                outputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(name)
    for match in re.finditer(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+?)\s*;", text, re.M):
        port = match.group(1).replace(" ", "")
        if port in outputs:
            ports[match.group(2)].append(port)
    for port in outputs:
        ports[port].append(port)
    return ports


def scan_hold_cells(final, drivers):
    """Hold cells on the way back from an SI pin to the QN before it, as the
    cell count by kind takes them."""
    found = set()
    for name, (master, pins) in final.items():
        net = pins.get("SI")
        link = []
        while net:
            driver, pin = drivers.get(net, (None, None))
            if driver is not None and pin == "QN":
                found.update(link)
                break
            if driver is None or not base(final[driver][0]).startswith(PASS_THROUGH):
                break
            if re.match(r"hold\d+$", driver):
                link.append(driver)
            net = final[driver][1].get("A")
    return found


def functional_hold_cells(final, drivers, loads, ports):
    """Hold cell -> the pins it serves, scan links left out."""
    scan = scan_hold_cells(final, drivers)
    cells = {}
    for name, (master, pins) in final.items():
        if not re.match(r"hold\d+$", name) or name in scan:
            continue
        ends = [end for end in sinks(final, loads, ports, pins.get("Y")) if not end.endswith("/SI")]
        if not ends:
            ends = [end for end in sinks(final, loads, ports, pins.get("Y"))]
        cells[name] = ends
    return cells


def command_endpoints(options):
    final = read_netlist(options.final)
    drivers, loads = nets_of(final)
    ports = output_ports(options.final)
    cells = functional_hold_cells(final, drivers, loads, ports)
    if not cells:
        sys.exit("hold_causes: no functional hold cells")
    endpoints = sorted({end for ends in cells.values() for end in ends})
    with open(options.out, "w") as out:
        out.write("\n".join(endpoints) + "\n")
    print(f"hold_causes: {len(cells)} functional hold cells serve {len(endpoints)} end pins")


def group_of(row, slices):
    start = row["startpoint"]
    end_inst = row["path_end"]
    if "." not in end_inst:
        return "output ports"
    if "." not in start and "/" not in start:
        return "port inputs"
    if "u_regfile" in start:
        return "macro outputs"
    if "u_regfile" in end_inst:
        return "macro inputs"
    if start in slices and end_inst in slices:
        return "slice to slice"
    if end_inst.startswith("u_coverage.") or start.startswith("u_coverage."):
        return "coverage partial sums"
    return "control"


def cause_of(row, margin, port_start):
    slack = float(row["slack"])
    need = margin - slack
    if need <= 0:
        return "met at the tree", need, 0.0, 0.0
    launch = float(row["launch_clock"])
    capture = float(row["capture_clock"])
    launch_nominal = launch if port_start else launch / LAUNCH_DERATE
    capture_nominal = capture / CAPTURE_DERATE
    skew = capture_nominal - launch_nominal
    spread = (capture - capture_nominal) + (launch_nominal - launch) - float(row["common_credit"])
    if skew >= need:
        return "clock skew", need, skew, spread
    if max(skew, 0.0) + spread >= need:
        return "derate spread at FF", need, skew, spread
    return "short path", need, skew, spread


def command_table(options):
    final = read_netlist(options.final)
    drivers, loads = nets_of(final)
    ports = output_ports(options.final)
    cells = functional_hold_cells(final, drivers, loads, ports)
    slices = set()
    with open(options.slices) as listing:
        for row in csv.reader(listing, delimiter="\t"):
            if row:
                slices.add(row[0])
    paths = {}
    with open(options.paths) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            paths[row["endpoint"]] = row
    counts = collections.Counter()
    needs = collections.defaultdict(list)
    for name, ends in sorted(cells.items()):
        timed = [paths[end] for end in ends if end in paths]
        if not timed:
            sys.exit(f"hold_causes: no hold path for the end pins of {name}: {ends[:3]}")
        worst = min(timed, key=lambda row: float(row["slack"]))
        group = group_of(worst, slices)
        port_start = group == "port inputs"
        cause, need, skew, spread = cause_of(worst, options.margin, port_start)
        counts[(group, cause)] += 1
        needs[group].append((need, skew, spread, float(worst["hold_time"]), float(worst["data_delay"])))
    groups = sorted({group for group, _ in counts}, key=lambda g: -sum(c for (gr, _), c in counts.items() if gr == g))
    causes = ["clock skew", "derate spread at FF", "short path", "met at the tree"]
    print(f"hold_causes: {'path group':24s} " + " ".join(f"{cause:>20s}" for cause in causes) + f" {'cells':>6s}")
    for group in groups:
        row = [counts[(group, cause)] for cause in causes]
        print(f"hold_causes: {group:24s} " + " ".join(f"{value:20d}" for value in row) + f" {sum(row):6d}")
    total = [sum(counts[(group, cause)] for group in groups) for cause in causes]
    print(f"hold_causes: {'all':24s} " + " ".join(f"{value:20d}" for value in total) + f" {sum(total):6d}")
    print("hold_causes: medians by group (ps): need, nominal skew, derate spread, hold time, data delay")
    for group in groups:
        values = sorted(needs[group])
        middle = values[len(values) // 2]
        columns = list(zip(*values))
        medians = [sorted(column)[len(column) // 2] for column in columns]
        print(f"hold_causes: {group:24s} " + " ".join(f"{value:8.1f}" for value in medians))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["endpoints", "table"])
    parser.add_argument("--final", required=True)
    parser.add_argument("--out")
    parser.add_argument("--paths")
    parser.add_argument("--slices")
    parser.add_argument("--margin", type=float, default=10.0)
    options = parser.parse_args()
    if options.step == "endpoints":
        command_endpoints(options)
    else:
        command_table(options)


if __name__ == "__main__":
    main()
