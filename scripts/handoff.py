#!/usr/bin/env python3
# ============================================================
# handoff.py   hand-off constraints and port slack tables
# ============================================================

import argparse
import re
import sys
from collections import OrderedDict

# Port groups of the integration notes, in the order of their table
PORT_GROUPS = OrderedDict([
    ("west inputs", ["tri_valid", "tri_data"]),
    ("tri_ready", ["tri_ready"]),
    ("east outputs", ["quad_valid", "quad_data"]),
    ("quad_ready", ["quad_ready"]),
    ("south inputs", ["rst_n", "scan_in"]),
    ("scan_en", ["scan_en"]),
    ("scan_out", ["scan_out"]),
])


def fail(message):
    sys.exit(f"handoff: {message}")


def base_name(port):
    return port.split("[", 1)[0]


def group_of(port):
    for group, names in PORT_GROUPS.items():
        if base_name(port) in names:
            return group
    return None


# ------------------------------------------------------------
# Block ports
# ------------------------------------------------------------

def read_ports(netlist, top):
    """Ports of the module as (name, direction, msb, lsb), msb None for a bit."""
    with open(netlist) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        fail(f"no module {top} in {netlist}")
    order = [name.strip() for name in module.group(1).split(",") if name.strip()]
    declared = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)
    for match in declaration.finditer(module.group(2)):
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    missing = [name for name in order if name not in declared]
    if missing:
        fail(f"ports without a direction in {netlist}: {' '.join(missing)}")
    if not order:
        fail(f"module {top} of {netlist} has no ports")
    return [(name, *declared[name]) for name in order]


def bits(ports):
    for name, direction, msb, lsb in ports:
        if msb is None:
            yield name, direction
        else:
            step = -1 if msb >= lsb else 1
            for index in range(msb, lsb + step, step):
                yield f"{name}[{index}]", direction


