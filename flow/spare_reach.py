#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_reach.py  Spare cells of a layout: count, area, share and reach
# ------------------------------------------------------------------------------
"""Usage: spare_reach.py --def LAYOUT.def --plan plan.tsv --registers registers.tsv
                       --lef CELLS.lef [--lef ...] --max-flop-um D --max-cluster-um C
                       [--version-pattern RE --max-version-um V] --out REPORT

Reads the spare plan that the base's spare stage wrote (one line a spare
cell: instance, cluster, domain, kind, master) and the registers with their
clocks, and finds each in the layout. Reports:
  - spares by function (master without its size and Vt): count, area and
    share of the layout's standard-cell area;
  - for each clock domain, the largest and the 95th-percentile Manhattan
    distance from a register to the nearest spare flip-flop of its domain,
    and from a register to the nearest cluster (the centre of its cells);
  - the register that is farthest, and where it stands;
  - with --version-pattern, for each tie cell whose instance name matches
    (the ID register's version bits), the distance to the nearest spare tie
    cell of the other value.
It fails (status 1, a FAIL line) when a planned spare is not in the layout or
sits elsewhere than planned, when a domain has no spare flip-flop, when a
distance exceeds --max-flop-um, --max-cluster-um or --max-version-um, when
the pattern names no tie cell, or when the DEF, the LEF
or a list has a line that it cannot read."""

import argparse
import collections
import math
import re
import sys

FAILS = []


def fail(text):
    FAILS.append(text)


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        sys.exit("FAIL spare_reach: no MACRO with a SIZE in the LEF files")
    return sizes


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s*(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def read_def(path):
    units = None
    components = {}
    with open(path) as handle:
        in_components = False
        statement = ""
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if not in_components:
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            match = COMPONENT.match(text)
            if not match:
                sys.exit(f"FAIL spare_reach: {path}: component line does not parse: {text[:120]!r}")
            name, master, rest = match.group(1).replace("\\", ""), match.group(2), match.group(3)
            place = PLACEMENT.search(rest)
            if not place or place.group(1) == "UNPLACED":
                components[name] = (master, None, None)
                continue
            components[name] = (master, int(place.group(2)), int(place.group(3)))
    if units is None:
        sys.exit(f"FAIL spare_reach: {path} has no UNITS DISTANCE MICRONS line")
    if not components:
        sys.exit(f"FAIL spare_reach: {path} has no components")
    return units, components


def read_table(path, columns):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                sys.exit(f"FAIL spare_reach: {path}:{number}: {len(fields)} fields, expected {columns}")
            rows.append(fields)
    if not rows:
        sys.exit(f"FAIL spare_reach: {path} lists nothing")
    return rows


def function_of(master):
    base = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"x\w+$", "", base)


def percentile(values, share):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))
    return ordered[index]


