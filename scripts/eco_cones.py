#!/usr/bin/env python3
# ==============================================================
# eco_cones.py   cones that differ between two synthesized netlists
# ==============================================================

import collections
import json
import re
import sys

report_path, netlist_path = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))
diagnosis = report.get("diagnosis")
if report.get("verdict") != "NOT-EQUIVALENT" or not diagnosis:
    sys.exit(f"eco_cones: no difference in {report_path} (verdict {report.get('verdict')})")
if diagnosis.get("undecided") or diagnosis.get("open"):
    sys.exit(f"eco_cones: {diagnosis.get('undecided')} points undecided")


def register_name(point):
    return point.split(":")[0].split("$")[0].replace("\\", "")


# Netlist of the patched synthesis: drivers and loads by net
text = open(netlist_path).read()
cells = {}
loads = collections.defaultdict(list)
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
    name = name.lstrip("\\")
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in ("Y", "Q", "QN", "CON", "SN"):
            loads[net].append((name, pin))

flops = {name for name, (master, pins) in cells.items() if "CLK" in pins}


# Registers reached from a register's outputs through logic alone
def fed_registers(register):
    master, pins = cells[register]
    front = [net for pin, net in pins.items() if pin in ("Q", "QN")]
    seen, found = set(front), set()
    while front:
        net = front.pop()
        for name, pin in loads[net]:
            if name in flops:
                found.add(register_name(name))
                continue
            for out_pin, out_net in cells[name][1].items():
                if out_pin in ("Y", "CON", "SN") and out_net not in seen:
                    seen.add(out_net)
                    front.append(out_net)
    return sorted(found)


rows = []
for point in diagnosis.get("failing", []):
    rows.append(("differs", register_name(point["golden"]), ""))
for suspect in diagnosis.get("suspects", []):
    rows.append(("suspect cell", suspect["cell"], suspect["type"]))
for entry in diagnosis.get("unmatched", []):
    name = entry["register"]
    if entry["design"] != "golden":
        sys.exit(f"eco_cones: the release 1.2 netlist has a register that the patched one lacks: {name}")
    if name not in cells:
        sys.exit(f"eco_cones: {name} is not in {netlist_path}")
    rows.append(("new register", register_name(name), cells[name][0]))
    for fed in fed_registers(name):
        rows.append(("fed by new register", fed, register_name(name)))

print("Cones that differ between the release 1.2 and the patched synthesis")
print(f"{'kind':<22}{'register or cell':<40}note")
for kind, name, note in rows:
    print(f"{kind:<22}{name:<40}{note}")
