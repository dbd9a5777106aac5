#!/usr/bin/env python3
# ============================================================
# drop_port.py   turn an output port of a netlist into a wire
# ============================================================
"""Reads a flat structural Verilog netlist on stdin and writes it with the
named port taken out of the module header and declared as a wire."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_port.py PORT < netlist.v > netlist.v")
    port = sys.argv[1]
    text = sys.stdin.read()

    # header list
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_port: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is not a port of the module")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]

    # declaration
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                             re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
    if count != 1:
        sys.exit(f"drop_port: found {count} output declarations of {port}")

    # a second wire declaration of the same name would now clash
    duplicate = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;\n", re.M)
    matches = list(duplicate.finditer(text))
    if len(matches) > 1:
        text = text[:matches[1].start()] + text[matches[1].end():]

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
