#!/usr/bin/env python3
"""Usage: fails.py WORK_FOLDER

Runs flow/datasheet_figures.py on the committed fixtures, which must pass,
then on damaged copies, each of which must fail with a FAIL line and write
nothing: the VSS drop item removed, a drop item that does not parse, a
verdict of FAIL, the power figure removed, the clk_dsp skew line removed
from the skew report, a line of the skew report that does not parse, and a
missing report. Exits 1 if any case went the wrong way."""
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "flow", "datasheet_figures.py")


def run(folder, name, report, skew):
    out = os.path.join(folder, f"{name}.rst")
    if os.path.exists(out):
        os.remove(out)
    result = subprocess.run([sys.executable, SCRIPT, "--run", "fixture", "--report", report, "--skew", skew,
                             "--compare", report, "--out", out], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, os.path.exists(out)


def main(folder):
    os.makedirs(folder, exist_ok=True)
    good_report = os.path.join(HERE, "report.json")
    good_skew = os.path.join(HERE, "skew.rpt")
    with open(good_report) as handle:
        report = json.load(handle)
    with open(good_skew) as handle:
        skew = handle.read()
    status = 0
    code, text, written = run(folder, "good", good_report, good_skew)
    if code != 0 or not written:
        print(f"datasheet_figures failed on the good fixtures: {text.strip()}")
        status = 1
    else:
        print("datasheet_figures passes the good fixtures")

    def damaged_report(change):
        copy = json.loads(json.dumps(report))
        change(copy)
        path = os.path.join(folder, "report.json")
        with open(path, "w") as handle:
            json.dump(copy, handle)
        return path

    def damaged_skew(change):
        path = os.path.join(folder, "skew.rpt")
        with open(path, "w") as handle:
            handle.write(change(skew))
        return path

    def drop_item(copy, rail):
        copy["checks"]["ir"]["items"] = [i for i in copy["checks"]["ir"]["items"] if i["name"] != f"drop/{rail}"]

    def garble_item(copy):
        copy["checks"]["ir"]["items"][0]["text"] = "1.6 percent"

    cases = [
        ("no_vss_item", lambda: damaged_report(lambda c: drop_item(c, "VSS")), lambda: good_skew),
        ("garbled_item", lambda: damaged_report(garble_item), lambda: good_skew),
        ("verdict_fail", lambda: damaged_report(lambda c: c.update(verdict="FAIL")), lambda: good_skew),
        ("no_power", lambda: damaged_report(lambda c: c["figures"].pop("power_mw")), lambda: good_skew),
        ("no_skew_line", lambda: good_report,
         lambda: damaged_skew(lambda t: "".join(l for l in t.splitlines(True) if not l.startswith("clk_dsp ss skew")))),
        ("unparsed_line", lambda: good_report, lambda: damaged_skew(lambda t: t + "clk_dsp ss something 1.0\n")),
        ("missing_report", lambda: os.path.join(folder, "absent.json"), lambda: good_skew),
    ]
    for name, report_path, skew_path in cases:
        code, text, written = run(folder, name, report_path(), skew_path())
        line = next((l for l in text.splitlines() if l.startswith("FAIL")), "")
        if code == 0 or written or not line:
            print(f"datasheet_figures passed the bad input {name}: status {code}, {text.strip()}")
            status = 1
        else:
            print(f"datasheet_figures rejects {name}: {line}")
    return status


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
