#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# fails.py  Wiring splice on good and damaged DEF excerpts
# ------------------------------------------------------------------------------
"""Usage: fails.py WORK_FOLDER"""
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "eco", "splice_wiring.py")
PATCHED = os.path.join(HERE, "patched.def")
ROUTED = os.path.join(HERE, "routed.def")
CHANGED = os.path.join(HERE, "changed.txt")
NET = "eco_held_joined"


def read(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.read().splitlines(keepends=True)


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(lines)
    return path


def statement(lines, name):
    """Line range of a net's statement."""
    start = next(i for i, line in enumerate(lines) if line.split()[:2] == ["-", name])
    end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(";"))
    return start, end + 1


def run(folder, name, patched, routed, changed):
    out = os.path.join(folder, f"{name}.def")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, SCRIPT, patched, routed, changed, out],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def main(folder):
    os.makedirs(folder, exist_ok=True)
    patched, routed = read(PATCHED), read(ROUTED)
    passed = failed = 0

    # Good excerpts
    code, text, out = run(folder, "good", PATCHED, ROUTED, CHANGED)
    if code != 0 or not os.path.exists(out):
        print(f"splice_wiring failed on the good excerpts: {text.strip()}")
        failed += 1
    else:
        spliced = read(out)
        start, end = statement(spliced, NET)
        kept = spliced[:start] + spliced[end:]
        old_start, old_end = statement(patched, NET)
        routed_start, routed_end = statement(routed, NET)
        wanted = [patched[old_start].replace(" ;", "")] + routed[routed_start + 1:routed_end]
        if kept != patched[:old_start] + patched[old_end:] or spliced[start:end] != wanted:
            print("splice_wiring changed a line outside the wiring of the changed net")
            failed += 1
        else:
            print("splice_wiring keeps every other line and takes the routed wiring")
            passed += 1

    # Damaged excerpts
    start, end = statement(routed, NET)
    without_net = routed[:start] + routed[end:]
    unrouted = routed[:start] + [routed[start].rstrip("\n") + " ;\n"] + routed[end:]
    other_pins = list(routed)
    other_pins[start] = other_pins[start].replace(" + USE", " ( spare_c040_NAND2x1_0 B ) + USE")
    via_line = next(i for i, line in enumerate(routed) if line.startswith("VIAS "))
    other_via = routed[:via_line] + ["VIAS 2 ;\n",
                                     "    - VIA34_eco + RECT M3 ( -9 -20 ) ( 9 20 ) + RECT M4 ( -20 -12 ) ( 20 12 ) "
                                     "+ RECT V3 ( -9 -9 ) ( 9 9 ) ;\n"] + routed[via_line + 1:]
    other_via = [line.replace(" VIA34", " VIA34_eco") if line.strip().startswith("NEW") else line
                 for line in other_via]
    with open(CHANGED) as handle:
        names = handle.read()
    cases = [
        ("net_missing", PATCHED, write(folder, "net_missing_routed.def", without_net), CHANGED),
        ("net_unrouted", PATCHED, write(folder, "net_unrouted_routed.def", unrouted), CHANGED),
        ("not_in_patched", PATCHED, ROUTED, write(folder, "not_in_patched.txt", [names, "eco_held_absent\n"])),
        ("other_pins", PATCHED, write(folder, "other_pins_routed.def", other_pins), CHANGED),
        ("other_via", PATCHED, write(folder, "other_via_routed.def", other_via), CHANGED),
        ("no_routed_def", PATCHED, os.path.join(folder, "absent.def"), CHANGED),
    ]
    for name, patched_path, routed_path, changed_path in cases:
        code, text, out = run(folder, name, patched_path, routed_path, changed_path)
        line = next((l for l in text.splitlines() if l.startswith("FAIL")), "")
        if code == 0 or os.path.exists(out) or not line:
            print(f"splice_wiring passed the bad input {name}: status {code}, {text.strip()}")
            failed += 1
        else:
            print(f"splice_wiring rejects {name}: {line}")
            passed += 1

    print(f"route_changed splice: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
