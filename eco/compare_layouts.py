#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_layouts.py  Cells and wires of the ECO against release 1.0
# ------------------------------------------------------------------------------
"""Compares two routed DEFs: cells added, removed, resized and moved, nets
rerouted, and the clock nets' wiring, which must be equal.

Usage: compare_layouts.py BEFORE.def AFTER.def REPORT [--estimate FILE]
Exit 1 when a clock net's wiring differs or a DEF cannot be read.
"""

import argparse
import re
import sys


def read_def(path):
    components, nets, clocks = {}, {}, set()
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                found = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                                 stripped)
                if found is None:
                    sys.exit(f"FAIL: {path}: cannot read the component '{stripped[:80]}'")
                name, master, x, y, orient = found.groups()
                components[name] = (master, int(x), int(y), orient)
            elif section == "nets":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and current is not None:
                    body = " ".join(text)
                    if "+ USE CLOCK" in body:
                        clocks.add(current)
                    # The wiring alone, from the first routed statement on
                    found = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) .*", body)
                    nets[current] = found.group(0) if found else ""
                    current = None
    if not components or not nets:
        sys.exit(f"FAIL: {path} has no components or no nets")
    return components, nets, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report")
    arguments = parser.parse_args()

    before_cells, before_nets, before_clocks = read_def(arguments.before)
    after_cells, after_nets, after_clocks = read_def(arguments.after)

    def filler(name):
        return name.startswith("FILLER_")

    added = sorted(name for name in after_cells if name not in before_cells)
    removed = sorted(name for name in before_cells if name not in after_cells)
    common = [name for name in before_cells if name in after_cells]
    resized = sorted(name for name in common if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in common if before_cells[name][1:] != after_cells[name][1:])
    rerouted = sorted(name for name in before_nets
                      if name in after_nets and before_nets[name] != after_nets[name])
    new_nets = sorted(name for name in after_nets if name not in before_nets)
    gone_nets = sorted(name for name in before_nets if name not in after_nets)
    clock_changes = sorted(name for name in before_clocks
                           if after_nets.get(name) != before_nets[name])
    clock_set_changes = sorted(before_clocks ^ after_clocks)

    rows = [
        ("cells_added", len([name for name in added if not filler(name)])),
        ("cells_removed", len([name for name in removed if not filler(name)])),
        ("cells_resized", len([name for name in resized if not filler(name)])),
        ("fillers_resized", len([name for name in resized if filler(name)])),
        ("cells_moved", len([name for name in moved if not filler(name)])),
        ("fillers_added", len([name for name in added if filler(name)])),
        ("fillers_removed", len([name for name in removed if filler(name)])),
        ("nets_rerouted", len(rerouted)),
        ("nets_added", len(new_nets)),
        ("nets_removed", len(gone_nets)),
        ("clock_nets", len(before_clocks)),
        ("clock_nets_changed", len(clock_changes) + len(clock_set_changes)),
    ]
    with open(arguments.report, "w") as handle:
        handle.write(f"# {arguments.before} against {arguments.after}\n")
        for name, value in rows:
            handle.write(f"{name:20s} {value}\n")
        for label, names in (("added", added), ("removed", removed), ("resized", resized),
                             ("moved", moved), ("clock_changed", clock_changes + clock_set_changes)):
            for name in names:
                if not filler(name):
                    handle.write(f"{label} {name}\n")
    for name, value in rows:
        print(f"compare_layouts: {name:20s} {value}")
    if clock_changes or clock_set_changes:
        print("FAIL: clock wiring differs on " + ", ".join((clock_changes + clock_set_changes)[:10]))
        return 1
    print(f"compare_layouts: the wiring of all {len(before_clocks)} clock nets equals the start's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
