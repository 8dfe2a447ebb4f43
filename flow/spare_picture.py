#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_picture.py  Map of the spare clusters over the die, as SVG
# ------------------------------------------------------------------------------
"""Usage: spare_picture.py LAYOUT.def plan.tsv OUT.svg [--box X1,Y1,X2,Y2 ...]

Draws the die, the macros (grey), the spare clusters of clk_dsp (blue) and
hclk (red), each as a square of its cells' extent, and the boxes given
(orange outlines, such as the crowded columns that hold no cluster). The
Makefile turns the SVG into a PNG. A DEF without a die or macros, or a plan
without clusters, fails."""
import collections
import re
import sys


def main():
    args = sys.argv[1:]
    boxes = []
    while "--box" in args:
        at = args.index("--box")
        boxes.append([float(v) for v in args[at + 1].split(",")])
        del args[at:at + 2]
    if len(args) != 3:
        sys.exit(__doc__)
    def_path, plan_path, out = args
    units, die, macros = None, None, []
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = numbers[2] / units, numbers[3] / units
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(fakeram\S*)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    size = (16.72, 84.0) if match.group(1) == "fakeram_256x128" else (16.72, 21.6)
                    macros.append((int(match.group(2)) / units, int(match.group(3)) / units) + size)
    if die is None or not macros:
        sys.exit(f"FAIL spare_picture: {def_path} has no die or no macros")
    clusters = collections.defaultdict(list)
    with open(plan_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            clusters[(fields[1], fields[2])].append((float(fields[5]), float(fields[6])))
    if not clusters:
        sys.exit(f"FAIL spare_picture: {plan_path} has no cluster")

    scale = 4.0
    width, height = die[0] * scale, die[1] * scale

    def y(value):
        return height - value * scale

    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect x="0" y="0" width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black" stroke-width="2"/>']
    for x0, y0, w, h in macros:
        parts.append(f'<rect x="{x0 * scale:.1f}" y="{y(y0 + h):.1f}" width="{w * scale:.1f}" '
                     f'height="{h * scale:.1f}" fill="#bbbbbb" stroke="#777777"/>')
    for x1, y1, x2, y2 in boxes:
        parts.append(f'<rect x="{x1 * scale:.1f}" y="{y(y2):.1f}" width="{(x2 - x1) * scale:.1f}" '
                     f'height="{(y2 - y1) * scale:.1f}" fill="#ff8800" fill-opacity="0.5" stroke="#ff8800" stroke-width="4"/>')
    for (name, domain), points in sorted(clusters.items()):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        colour = "#1f4fd0" if domain == "clk_dsp" else "#d01f1f"
        x1, x2 = min(xs), max(xs) + 1.0
        y1, y2 = min(ys), max(ys) + 0.27
        pad = 1.5
        parts.append(f'<rect x="{(x1 - pad) * scale:.1f}" y="{y(y2 + pad):.1f}" '
                     f'width="{(x2 - x1 + 2 * pad) * scale:.1f}" height="{(y2 - y1 + 2 * pad) * scale:.1f}" '
                     f'fill="{colour}"/>')
    parts.append("</svg>")
    with open(out, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    counts = collections.Counter(domain for _, domain in clusters)
    print(f"spare_picture: {out}: {len(macros)} macros, " +
          ", ".join(f"{count} {domain} clusters" for domain, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