def nearest(points, x, y):
    """Smallest Manhattan distance from (x, y) to a point of the grid index."""
    cell, index = points
    cx, cy = int(x // cell), int(y // cell)
    best = math.inf
    ring = 0
    while True:
        for gx in range(cx - ring, cx + ring + 1):
            for gy in range(cy - ring, cy + ring + 1):
                if max(abs(gx - cx), abs(gy - cy)) != ring:
                    continue
                for px, py in index.get((gx, gy), ()):
                    best = min(best, abs(px - x) + abs(py - y))
        # Any point beyond this ring is at least ring * cell away.
        if best <= ring * cell or ring > 400:
            return best
        ring += 1


def grid_index(points, cell=10.0):
    index = collections.defaultdict(list)
    for x, y in points:
        index[(int(x // cell), int(y // cell))].append((x, y))
    return cell, index


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("Usage: ")[1])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-flop-um", type=float, required=True)
    parser.add_argument("--max-cluster-um", type=float, required=True)
    parser.add_argument("--version-pattern")
    parser.add_argument("--max-version-um", type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if (arguments.version_pattern is None) != (arguments.max_version_um is None):
        parser.error("--version-pattern and --max-version-um go together")

    sizes = read_lef(arguments.lef)
    units, components = read_def(arguments.def_path)
    # The database's names escape brackets as the DEF does; compare them bare.
    plan = [[field.replace("\\", "") for field in row] for row in read_table(arguments.plan, 7)]
    registers = [[field.replace("\\", "") for field in row] for row in read_table(arguments.registers, 2)]

    def centre(name):
        master, x, y = components[name]
        if master not in sizes:
            sys.exit(f"FAIL spare_reach: no LEF size of {master}")
        w, h = sizes[master]
        return x / units + w / 2.0, y / units + h / 2.0

    # Standard-cell area of the layout (no macros, fill or taps).
    cell_area = 0.0
    for name, (master, x, y) in components.items():
        if master not in sizes:
            continue
        if master.startswith(("fakeram", "FILLER", "TAPCELL", "DECAP")):
            continue
        w, h = sizes[master]
        cell_area += w * h

    spares = {}
    for instance, cluster, domain, kind, master, x_um, y_um in plan:
        if instance not in components:
            fail(f"planned spare {instance} ({cluster}) is not in the layout")
            continue
        placed_master, x, y = components[instance]
        if placed_master != master:
            fail(f"spare {instance} is a {placed_master}, planned {master}")
        if x is None or abs(x / units - float(x_um)) > 1e-3 or abs(y / units - float(y_um)) > 1e-3:
            fail(f"spare {instance} is not at its planned place ({x_um}, {y_um})")
            continue
        spares[instance] = (cluster, domain, kind, master, centre(instance))

    lines = [f"spare_reach: {arguments.def_path}", ""]
    by_function = collections.OrderedDict()
    for instance, (cluster, domain, kind, master, _) in sorted(spares.items(), key=lambda item: item[1][3]):
        entry = by_function.setdefault(function_of(master), [0, 0.0])
        entry[0] += 1
        entry[1] += sizes[master][0] * sizes[master][1]
    total_count = sum(count for count, _ in by_function.values())
    total_area = sum(area for _, area in by_function.values())
    lines.append(f"{'function':<12}{'count':>8}{'area um2':>12}{'share':>10}")
    for function, (count, area) in sorted(by_function.items(), key=lambda item: -item[1][1]):
        lines.append(f"{function:<12}{count:>8}{area:>12.2f}{100.0 * area / cell_area:>9.3f}%")
    lines.append(f"{'all spares':<12}{total_count:>8}{total_area:>12.2f}{100.0 * total_area / cell_area:>9.3f}%"
                 f"  of {cell_area:.1f} um2 of standard cells")
    clusters = collections.defaultdict(list)
    for instance, (cluster, domain, kind, master, point) in spares.items():
        clusters[(cluster, domain)].append(point)
    counts = collections.Counter(domain for _, domain in clusters)
    lines.append("clusters: " + ", ".join(f"{domain} {count}" for domain, count in sorted(counts.items())))
    lines.append("")

    cluster_points = grid_index([
        (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        for points in clusters.values()])
    lines.append(f"{'domain':<10}{'registers':>10}{'spare flops':>12}{'flop max':>10}{'flop p95':>10}"
                 f"{'cluster max':>13}{'cluster p95':>13}   farthest register from a spare flop")
    for domain in sorted({clock for _, clock in registers}):
        flops = [point for (cluster, dom, kind, master, point) in spares.values() if dom == domain and kind == "flop"]
        members = [name for name, clock in registers if clock == domain]
        if not flops:
            fail(f"domain {domain} has no spare flip-flop")
            continue
        index = grid_index(flops)
        flop_distance, cluster_distance = [], []
        worst = (-1.0, "", (0.0, 0.0))
        for name in members:
            if name not in components:
                fail(f"register {name} is not in the layout")
                continue
            x, y = centre(name)
            d = nearest(index, x, y)
            flop_distance.append(d)
            cluster_distance.append(nearest(cluster_points, x, y))
            if d > worst[0]:
                worst = (d, name, (x, y))
        if not flop_distance:
            fail(f"domain {domain}: no register found in the layout")
            continue
        flop_max, cluster_max = max(flop_distance), max(cluster_distance)
        lines.append(f"{domain:<10}{len(flop_distance):>10}{len(flops):>12}{flop_max:>9.1f} {percentile(flop_distance, 0.95):>9.1f} "
                     f"{cluster_max:>12.1f} {percentile(cluster_distance, 0.95):>12.1f}   "
                     f"{worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f})")
        if flop_max > arguments.max_flop_um:
            fail(f"domain {domain}: a register is {flop_max:.1f} um from the nearest spare flip-flop "
                 f"of its domain, more than {arguments.max_flop_um:g} ({worst[1]})")
        if cluster_max > arguments.max_cluster_um:
            fail(f"domain {domain}: a register is {cluster_max:.1f} um from the nearest cluster, "
                 f"more than {arguments.max_cluster_um:g}")
    if arguments.version_pattern:
        lines.append("")
        pattern = re.compile(arguments.version_pattern)
        ties = {"TIELO": [], "TIEHI": []}
        for (cluster, domain, kind, master, point) in spares.values():
            if kind in ("tie_low", "tie_high"):
                ties["TIELO" if kind == "tie_low" else "TIEHI"].append(point)
        found = 0
        for name in sorted(components):
            master = components[name][0]
            if not pattern.search(name) or not master.startswith(("TIEHI", "TIELO")):
                continue
            found += 1
            other = "TIEHI" if master.startswith("TIELO") else "TIELO"
            x, y = centre(name)
            d = min(abs(px - x) + abs(py - y) for px, py in ties[other]) if ties[other] else math.inf
            lines.append(f"version cell {name} ({master[:5]}): nearest spare {other} {d:.1f} um")
            if d > arguments.max_version_um:
                fail(f"version cell {name} is {d:.1f} um from a spare {other}, more than {arguments.max_version_um:g}")
        if not found:
            fail(f"no tie cell matches the version pattern {arguments.version_pattern!r}")
    lines.append("")
    lines.append(f"limits: {arguments.max_flop_um:g} um to a spare flip-flop of the register's domain, "
                 f"{arguments.max_cluster_um:g} um to a cluster (Manhattan, cell centres)")
    for text in FAILS:
        lines.append(f"FAIL {text}")
    lines.append("spare_reach: " + ("FAIL" if FAILS else "PASS"))
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if FAILS else 0


if __name__ == "__main__":
    sys.exit(main())
