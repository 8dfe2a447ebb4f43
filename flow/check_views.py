# ------------------------------------------------------------------------------
# check_views.py  Pins of the block's views against the RTL ports
# ------------------------------------------------------------------------------
"""Usage: check_views.py RTL TOP LEF [LIBERTY ...]

Every port bit of TOP in RTL must be a pin of the LEF abstract and of each
Liberty view, with the same direction, and no other signal pin may stand
there. The LEF must also hold the supply pins VDD and VSS with shapes. A
view's library is named TOP_MODE_CORNER. A func view may hold no arc to
scan_out, which func cuts, and an SS or FF view must call its figures
through the macros estimates in its comment."""

import os
import re
import sys

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DECLARATION = re.compile(
    r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?"
    r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")


class ViewError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise ViewError(f"{path} is empty")
    with open(path) as handle:
        return handle.read()


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError("unbalanced parentheses in the module header")


# ------------------------------------------------------------------------------
# RTL ports
# ------------------------------------------------------------------------------
def rtl_ports(path, top):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    match = re.search(rf"\bmodule\s+{top}\b\s*", text)
    if match is None:
        raise ViewError(f"{path}: no module {top}")
    at = match.end()
    if text.startswith("#", at):
        at = closing(text, text.index("(", at))
    at = text.index("(", at)
    header = text[at + 1:closing(text, at) - 1]

    ports = {}
    direction, bits = None, None
    for entry in header.split(","):
        entry = " ".join(entry.split())
        found = DECLARATION.fullmatch(entry)
        if found is None:
            raise ViewError(f"{path}: can't read the port declaration '{entry}'")
        if found.group(1):
            direction = found.group(1)
            high, low = found.group(2), found.group(3)
            bits = None if high is None else range(min(int(high), int(low)), max(int(high), int(low)) + 1)
        elif direction is None:
            raise ViewError(f"{path}: port '{entry}' has no direction")
        name = found.group(4)
        names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
        for bit in names:
            ports[bit] = direction
    if not ports:
        raise ViewError(f"{path}: module {top} has no ports")
    return ports


# ------------------------------------------------------------------------------
# LEF pins
# ------------------------------------------------------------------------------
def lef_pins(path, top):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    macro = re.search(rf"^\s*MACRO\s+{top}\s*$(.*?)^\s*END\s+{top}\s*$", text, flags=re.M | re.S)
    if macro is None:
        raise ViewError(f"{path}: no complete MACRO {top}")
    body = macro.group(1)
    if not re.search(r"^\s*SYMMETRY\s+X\s+Y\s*;", body, flags=re.M):
        raise ViewError(f"{path}: MACRO {top} does not allow mirroring (SYMMETRY X Y)")

    blocks = list(re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S))
    statements = re.findall(r"^\s*PIN\s", body, flags=re.M)
    if len(blocks) != len(statements):
        raise ViewError(f"{path}: {len(statements)} PIN statements but {len(blocks)} complete pin blocks")

    pins = {}
    for block in blocks:
        name, inside = block.group(1), block.group(2)
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", inside)
        use = re.search(r"\bUSE\s+(\w+)\s*;", inside)
        shapes = len(re.findall(r"\b(?:RECT|POLYGON)\b", inside))
        if name in pins:
            raise ViewError(f"{path}: pin {name} stands twice")
        pins[name] = (direction.group(1).lower() if direction else None,
                      use.group(1).upper() if use else "SIGNAL", shapes)
    return pins


# ------------------------------------------------------------------------------
# Liberty pins
# ------------------------------------------------------------------------------
def liberty_pins(path, top, problems=None):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    if text.count("{") != text.count("}"):
        raise ViewError(f"{path}: braces do not balance, the file is cut short")
    cell = re.search(rf'\bcell\s*\(\s*"?{top}"?\s*\)\s*{{', text)
    if cell is None:
        raise ViewError(f"{path}: no cell {top}")
    if not re.search(r"\btiming\s*\(\s*\)", text[cell.end():]):
        raise ViewError(f"{path}: cell {top} has no timing arc")

    pins = {}
    arcs = {}
    pattern = r'(?<!\w)pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*{\s*(?:direction\s*:\s*(\w+)\s*;)?'
    found_pins = list(re.finditer(pattern, text[cell.end():]))
    for index, found in enumerate(found_pins):
        if found.group(2) is None:
            raise ViewError(f"{path}: pin {found.group(1)} does not give its direction first")
        pins[found.group(1)] = found.group(2)
        end = found_pins[index + 1].start() if index + 1 < len(found_pins) else len(text) - cell.end()
        arcs[found.group(1)] = len(re.findall(r"\btiming\s*\(\s*\)", text[cell.end() + found.end():cell.end() + end]))

    if problems is not None:
        library = re.search(r'\blibrary\s*\(\s*"?(\w+)"?\s*\)', text)
        name = library.group(1) if library else ""
        view = re.fullmatch(rf"{top}_(func|shift)_(ss|tt|ff)", name)
        if view is None:
            problems.append(f"{path}: library '{name}' is not named {top}_MODE_CORNER")
            return pins
        mode, corner = view.groups()
        if mode == "func":
            for pin in sorted(name for name in arcs if name.startswith("scan_out") and arcs[name]):
                problems.append(f"{path}: func view has {arcs[pin]} arcs to {pin}, which func cuts")
        comment = re.search(r'\bcomment\s*:\s*"([^"]*)"', text)
        if corner != "tt" and (comment is None or "estimate" not in comment.group(1)):
            problems.append(f"{path}: {corner.upper()} view does not call the macros' figures estimates")
    return pins


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
def compare(label, ports, pins, problems):
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(ports) & set(pins) if pins[name] != ports[name])
    for name in missing:
        problems.append(f"{label}: port {name} has no pin")
    for name in extra:
        problems.append(f"{label}: pin {name} is no port of the RTL")
    for name in turned:
        problems.append(f"{label}: pin {name} is {pins[name]}, the port is {ports[name]}")


def main(arguments):
    if len(arguments) < 3:
        sys.exit(__doc__)
    rtl, top, lef, *libraries = arguments

    problems = []
    try:
        ports = rtl_ports(rtl, top)
    except ViewError as error:
        print(f"FAIL {error}")
        return 1
    print(f"{rtl}: {len(ports)} port bits of {top}")

    try:
        pins = lef_pins(lef, top)
        signals = {name: pin[0] for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
        compare(lef, ports, signals, problems)
        for name, (direction, use, shapes) in sorted(pins.items()):
            if shapes == 0:
                problems.append(f"{lef}: pin {name} has no shape")
        for name, use in SUPPLIES.items():
            if name not in pins:
                problems.append(f"{lef}: supply pin {name} is missing")
            elif pins[name][1] != use:
                problems.append(f"{lef}: supply pin {name} has USE {pins[name][1]}, not {use}")
        supplies = [name for name, pin in pins.items() if pin[1] in ("POWER", "GROUND")]
        for name in sorted(set(supplies) - set(SUPPLIES)):
            problems.append(f"{lef}: supply pin {name} is not VDD or VSS")
        print(f"{lef}: {len(signals)} signal pins, supply pins {', '.join(sorted(supplies)) or 'none'}")
    except ViewError as error:
        problems.append(str(error))

    for library in libraries:
        try:
            pins = liberty_pins(library, top, problems)
            compare(library, ports, pins, problems)
            print(f"{library}: {len(pins)} pins")
        except ViewError as error:
            problems.append(str(error))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print(f"check_views: {len(problems)} problem{'s' if len(problems) > 1 else ''} found")
        return 1
    print(f"check_views: every view has exactly the {len(ports)} port bits of {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
