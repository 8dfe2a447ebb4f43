# ------------------------------------------------------------------------------
# check_handoff.py  Completeness of the hand-off set and its views' pins
# ------------------------------------------------------------------------------
"""Usage: check_handoff.py FOLDER RTL TOP

Every file of the set must stand in FOLDER, not empty, and the manifest must
list exactly these with a run, a commit and the right checksum. The views
and both netlists must carry exactly the RTL's ports, and each report must
hold its sections."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402
import manifest  # noqa: E402

VIEWS = ["func_ss", "func_tt", "func_ff", "shift_ss", "shift_ff"]
TIMING = ["func_ss", "func_ff", "shift_ss", "shift_ff"]

FILES = (
    ["database/cdcs.odb", "database/cdcs.def", "gds/cdcs.gds", "lef/cdcs.lef",
     "netlist/cdcs.v", "netlist/cdcs_pg.v", "spef/cdcs.spef",
     "sdc/cdcs_func.sdc", "sdc/cdcs_shift.sdc",
     "reports/skew.rpt", "reports/hold_area.rpt", "reports/vt_share.rpt",
     "reports/views_vs_flat.rpt"]
    + [f"lib/cdcs_{view}.lib" for view in VIEWS]
    + [f"reports/timing_{view}.rpt" for view in TIMING])

# Lines that each report must hold, so a report cut short fails.
REPORT_LINES = {
    "reports/skew.rpt": [r"^Clock trees", r"^Macro clock offsets", r"^Port register offsets"],
    "reports/hold_area.rpt": [r"^hold_area: \d+ buffers, .* pass$"],
    "reports/vt_share.rpt": [r"^vt_share: \d+ cells, .* pass$"],
    "reports/views_vs_flat.rpt": [rf"^cdcs_{view}\.lib .* minimum_period " for view in VIEWS],
}
TIMING_LINES = [r"^Setup WNS +-?[0-9.]+ ps", r"^Hold WNS +-?[0-9.]+ ps", r"period_min = ",
                r"^Worst path of each path group", r"^Port paths, coefficient link outputs",
                r"^Port paths, block-start strobe inputs", r"^Port paths, AHB-Lite inputs",
                r"^Port paths, AHB-Lite outputs", r"^Max-delay paths"]


# ------------------------------------------------------------------------------
# Netlist ports
# ------------------------------------------------------------------------------
def netlist_ports(path, top):
    text = check_views.read_text(path)
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S)
    if module is None:
        raise check_views.ViewError(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            name = name.lstrip("\\")
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


# ------------------------------------------------------------------------------
# Manifest
# ------------------------------------------------------------------------------
def check_manifest(folder, problems):
    path = os.path.join(folder, manifest.NAME)
    text = check_views.read_text(path)
    listed = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"[0-9a-f]{64}", fields[4]) or not fields[3].isdigit():
            problems.append(f"{path}:{number}: can't read '{line}'")
            continue
        name, run, commit, size, digest = fields
        if not re.fullmatch(r"[0-9a-f]{40}(-dirty)?", commit):
            problems.append(f"{path}:{number}: {name} has no commit")
        listed[name] = (run, int(size), digest)

    present = set(manifest.files_under(folder))
    for name in sorted(set(listed) - present):
        problems.append(f"{path}: lists {name}, which is not in the set")
    for name in sorted(present - set(listed)):
        problems.append(f"{path}: does not list {name}")
    for name in sorted(set(listed) & present):
        full = os.path.join(folder, name)
        run, size, digest = listed[name]
        if os.path.getsize(full) != size or manifest.checksum(full) != digest:
            problems.append(f"{path}: checksum of {name} does not match")
    runs = {entry[0] for entry in listed.values()}
    if len(runs) > 1:
        problems.append(f"{path}: files come from several runs: {', '.join(sorted(runs))}")
    return len(listed)


def check_reports(folder, problems):
    wanted = dict(REPORT_LINES)
    for view in TIMING:
        wanted[f"reports/timing_{view}.rpt"] = TIMING_LINES
    for name, patterns in sorted(wanted.items()):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            text = handle.read()
        for pattern in patterns:
            if not re.search(pattern, text, flags=re.M):
                problems.append(f"{path}: no line matches '{pattern}'")
    skew = os.path.join(folder, "reports/skew.rpt")
    if os.path.isfile(skew):
        with open(skew) as handle:
            failed = [line for line in handle if line.rstrip().endswith("FAIL")]
        for line in failed:
            problems.append(f"{skew}: {line.strip()}")


def main(arguments):
    if len(arguments) != 3:
        sys.exit(__doc__)
    folder, rtl, top = arguments
    problems = []

    for name in FILES:
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{path} is empty")
    if os.path.isdir(folder):
        for name in sorted(set(manifest.files_under(folder)) - set(FILES)):
            problems.append(f"{os.path.join(folder, name)} is no part of the set")

    try:
        count = check_manifest(folder, problems)
        print(f"{folder}/{manifest.NAME}: {count} files listed")
    except check_views.ViewError as error:
        problems.append(str(error))
    check_reports(folder, problems)

    try:
        ports = check_views.rtl_ports(rtl, top)
    except check_views.ViewError as error:
        print(f"FAIL {error}")
        return 1

    lef = os.path.join(folder, "lef/cdcs.lef")
    libraries = [os.path.join(folder, f"lib/cdcs_{view}.lib") for view in VIEWS]
    libraries = [path for path in libraries if os.path.isfile(path)]
    if os.path.isfile(lef):
        try:
            pins = check_views.lef_pins(lef, top)
            signals = {name: pin[0] for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
            check_views.compare(lef, ports, signals, problems)
        except check_views.ViewError as error:
            problems.append(str(error))
    for library in libraries:
        try:
            check_views.compare(library, ports, check_views.liberty_pins(library, top, problems), problems)
        except check_views.ViewError as error:
            problems.append(str(error))

    supplies = {"VDD": "inout", "VSS": "inout"}
    for name, extra in (("netlist/cdcs.v", {}), ("netlist/cdcs_pg.v", supplies)):
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            continue
        try:
            check_views.compare(path, {**ports, **extra}, netlist_ports(path, top), problems)
        except check_views.ViewError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_handoff: {len(problems)} problem{'s' if len(problems) > 1 else ''} found")
        return 1
    print(f"check_handoff: {len(FILES)} files, each view and netlist with exactly the {len(ports)} port bits of {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
