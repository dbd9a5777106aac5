#!/usr/bin/env python3
# ============================================================
# drop_reset.py   take the reset off one flop for a fault test
# ============================================================
"""Reads a layout netlist on stdin and writes it with the reset taken off
one flop. Every input of the gate at the flop's D pin that the reset drives,
directly or through buffers and inverters, is tied to its inactive value,
so the flop keeps its next-state logic and never sees the reset."""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.strip().lstrip("\\")


def reset_source(net, driver, cells, sources):
    """Inactive value of a net that the reset drives through buffers and
    inverters, or None when the net is not such a net."""
    inversions = 0
    while True:
        if net in sources:
            return 1 ^ (inversions % 2)
        if net not in driver:
            return None
        name, pin = driver[net]
        master, pins = cells[name]
        if re.match(r"(SDF|DFF)", master):
            flop = name.split("$")[0]
            if flop not in sources:
                return None
            # an active-high reset flop reads 0 on Q and 1 on QN when idle
            return (1 if pin == "QN" else 0) ^ (inversions % 2)
        if re.match(r"(INV|CKINV)", master):
            inversions += 1
        elif not re.match(r"(BUF|HB)", master):
            return None
        net = pins.get("A")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_reset.py FLOP RESET... < netlist.v > netlist.v")
    flop = sys.argv[1]
    sources = set(sys.argv[2:])
    text = sys.stdin.read()

    cells = {}
    driver = {}
    spans = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        spans[name] = (match.start(3), match.end(3))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (name, pin)

    # the flop and the gate at its D pin
    matches = [name for name in cells if name.split("$")[0] == flop]
    if len(matches) != 1:
        sys.exit(f"drop_reset: {len(matches)} flops named {flop}")
    data = cells[matches[0]][1].get("D")
    if data not in driver:
        sys.exit(f"drop_reset: D of {matches[0]} has no driving cell")
    gate, _ = driver[data]
    master, pins = cells[gate]

    # reset inputs of that gate
    ties = {}
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            continue
        inactive = reset_source(net, driver, cells, sources)
        if inactive is not None:
            ties[pin] = inactive
    if not ties:
        sys.exit(f"drop_reset: no input of {gate} ({master}) at D of {matches[0]} comes from the reset")

    # reconnect them to tie cells
    start, end = spans[gate]
    body = text[start:end]
    for pin, inactive in ties.items():
        body = re.sub(r"(\." + pin + r"\()[^()]*(\))", r"\g<1>reset_fault_" + str(inactive) + r"\g<2>", body)
        print(f"drop_reset: {gate} ({master}) pin {pin} from {pins[pin]} to {inactive}", file=sys.stderr)
    tie_cells = (" wire reset_fault_0;\n wire reset_fault_1;\n"
                 " TIELOx1_ASAP7_75t_R reset_fault_low (.L(reset_fault_0));\n"
                 " TIEHIx1_ASAP7_75t_R reset_fault_high (.H(reset_fault_1));\n")
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);\n", text, re.S).end()
    sys.stdout.write(text[:header] + tie_cells + text[header:start] + body + text[end:])


if __name__ == "__main__":
    main()
