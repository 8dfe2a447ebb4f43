#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# datasheet_figures.py  Drop, power and clock figures of a datasheet, generated
# ------------------------------------------------------------------------------
"""Usage: datasheet_figures.py --run RUN --report REPORT.json --skew SKEW.rpt
                             [--compare REPORT.json --compare-name NAME] --out FILE

Writes the drop table, the power figures and the clock table of a
datasheet as reStructuredText, between '.. begin NAME' and '.. end NAME'
markers (drop, power, clocks, compare), from a whole sign-off run's
report.json (its ir check and its figures) and the skew report of the same
layout (flow/skew_report.tcl). --compare names the report of the layout
that the datasheet's block replaces, whose power and port-budget arrivals
are set beside this one's.

Every figure must be found: a missing report, check, item or line, or a
line that does not parse, stops the script with a FAIL line and status 1,
and nothing is written."""

import argparse
import hashlib
import json
import os
import re
import sys


class Missing(Exception):
    pass


def fail(text):
    raise Missing(text)


def load_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{path} does not parse: {error}")
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"report of {report['name']} has no figure {name}")
    return float(value)


DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)$")


def drops(report):
    check = report["checks"].get("ir")
    if not check or check.get("status") != "pass":
        fail(f"report of {report['name']}: the ir check is missing or did not pass")
    found = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        text = DROP.match(item.get("text", ""))
        if not text:
            fail(f"report of {report['name']}: ir item {item.get('name')} does not parse: {item.get('text')!r}")
        found[match.group(1)] = tuple(float(text.group(i)) for i in (1, 2, 3))
    for rail in ("VDD", "VSS"):
        if rail not in found:
            fail(f"report of {report['name']}: ir check has no drop/{rail} item")
    return found


SKEW_LINE = re.compile(r"^(\S+) (ss|ff) (mean|insertion|skew)\s+(-?[0-9.]+) ps")
MACRO_LINE = re.compile(r"^(u_\S+) (ss|ff)\s+(-?[0-9.]+) ps\s+(-?[0-9.]+) \+- ([0-9.]+)\s+(pass|FAIL)$")
PORT_LINE = re.compile(r"^(\S+) (ss|ff) worst of (\d+)\s+(-?[0-9.]+) ps\s+(-?[0-9.]+) \+- ([0-9.]+)\s+(pass|FAIL)$")
LIMIT = re.compile(r"<= ([0-9.]+)")


