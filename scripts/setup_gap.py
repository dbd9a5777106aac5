#!/usr/bin/env python3
# ============================================================
# setup_gap.py   sign-off setup slack against the layout tool's
# ============================================================
"""Compares the setup slack at SS of every endpoint in the layout tool's
timing of the routed database with the sign-off's (its table of path
ends for func at SS) and, per port group, with flat timing of the
hand-off views. It prints how far the sign-off and the views fall below
the layout tool. With --cover it fails when a fall of an endpoint that
the layout tool times under --window ps is larger than the cover."""

import argparse
import re
import sys

PORT_GROUPS = [
    ("west inputs", r"tri_valid|tri_data\[\d+\]"),
    ("tri_ready", r"tri_ready"),
    ("east outputs", r"quad_valid|quad_data\[\d+\]"),
    ("quad_ready", r"quad_ready"),
    ("south inputs", r"rst_n|scan_en|scan_in\[\d+\]"),
    ("scan_out", r"scan_out\[\d+\]"),
]


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


def number(text, where):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"setup_gap: unparsed slack {text!r} in {where}")


def read_layout(path):
    slacks = {}
    with open(path) as table:
        if table.readline().split() != ["pin", "slack_ss"]:
            sys.exit(f"setup_gap: {path} has no setup header")
        for line in table:
            pin, value = line.rstrip("\n").split("\t")
            if value in ("INF", "-INF", ""):
                continue
            slack = number(value, path)
            if abs(slack) < 1e6:
                slacks[pin] = slack
    if not slacks:
        sys.exit(f"setup_gap: no slacks in {path}")
    return slacks


def read_signoff(path):
    slacks = {}
    starts = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) != 7 or fields[2] not in ("setup", "output setup"):
                sys.exit(f"setup_gap: unparsed path end in {path}: {line!r}")
            slacks[fields[5]] = 1000.0 * number(fields[4], path)
            starts[fields[5]] = fields[6]
    if not slacks:
        sys.exit(f"setup_gap: no setup path ends in {path}")
    return slacks, starts


def read_views(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 5:
                sys.exit(f"setup_gap: unparsed port slack in {path}: {line!r}")
            if fields[3] != "-":
                slacks[fields[1]] = number(fields[3], path)
    if not slacks:
        sys.exit(f"setup_gap: no port slacks in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--views")
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--cover", type=float)
    parser.add_argument("--least", type=float, help="setup (ps) that every port group keeps in the views")
    options = parser.parse_args()
    if options.least is not None and not options.views:
        sys.exit("setup_gap: --least needs --views")
    layout = read_layout(options.layout)
    signoff, starts = read_signoff(options.signoff)

    # Endpoints
    common = [pin for pin in signoff if pin in layout]
    if len(common) < 0.95 * len(signoff):
        sys.exit(f"setup_gap: only {len(common)} of {len(signoff)} sign-off path ends found in the layout table")
    near = sorted((signoff[pin] - layout[pin], pin) for pin in common if layout[pin] < options.window)
    if not near:
        sys.exit(f"setup_gap: no endpoint under {options.window} ps in the layout tool's timing")
    count = len(near)

    def quantile(share):
        return near[min(count - 1, int(share * count))][0]

    worst_pin = near[0][1]
    print(f"setup_gap: {len(common)} endpoints in both, {count} under {options.window:.0f} ps in the layout tool")
    print(f"setup_gap: sign-off minus layout tool (ps) worst {near[0][0]:.2f}, 0.1% {quantile(0.001):.2f}, "
          f"1% {quantile(0.01):.2f}, median {quantile(0.5):.2f}, 99% {quantile(0.99):.2f}")
    print(f"setup_gap: worst at {worst_pin}, {layout[worst_pin]:.2f} ps in the layout tool, "
          f"{signoff[worst_pin]:.2f} ps in the sign-off")
    print(f"setup_gap: least slack {min(layout[p] for p in common):.2f} ps in the layout tool, "
          f"{min(signoff[p] for p in common):.2f} ps in the sign-off")
    falls = [(-near[0][0], "sign-off")]

    # Inputs by the sign-off's path ends that start at them
    inputs = {}
    for pin, start in starts.items():
        if port_group(start) in ("west inputs", "quad_ready", "south inputs"):
            inputs[start] = min(inputs.get(start, float("inf")), signoff[pin])
    for group in ("west inputs", "quad_ready", "south inputs"):
        values = sorted((slack, port) for port, slack in inputs.items() if port_group(port) == group)
        if values:
            under = sum(1 for slack, _ in values if slack < 100.0)
            print(f"setup_gap: {group}, sign-off path ends from {len(values)} ports: least {values[0][0]:.2f} ps "
                  f"at {values[0][1]}, {under} under 100 ps")

    # Port groups in flat timing of the views
    if options.views:
        views = read_views(options.views)
        short = []
        print(f"setup_gap: {'port group':14s} {'layout':>8s} {'views':>8s} {'fall':>8s}")
        for group, _ in PORT_GROUPS:
            ports = [port for port in views if port_group(port) == group and port in layout]
            if not ports:
                sys.exit(f"setup_gap: no port of {group} in both tables")
            worst_layout = min(layout[port] for port in ports)
            worst_views = min(views[port] for port in ports)
            fall = max(layout[port] - views[port] for port in ports)
            print(f"setup_gap: {group:14s} {worst_layout:8.2f} {worst_views:8.2f} {fall:8.2f}")
            if worst_layout < options.window:
                falls.append((fall, f"views, {group}"))
            if options.least is not None and worst_views < options.least:
                short.append(f"{group} {worst_views:.2f} ps")
        if short:
            print(f"setup_gap: FAIL port groups under {options.least:.2f} ps in the views: {', '.join(short)}")
            sys.exit(1)
        if options.least is not None:
            print(f"setup_gap: every port group keeps {options.least:.2f} ps or more in the views")

    if options.cover is not None:
        fall, source = max(falls)
        if fall > options.cover:
            print(f"setup_gap: FAIL a fall of {fall:.2f} ps ({source}) is larger than the cover of {options.cover:.2f} ps")
            sys.exit(1)
        print(f"setup_gap: pass, the cover of {options.cover:.2f} ps holds the worst fall of {fall:.2f} ps ({source})")


if __name__ == "__main__":
    main()
