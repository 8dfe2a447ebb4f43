#!/usr/bin/env python3
"""Usage: make_fixture.py REPORT.json SKEW.rpt FOLDER

Writes FOLDER/report.json, a sign-off report cut down to its name, verdict,
ir check and the figures that flow/datasheet_figures.py reads, and
FOLDER/skew.rpt, a copy of the skew report. The committed fixtures were
written by this script from grade sign-off 01r's report and the grade's
skew report; tests/datasheet_figures/fails.py damages them."""
import json
import shutil
import sys

FIGURES = ["power_mw", "macro_power_mw", "ir_drop_pct", "ir_drop_mv"] + [
    f"clock_arrival_{clock}_func_{corner}_ns" for clock in ("clk_dsp", "hclk") for corner in ("SS", "FF")]


def main(report_path, skew_path, folder):
    with open(report_path) as handle:
        report = json.load(handle)
    cut = {"name": report["name"], "verdict": report["verdict"],
           "checks": {"ir": report["checks"]["ir"]},
           "figures": {name: report["figures"][name] for name in FIGURES}}
    with open(f"{folder}/report.json", "w") as handle:
        json.dump(cut, handle, indent=1)
        handle.write("\n")
    shutil.copyfile(skew_path, f"{folder}/skew.rpt")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
