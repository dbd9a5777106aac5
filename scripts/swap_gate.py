#!/usr/bin/env python3
# ============================================================
# swap_gate.py   change one gate of a netlist for a fault test
# ============================================================
"""Reads a structural ASAP7 netlist on stdin and writes it with the first
two-input AND gate made an OR gate, a design change that an equivalence
check must find."""

import re
import sys

text = sys.stdin.read()
changed, count = re.subn(r"\bAND2x2_ASAP7_75t_(L|R|SL)\b", r"OR2x2_ASAP7_75t_\1", text, count=1)
if count != 1:
    sys.exit("swap_gate: no AND2x2 gate to change")
sys.stdout.write(changed)