def skew_report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    trees, limits, macros, ports = {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line[0].isupper():
                continue  # a heading
            match = SKEW_LINE.match(line)
            if match:
                clock, corner, kind, value = match.group(1), match.group(2), match.group(3), float(match.group(4))
                trees[(clock, corner, kind)] = value
                limit = LIMIT.search(line)
                if limit:
                    limits[(clock, kind)] = float(limit.group(1))
                continue
            match = MACRO_LINE.match(line)
            if match:
                macros.setdefault(match.group(2), []).append(
                    (float(match.group(3)), float(match.group(4)), float(match.group(5))))
                continue
            match = PORT_LINE.match(line)
            if match:
                ports[(match.group(1), match.group(2))] = (
                    int(match.group(3)), float(match.group(4)), float(match.group(5)), float(match.group(6)))
                continue
            fail(f"{path}:{number}: line does not parse: {line!r}")
    for clock in ("clk_dsp", "hclk"):
        for corner in ("ss", "ff"):
            for kind in ("mean", "insertion", "skew"):
                if (clock, corner, kind) not in trees:
                    fail(f"{path}: no line '{clock} {corner} {kind}'")
            if (clock, corner) not in ports:
                fail(f"{path}: no port register line for {clock} at {corner}")
    for corner in ("ss", "ff"):
        if not macros.get(corner):
            fail(f"{path}: no macro offset at {corner}")
    for kind in ("insertion", "skew"):
        if ("clk_dsp", kind) not in limits:
            fail(f"{path}: no limit on clk_dsp {kind}")
    return trees, limits, macros, ports


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()[:16]


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines.extend("     - " + cell for cell in row[1:])
    return lines


def section(name, lines):
    return [f".. begin {name}", ""] + lines + ["", f".. end {name}", ""]


def write(arguments):
    report = load_report(arguments.report)
    if str(report["verdict"]).upper() != "PASS":
        fail(f"{arguments.report}: verdict is {report['verdict']}, not pass")
    rails = drops(report)
    trees, limits, macros, ports = skew_report(arguments.skew)
    power = figure(report, "power_mw")
    macro_power = figure(report, "macro_power_mw")
    arrivals = {(clock, corner): figure(report, f"clock_arrival_{clock}_func_{corner}_ns") * 1000.0
                for clock in ("clk_dsp", "hclk") for corner in ("SS", "FF")}
    # The supply at TT follows from the drop in mV against its share.
    supply_mv = figure(report, "ir_drop_mv") / figure(report, "ir_drop_pct") * 100.0
    compare = None
    if arguments.compare:
        compare = load_report(arguments.compare)
        if str(compare["verdict"]).upper() != "PASS":
            fail(f"{arguments.compare}: verdict is {compare['verdict']}, not pass")

    out = [".. ----------------------------------------------------------------------------",
           f".. Generated by flow/datasheet_figures.py from {arguments.run}; do not edit.",
           f"..   {arguments.report} (sign-off of {report['name']}, sha256 {digest(arguments.report)})",
           f"..   {arguments.skew} (sha256 {digest(arguments.skew)})"]
    if compare:
        out.append(f"..   {arguments.compare} (sign-off of {compare['name']}, sha256 {digest(arguments.compare)})")
    out += [".. ----------------------------------------------------------------------------", ""]

    rows = []
    for rail in ("VDD", "VSS"):
        pct, limit, mv = rails[rail]
        limit_mv = limit / 100.0 * supply_mv
        rows.append([rail, f"{pct:.2f}% ({mv:.1f} mV)", f"{limit:g}% ({limit_mv:.1f} mV)",
                     f"{limit - pct:.2f}% ({limit_mv - mv:.1f} mV)"])
    out += section("drop", [
        f"The drop on the workload's power at TT ({supply_mv / 1000.0:.2f} V), with the feed points as ideal "
        f"sources ({arguments.run}), is listed below.", ""] +
        table([16, 28, 28, 28], ["Rail", "Block's drop at TT", "Limit for the whole path", "Left to the top's grid"],
              rows))

    current_ma = power / (supply_mv / 1000.0)
    text = (f"The block draws {power:.1f} mW at TT on the workload ({arguments.run}), so the top's grid must "
            f"carry about {current_ma:.0f} mA into the feed points of each instance. Of that power, "
            f"{macro_power:.1f} mW is the macros'.")
    out += section("power", [text])

    def span(values):
        low, high = min(values), max(values)
        return f"{low:.1f} to {high:.1f} ps"

    def allowed(corner):
        targets = sorted({(t, w) for _, t, w in macros[corner]})
        return ", ".join(f"{t:g} +- {w:g}" for t, w in targets)

    rows = [
        ["clk_dsp mean arrival of the port budgets", f"{arrivals[('clk_dsp', 'SS')]:.1f} ps",
         f"{arrivals[('clk_dsp', 'FF')]:.1f} ps", ""],
        ["hclk mean arrival of the port budgets", f"{arrivals[('hclk', 'SS')]:.1f} ps",
         f"{arrivals[('hclk', 'FF')]:.1f} ps", ""],
        ["clk_dsp mean register arrival, skew report", f"{trees[('clk_dsp', 'ss', 'mean')]:.1f} ps",
         f"{trees[('clk_dsp', 'ff', 'mean')]:.1f} ps", ""],
        ["clk_dsp insertion delay, latest register", f"{trees[('clk_dsp', 'ss', 'insertion')]:.1f} ps",
         f"{trees[('clk_dsp', 'ff', 'insertion')]:.1f} ps", f"{limits[('clk_dsp', 'insertion')]:g} ps"],
        ["clk_dsp skew among registers", f"{trees[('clk_dsp', 'ss', 'skew')]:.1f} ps",
         f"{trees[('clk_dsp', 'ff', 'skew')]:.1f} ps", f"{limits[('clk_dsp', 'skew')]:g} ps"],
        [f"Macro offsets, {len(macros['ss'])} macros", span([v for v, _, _ in macros["ss"]]),
         span([v for v, _, _ in macros["ff"]]), f"{allowed('ss')} (SS), {allowed('ff')} (FF)"],
    ]
    for clock in ("clk_dsp", "hclk"):
        count, ss, target, width = ports[(clock, "ss")]
        rows.append([f"{clock} port registers against the mean, worst of {count}", f"{ss:.1f} ps",
                     f"{ports[(clock, 'ff')][1]:.1f} ps", f"{target:g} +- {width:g} ps"])
    out += section("clocks", [
        f"The arrivals, midway between early and late and counted from the edge at the clock pin, are listed "
        f"below. The first two rows come from the clocks check of {arguments.run}, the others from the skew "
        f"report of the same layout.", ""] +
        table([52, 16, 16, 16], ["Figure", "SS", "FF", "Limit"], rows))

    if compare:
        name = arguments.compare_name or compare["name"]
        other = {(clock, corner): figure(compare, f"clock_arrival_{clock}_func_{corner}_ns") * 1000.0
                 for clock in ("clk_dsp", "hclk") for corner in ("SS", "FF")}
        other_power = figure(compare, "power_mw")
        text = (f"Against {name}: {power:.1f} mW against {other_power:.1f} mW at TT; the port budgets' mean "
                f"arrival of clk_dsp is {arrivals[('clk_dsp', 'SS')] - other[('clk_dsp', 'SS')]:+.1f} ps at SS "
                f"and {arrivals[('clk_dsp', 'FF')] - other[('clk_dsp', 'FF')]:+.1f} ps at FF, and hclk's "
                f"{arrivals[('hclk', 'SS')] - other[('hclk', 'SS')]:+.1f} ps and "
                f"{arrivals[('hclk', 'FF')] - other[('hclk', 'FF')]:+.1f} ps (a plus sign is later).")
        out += section("compare", [text])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("Usage: ")[1])
    parser.add_argument("--run", required=True, help="the run that made the reports, such as 'grade sign-off 02'")
    parser.add_argument("--report", required=True)
    parser.add_argument("--skew", required=True)
    parser.add_argument("--compare")
    parser.add_argument("--compare-name")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        text = write(arguments)
    except Missing as error:
        print(f"FAIL datasheet_figures: {error}")
        return 1
    with open(arguments.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".tmp", arguments.out)
    print(f"datasheet_figures: wrote {arguments.out} from {arguments.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
