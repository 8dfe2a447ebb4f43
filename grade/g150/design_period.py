#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_period.py  The grade's clk_dsp period in its design description
# ------------------------------------------------------------------------------
"""Copies a design.json with clk_dsp's period and target set to the grade's.

Usage: design_period.py IN OUT [PERIOD_NS]
"""

import json
import os
import sys


def main():
    source, out = sys.argv[1], sys.argv[2]
    period = float(sys.argv[3]) if len(sys.argv) > 3 else 0.667
    with open(source) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_dsp"]
    if len(clocks) != 1:
        sys.exit(f"FAIL design_period: {source} has {len(clocks)} clk_dsp entries")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    with open(out + ".tmp", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".tmp", out)


if __name__ == "__main__":
    main()
