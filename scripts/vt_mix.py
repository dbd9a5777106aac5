#!/usr/bin/env python3
# ============================================================
# vt_mix.py   threshold flavour mix of an ASAP7 netlist
# ============================================================
"""Counts the standard cells of a structural netlist by threshold flavour
and fails when SLVT cells exceed their share of the specification."""

import collections
import re
import sys

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: vt_mix.py NETLIST")
    counts = collections.Counter()
    cell = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)\s")
    with open(sys.argv[1]) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                counts[FLAVOURS.get(match.group(2), match.group(2))] += 1
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"vt_mix: no ASAP7 cells in {sys.argv[1]}")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"vt_mix: {flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    if share > SLVT_LIMIT_PCT:
        sys.exit(f"vt_mix: SLVT is {share:.1f}% of {total} cells, above {SLVT_LIMIT_PCT}%")


if __name__ == "__main__":
    main()
