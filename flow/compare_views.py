# ------------------------------------------------------------------------------
# compare_views.py  Port timing of the views against flat timing
# ------------------------------------------------------------------------------
"""Usage: compare_views.py OUT VIEW_LIB FLAT_TSV [VIEW_LIB FLAT_TSV ...]

Reads each view at the table point that the flat session uses (clock and
data slew 0 ps, first load index, which is the pin's own capacitance) and
writes one row a port and figure to OUT, with the flat figures of
compare_views.tcl beside it. A figure missing on either side fails."""

import os
import re
import sys

# Late and early arcs of an output are told apart by sdf_cond, which the
# writer puts on the early group.
OUTPUT_GROUPS = ("coef_valid", "coef_data", "hrdata")
INPUT_GROUPS = ("coef_ready", "eq_block_start", "hwdata")
FLAVOURS = ("constraints", "derated", "bare")


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
def block_at(text, start):
    """Text inside the braces that open at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    raise CompareError("unbalanced braces")


def first_value(group, table, templates):
    found = re.search(rf"\b{table}\s*\(\s*(\w+)\s*\)\s*{{", group)
    if found is None:
        return None
    template = found.group(1)
    if template != "scalar":
        index = templates.get(template)
        if index is None:
            raise CompareError(f"template {template} is not defined")
        if index != 0.0:
            raise CompareError(f"template {template} starts at slew {index}, not 0")
    body = block_at(group, found.start())
    values = re.search(r'values\s*\(\s*"\s*([-0-9.eE+]+)', body)
    if values is None:
        raise CompareError(f"{table} has no values")
    return float(values.group(1))


def read_view(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CompareError(f"{path} is missing or empty")
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)

    templates = {}
    for found in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*{", text):
        body = block_at(text, found.start())
        index = re.search(r'index_1\s*\(\s*"\s*([-0-9.eE+]+)', body)
        templates[found.group(1)] = float(index.group(1)) if index else None

    figures = {}

    def keep(port, figure, value, pick):
        if value is None:
            return
        key = (port, figure)
        figures[key] = value if key not in figures else pick(figures[key], value)

    for found in re.finditer(r'(?<!\w)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*{', text):
        name = found.group(1)
        base = re.sub(r"\[\d+\]$", "", name)
        port = base + "[*]" if base != name else name
        body = block_at(text, found.start())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", body):
            group = block_at(body, timing.start())
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kind = kind.group(1) if kind else "combinational"
            if kind == "minimum_period":
                keep(port, "minimum_period", first_value(group, "rise_constraint", templates), max)
            elif kind == "rising_edge" and base in OUTPUT_GROUPS:
                early = "sdf_cond" in group
                for table in ("cell_rise", "cell_fall"):
                    value = first_value(group, table, templates)
                    if early:
                        keep(port, "clock_to_output_early", value, min)
                    else:
                        keep(port, "clock_to_output_late", value, max)
            elif kind in ("setup_rising", "hold_rising") and base in INPUT_GROUPS:
                figure = kind.split("_")[0]
                for table in ("rise_constraint", "fall_constraint"):
                    keep(port, figure, first_value(group, table, templates), max)
    return figures


# ------------------------------------------------------------------------------
# Flat figures
# ------------------------------------------------------------------------------
def read_flat(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CompareError(f"{path} is missing or empty")
    figures = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["flavour", "port", "figure", "value_ps"]:
            raise CompareError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.split("\t")
            if len(fields) != 4:
                raise CompareError(f"{path}:{number}: can't read '{line.strip()}'")
            flavour, port, figure, value = fields
            figures[(flavour, port, figure)] = float(value)
    return figures


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def compare(view_path, flat_path):
    view = read_view(view_path)
    flat = read_flat(flat_path)
    name = os.path.basename(view_path)
    rows = []
    wanted = sorted({(port, figure) for (_, port, figure) in flat})
    for port, figure in wanted:
        lookup = port.split("[")[0] + ("[*]" if "[" in port else "")
        if (lookup, figure) not in view:
            raise CompareError(f"{name}: no {figure} for {port}")
        values = [flat.get((flavour, port, figure)) for flavour in FLAVOURS]
        rows.append((name, port, figure, view[(lookup, figure)], *values))
    for (port, figure) in view:
        if figure == "minimum_period" and (port, figure) not in {(p, f) for p, f in wanted}:
            raise CompareError(f"{name}: no flat minimum period for {port}")
    return rows


def cell(value):
    return "-" if value is None else f"{round(value, 2) + 0.0:.2f}"


def main(arguments):
    if len(arguments) < 3 or len(arguments) % 2 == 0:
        sys.exit(__doc__)
    out, pairs = arguments[0], arguments[1:]

    lines = [
        "Port timing of each view against flat timing of the same database and corner, in ps.",
        "View figures at clock and data slew 0 ps and the first load index (no load beyond the pin).",
        "Flat: constraints = the mode's own, derated = without uncertainty, bare = without derates too.",
        "",
        f"{'view':<22} {'port':<16} {'figure':<22} {'view':>9} {'constr':>9} {'derated':>9} {'bare':>9}",
    ]
    try:
        for view_path, flat_path in zip(pairs[0::2], pairs[1::2]):
            for name, port, figure, value, constraints, derated, bare in compare(view_path, flat_path):
                lines.append(f"{name:<22} {port:<16} {figure:<22} {cell(value):>9} {cell(constraints):>9} "
                             f"{cell(derated):>9} {cell(bare):>9}")
    except CompareError as error:
        print(f"FAIL {error}")
        return 1

    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
