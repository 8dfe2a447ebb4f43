#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# skew_plan.py  Skew plan of release 1.0 beside revision 1.1
# ------------------------------------------------------------------------------
"""Usage: skew_plan.py BEFORE.rpt AFTER.rpt [BEFORE_NAME AFTER_NAME]

Reads two reports of flow/skew_report.tcl and prints every figure of both
side by side, then the macro offsets of each corner against their bounds.
Exit 1 when a report cannot be read or the two do not hold the same items.
An item that counts registers ("worst of N") matches whatever the count,
since spare flip-flops add sinks.
"""

import re
import sys

LINE = re.compile(r"^(?P<label>.{34}) +(?P<value>-?\d+\.\d) ps(?: +(?P<rest>.*))?$")
BOUND = re.compile(r"^(?P<plan>-?\d+) \+- (?P<tolerance>\d+) +(?P<verdict>pass|FAIL)$")
LIMIT = re.compile(r"^(?P<limit><= \d+) +(?P<verdict>pass|FAIL)$")


class ReportError(Exception):
    pass


def read_report(path):
    items, sections, section = {}, [], None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        found = LINE.match(line)
        if found is None:
            section = line.strip()
            sections.append(section)
            continue
        if section is None:
            raise ReportError(f"{path}:{number}: figure before any section")
        rest = (found.group("rest") or "").strip()
        item = {"section": section, "value": float(found.group("value")), "limit": "", "verdict": "",
                "note": ""}
        for pattern in (BOUND, LIMIT):
            judged = pattern.match(rest)
            if judged:
                item["verdict"] = judged.group("verdict")
                item["limit"] = rest[:judged.start("verdict")].strip()
                if pattern is BOUND:
                    item["low"] = int(judged.group("plan")) - int(judged.group("tolerance"))
                    item["high"] = int(judged.group("plan")) + int(judged.group("tolerance"))
                break
        else:
            item["note"] = rest
        item["label"] = found.group("label").strip()
        items[re.sub(r" of \d+", " of N", item["label"])] = item
    for wanted in ("Clock trees", "Macro clock offsets", "Port register offsets"):
        if not any(name.startswith(wanted) for name in sections):
            raise ReportError(f"{path}: no section '{wanted}'")
    return items


def macro_summary(items, corner):
    offsets = {name: item for name, item in items.items()
               if item["section"].startswith("Macro") and name.endswith(f" {corner}")}
    values = [item["value"] for item in offsets.values()]
    low = min(item["low"] for item in offsets.values())
    high = max(item["high"] for item in offsets.values())
    margin = min(min(value - low, high - value) for value in values)
    return len(values), min(values), max(values), low, high, margin


def main(arguments):
    if len(arguments) not in (2, 4):
        sys.exit(__doc__)
    old_name, new_name = arguments[2:4] if len(arguments) == 4 else ("1.0", "1.1")
    arguments = arguments[:2]
    try:
        before, after = (read_report(path) for path in arguments)
    except ReportError as error:
        print(f"FAIL {error}")
        return 1
    if before.keys() != after.keys():
        for name in sorted(before.keys() - after.keys()):
            print(f"FAIL {before[name]['label']} is in {arguments[0]} only")
        for name in sorted(after.keys() - before.keys()):
            print(f"FAIL {after[name]['label']} is in {arguments[1]} only")
        return 1

    print(f"Skew plan, {old_name} ({arguments[0]}) and {new_name} ({arguments[1]}), in ps")
    section = None
    for name, item in after.items():
        if item["section"] != section:
            section = item["section"]
            print()
            print(section)
            print(f"{'':34} {old_name:>8} {new_name:>8} {'change':>7}  {'bound':<12} {new_name}")
        old = before[name]
        note = item["note"] if item["note"] == old["note"] else f"{old['note']} / {item['note']}"
        line = (f"{item['label']:34} {old['value']:8.1f} {item['value']:8.1f} {item['value'] - old['value']:+7.1f}  "
                f"{item['limit']:<12} {item['verdict'] or note}")
        print(line.rstrip())

    print()
    print("Macro offsets by corner: range and least margin to the bound")
    for corner in ("ss", "ff"):
        rows = [macro_summary(report, corner) for report in (before, after)]
        count, _, _, low, high, _ = rows[1]
        print(f"{corner.upper()}, {count} macros, bound {low} to {high} ps: "
              f"{old_name} {rows[0][1]:.1f} to {rows[0][2]:.1f} (margin {rows[0][5]:.1f}), "
              f"{new_name} {rows[1][1]:.1f} to {rows[1][2]:.1f} (margin {rows[1][5]:.1f})")

    failed = [name for name, item in after.items() if item["verdict"] == "FAIL"]
    print(f"skew_plan: {len(after)} figures, {len(failed)} outside the plan in {new_name}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
