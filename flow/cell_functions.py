#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_functions.py  Cells of a layout counted by function
# ------------------------------------------------------------------------------
"""Usage: cell_functions.py LAYOUT.def [--top N]

Counts the components of a DEF by function: the master's name without its
drive strength and threshold flavour (AO32x1_ASAP7_75t_L -> AO32). Fill,
tap and macro cells are listed apart. A DEF without components fails."""
import collections
import re
import sys


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--top"):
        sys.exit(__doc__)
    top = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
    counts = collections.Counter()
    inside = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    counts[match.group(2)] += 1
    if not counts:
        sys.exit(f"FAIL cell_functions: {sys.argv[1]} has no components")
    functions = collections.Counter()
    for master, count in counts.items():
        functions[re.sub(r"x\w+$", "", re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master))] += count
    apart = {name: functions.pop(name) for name in list(functions)
             if name.startswith(("FILLER", "TAPCELL", "DECAP", "fakeram"))}
    logic = sum(functions.values())
    print(f"cell_functions: {sys.argv[1]}: {logic} logic cells, by function")
    for name, count in functions.most_common(top):
        print(f"{name:<12}{count:>8}{100.0 * count / logic:>8.2f}%")
    print("apart: " + ", ".join(f"{name} {count}" for name, count in sorted(apart.items())))


if __name__ == "__main__":
    main()