def command_top(arguments):
    ports = read_ports(arguments.netlist, arguments.top)
    with open(arguments.ports, "w") as table:
        for name, direction in bits(ports):
            table.write(f"{name}\t{direction}\n")
    lines = [f"module {arguments.top}_top ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("")
    connections = ",\n    ".join(f".{name}({name})" for name, *_ in ports)
    lines.append(f"  {arguments.top} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.verilog, "w") as verilog:
        verilog.write("\n".join(lines) + "\n")
    print(f"handoff: {sum(1 for _ in bits(ports))} port bits of {arguments.top}")


# ------------------------------------------------------------
# Port timing tables
# ------------------------------------------------------------

def read_table(path):
    """Budgets, insertion delays and slacks of one port timing run."""
    budgets, insertion, slacks = [], [], {}
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "budget" and len(fields) == 7:
                index, direction, side, delay, port, resolved = fields[1:]
                budgets.append((int(index), direction, side, float(delay), port, float(resolved)))
            elif kind == "insertion" and len(fields) == 3:
                insertion.append((float(fields[1]), float(fields[2])))
            elif kind == "slack" and len(fields) == 5:
                port, direction, setup, hold = fields[1:]
                slacks[port] = (None if setup == "-" else float(setup), None if hold == "-" else float(hold))
            else:
                fail(f"{path}:{number}: unreadable line")
    if not slacks:
        fail(f"{path} holds no port slack")
    return budgets, insertion, slacks


def group_worst(slacks, side):
    """Worst slack of each port group, None where no port of it is timed."""
    column = 0 if side == "setup" else 1
    worst = OrderedDict((group, None) for group in PORT_GROUPS)
    for port, values in slacks.items():
        group = group_of(port)
        if group is None:
            fail(f"port {port} belongs to no port group")
        value = values[column]
        if value is not None and (worst[group] is None or value < worst[group]):
            worst[group] = value
    return worst


# ------------------------------------------------------------
# Hand-off constraints
# ------------------------------------------------------------

def port_list(ports, all_bits):
    """Port names of one constraint, whole buses written as NAME[*]."""
    chosen = set(ports)
    words, done = [], set()
    for port in ports:
        base = base_name(port)
        if base in done:
            continue
        members = [name for name in all_bits if base_name(name) == base and name != base]
        if members and all(name in chosen for name in members):
            words.append(f"{base}[*]")
            done.add(base)
        elif port not in done:
            words.append(port)
            done.add(port)
    return words[0] if len(words) == 1 and "[" not in words[0] else "{" + " ".join(words) + "}"


def kept_lines(sdc):
    """Lines of the block's SDC ahead of its port budgets, without its banner."""
    with open(sdc) as source:
        lines = source.read().splitlines()
    helper = [number for number, line in enumerate(lines) if re.match(r"\s*source\s+\S*sdc\.tcl\s*$", line)]
    if len(helper) != 1:
        fail(f"{sdc} does not source the budget helper exactly once")
    kept = lines[:helper[0]]
    if len(kept) >= 3 and kept[0].startswith("# ===") and kept[2].startswith("# ==="):
        kept = kept[3:]
    while kept and (not kept[-1].strip() or kept[-1].startswith("#")):
        kept.pop()
    for line in lines[helper[0] + 1:]:
        if line.strip() and not line.startswith("#") and not re.match(
                r"\s*(set\s+\w+\s+\[(at_mean_arrival|get_ports)\b|set_(input|output)_delay\b)", line):
            fail(f"{sdc}: '{line.strip()}' after the budget helper is not a port budget")
    return kept


def command_sdc(arguments):
    all_bits = [name for name, _ in bits(read_ports(arguments.netlist, arguments.top))]
    slow_budgets, slow_insertion, _ = read_table(arguments.slow)
    fast_budgets, fast_insertion, _ = read_table(arguments.fast)
    structure = [entry[:5] for entry in slow_budgets]
    if structure != [entry[:5] for entry in fast_budgets]:
        fail(f"{arguments.slow} and {arguments.fast} hold different port delays")
    if len(slow_insertion) != 1 or len(fast_insertion) != 1:
        fail("the port delays do not share one reference register at each corner")

    # Maximum delays from the slow corner, minimum delays from the fast one
    commands = OrderedDict()
    for budgets, side in ((slow_budgets, "max"), (fast_budgets, "min")):
        for index, direction, entry_side, delay, port, resolved in budgets:
            if entry_side == side:
                commands.setdefault((index, direction, side), OrderedDict()).setdefault(
                    f"{resolved:.3f}", []).append(port)

    slow_early, slow_late = slow_insertion[0]
    fast_early, fast_late = fast_insertion[0]
    rule = "# " + "-" * 60
    lines = [
        "# " + "=" * 60,
        f"# {arguments.mode}.sdc   hand-off constraints, {arguments.top}",
        "# " + "=" * 60,
        *kept_lines(arguments.sdc),
        "",
        rule,
        "# Port budgets against clk",
        rule,
        "",
        "# The block's budgets count from the mean clock arrival at its registers.",
        "# Here that arrival is added, so the delays count from clk at the block's",
        "# pin. Maximum delays are resolved at SS and minimum delays at FF.",
        f"# Mean insertion delay (early / late): SS {slow_early:.1f} / {slow_late:.1f} ps, "
        f"FF {fast_early:.1f} / {fast_late:.1f} ps.",
        "set_propagated_clock [get_clocks clk]",
        "",
    ]
    last_ports = None
    for (index, direction, side), figures in sorted(commands.items(), key=lambda item: item[0][0]):
        ports_of_command = sorted(port for ports in figures.values() for port in ports)
        if last_ports is not None and ports_of_command != last_ports:
            lines.append("")
        last_ports = ports_of_command
        for figure, ports in figures.items():
            lines.append(f"set_{direction}_delay {'' if direction == 'output' else ' '}-clock clk -{side} "
                         f"{figure:>8} [get_ports {port_list(ports, all_bits)}]")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff: {arguments.out} with {sum(len(f) for f in commands.values())} port delays")


# ------------------------------------------------------------
# Slack comparisons
# ------------------------------------------------------------

def format_slack(value):
    return "-" if value is None else f"{round(value, 1) + 0.0:.1f}"


def compare(pairs, tolerance, labels, required=()):
    """Rows of group, side, reference, other, difference; and the faults."""
    rows, faults = [], []
    for group in required:
        if group not in PORT_GROUPS:
            fail(f"no port group {group}")
    for side, reference_path, other_path in pairs:
        reference = group_worst(read_table(reference_path)[2], side)
        other = group_worst(read_table(other_path)[2], side)
        for group in PORT_GROUPS:
            first, second = reference[group], other[group]
            if first is None and second is None:
                if group in required:
                    faults.append(f"{group} {side}: timed in neither {labels[0]} nor {labels[1]}")
                rows.append((group, side, first, second, None))
                continue
            if first is None or second is None:
                faults.append(f"{group} {side}: timed in only one of {labels[0]} and {labels[1]}")
                rows.append((group, side, first, second, None))
                continue
            difference = second - first
            if abs(difference) > tolerance:
                faults.append(f"{group} {side}: {labels[1]} {second:.1f} ps against {labels[0]} {first:.1f} ps")
            rows.append((group, side, first, second, difference))
    return rows, faults


def table_text(rows, labels):
    lines = [f"{'port group':14s} {'check':7s} {labels[0]:>10s} {labels[1]:>10s} {'difference':>10s}"]
    for group, side, first, second, difference in rows:
        lines.append(f"{group:14s} {side:7s} {format_slack(first):>10s} {format_slack(second):>10s} "
                     f"{format_slack(difference):>10s}")
    return "\n".join(lines) + "\n"


def command_compare(arguments):
    labels = arguments.labels.split(",")
    pairs = [("setup", *pair) for pair in arguments.setup or []] + [("hold", *pair) for pair in arguments.hold or []]
    if not pairs:
        fail("nothing to compare")
    rows, faults = compare(pairs, arguments.tolerance, labels, arguments.require or [])
    body = table_text(rows, labels)
    if arguments.out:
        with open(arguments.out, "w") as out:
            if arguments.title:
                out.write(arguments.title + "\n\n")
            out.write(body)
            out.write(f"\ntolerance {arguments.tolerance:g} ps, {'FAIL' if faults else 'pass'}\n")
    sys.stdout.write(body)
    for fault in faults:
        print(f"{arguments.name}: FAIL {fault}")
    print(f"{arguments.name}: {'FAIL' if faults else 'pass'} within {arguments.tolerance:g} ps")
    sys.exit(1 if faults else 0)


def command_groups(arguments):
    """Worst setup at one corner and worst hold at another, by port group."""
    setup = group_worst(read_table(arguments.setup)[2], "setup")
    hold = group_worst(read_table(arguments.hold)[2], "hold")
    faults = []
    print(f"{'port group':14s} {'setup':>8s} {'hold':>8s}")
    for group in PORT_GROUPS:
        print(f"{group:14s} {format_slack(setup[group]):>8s} {format_slack(hold[group]):>8s}")
    for group in arguments.require or []:
        if group not in PORT_GROUPS:
            fail(f"no port group {group}")
        for side, worst in (("setup", setup[group]), ("hold", hold[group])):
            if worst is None:
                faults.append(f"{group} {side}: no timed path")
            elif worst < 0 and side in arguments.met:
                faults.append(f"{group} {side}: slack {worst:.1f} ps")
    for fault in faults:
        print(f"{arguments.name}: FAIL {fault}")
    if faults:
        print(f"{arguments.name}: FAIL")
    else:
        print(f"{arguments.name}: pass, {', '.join(arguments.require or [])} timed, "
              f"{' and '.join(arguments.met) or 'no check'} met")
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(prog="handoff.py")
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="port table and a top that holds the block")
    top.add_argument("--netlist", required=True)
    top.add_argument("--top", required=True)
    top.add_argument("--ports", required=True)
    top.add_argument("--verilog", required=True)
    top.set_defaults(run=command_top)

    sdc = commands.add_parser("sdc", help="hand-off SDC with budgets resolved against the clock")
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--netlist", required=True)
    sdc.add_argument("--top", required=True)
    sdc.add_argument("--slow", required=True)
    sdc.add_argument("--fast", required=True)
    sdc.add_argument("--out", required=True)
    sdc.set_defaults(run=command_sdc)

    check = commands.add_parser("compare", help="worst slack of each port group, two timings")
    check.add_argument("--setup", nargs=2, action="append", metavar=("REFERENCE", "OTHER"))
    check.add_argument("--hold", nargs=2, action="append", metavar=("REFERENCE", "OTHER"))
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--labels", default="reference,other")
    check.add_argument("--require", action="append", metavar="GROUP", help="a port group that must be timed")
    check.add_argument("--name", default="compare")
    check.add_argument("--title")
    check.add_argument("--out")
    check.set_defaults(run=command_compare)

    groups = commands.add_parser("groups", help="worst slack of each port group in one timing")
    groups.add_argument("--setup", required=True, metavar="TABLE")
    groups.add_argument("--hold", required=True, metavar="TABLE")
    groups.add_argument("--require", action="append", metavar="GROUP", help="a port group that must be timed")
    groups.add_argument("--met", nargs="*", choices=["setup", "hold"], default=["setup", "hold"],
                        help="checks that the required groups must meet")
    groups.add_argument("--name", default="groups")
    groups.set_defaults(run=command_groups)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
