#!/usr/bin/env python3
# ============================================================
# spare_table.py   spare cells of a layout by kind and place
# ============================================================
"""Reads the spare cells from the components of a DEF and prints, as
reStructuredText tables, their kinds and counts and the place of every
cluster, with its floorplan region from the floorplan's region table."""

import argparse
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_spares(path):
    units = None
    spares = []
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, cluster, master, x, y = match.groups()
                    spares.append((name, int(cluster), master, int(x), int(y)))
                elif re.match(r"^\s*-\s+spare_", line):
                    sys.exit(f"spare_table: unparsed component line: {line.strip()}")
    if units is None or not spares:
        sys.exit(f"spare_table: no units or no spare cells in {path}")
    return units, spares


def read_regions(path):
    regions = []
    with open(path) as table:
        if table.readline().split()[:3] != ["region", "x0", "x1"]:
            sys.exit(f"spare_table: {path} has no region header")
        for line in table:
            fields = line.split("\t")
            regions.append((fields[0], float(fields[1]), float(fields[2])))
    if not regions:
        sys.exit(f"spare_table: no regions in {path}")
    return regions


def region_of(x, regions):
    for name, low, high in regions:
        if low <= x < high:
            return name
    # The regions span the core, and a cluster in the margin outside it
    # belongs to the region at that edge.
    if x >= regions[-1][2]:
        return regions[-1][0]
    if x < regions[0][1]:
        return regions[0][0]
    sys.exit(f"spare_table: x {x:.1f} um lies in no region")


def read_used(path, spares):
    names = {name for name, _, _, _, _ in spares}
    used = set()
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if "spare" not in header:
            sys.exit(f"spare_table: {path} has no spare column")
        column = header.index("spare")
        for line in table:
            name = line.rstrip("\n").split("\t")[column]
            if name not in names:
                sys.exit(f"spare_table: {name} of {path} is no spare cell")
            used.add(name)
    if not used:
        sys.exit(f"spare_table: no spare used in {path}")
    return used


def kind_of(master):
    return master.rsplit("_ASAP7_75t_", 1)[0]


def print_left(spares, used):
    kinds = sorted({kind_of(master) for _, _, master, _, _ in spares})
    total = defaultdict(int)
    left = defaultdict(int)
    by_cluster = defaultdict(lambda: defaultdict(int))
    for name, cluster, master, _, _ in spares:
        kind = kind_of(master)
        total[kind] += 1
        if name in used:
            by_cluster[cluster][kind] += 1
        else:
            left[kind] += 1
    print(".. list-table:: Spare cells left by kind")
    print("   :header-rows: 1\n")
    print("   * - Cell\n     - Placed\n     - Used\n     - Left")
    for kind in kinds:
        print(f"   * - ``{kind}``\n     - {total[kind]}\n     - {total[kind] - left[kind]}\n     - {left[kind]}")
    print(f"   * - Total\n     - {sum(total.values())}\n     - {len(used)}\n     - {sum(left.values())}\n")
    per_cluster = defaultdict(lambda: defaultdict(int))
    for name, cluster, master, _, _ in spares:
        per_cluster[cluster][kind_of(master)] += 1
    print(".. list-table:: Clusters with spares used, cells left by kind")
    print("   :header-rows: 1\n")
    print("   * - Cluster\n" + "".join(f"     - ``{kind}``\n" for kind in kinds), end="")
    for cluster in sorted(by_cluster):
        cells = "".join(f"     - {per_cluster[cluster][kind] - by_cluster[cluster][kind]} of {per_cluster[cluster][kind]}\n"
                        for kind in kinds)
        print(f"   * - {cluster:02d}\n" + cells, end="")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--used", help="gate patch table of a metal-only change: the spares it took")
    options = parser.parse_args()
    units, spares = read_spares(options.def_path)
    regions = read_regions(options.regions)
    if options.used:
        print_left(spares, read_used(options.used, spares))
        return

    kinds = defaultdict(int)
    clusters = defaultdict(list)
    for name, cluster, master, x, y in spares:
        kinds[master.rsplit("_ASAP7_75t_", 1)[0]] += 1
        clusters[cluster].append((x / units, y / units))

    print(".. list-table:: Spare cells by kind")
    print("   :header-rows: 1\n")
    print("   * - Cell\n     - Count")
    for kind in sorted(kinds):
        print(f"   * - ``{kind}``\n     - {kinds[kind]}")
    print(f"   * - Total\n     - {sum(kinds.values())} in {len(clusters)} clusters\n")

    by_region = defaultdict(list)
    for cluster in sorted(clusters):
        places = clusters[cluster]
        x = sum(place[0] for place in places) / len(places)
        y = sum(place[1] for place in places) / len(places)
        by_region[region_of(x, regions)].append(f"{cluster:02d} ({x:.1f}, {y:.1f})")
    print(".. list-table:: Spare clusters by region, each at the mean lower-left corner of its cells (um)")
    print("   :header-rows: 1\n")
    print("   * - Region\n     - Clusters\n     - Cluster (x, y)")
    for name, _, _ in regions:
        if by_region[name]:
            print(f"   * - {name}\n     - {len(by_region[name])}\n     - {', '.join(by_region[name])}")

if __name__ == "__main__":
    main()
