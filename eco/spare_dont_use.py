#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_dont_use.py  Library cells other than the spare gates
# ------------------------------------------------------------------------------
"""Usage: spare_dont_use.py --keep CELL [--keep CELL ...] LIBERTY [LIBERTY ...]

Prints one line a cell of the Liberty files that is not kept, for synthesis
of the new cones onto the spare gates' functions alone. Exit 1 when a kept
cell is in none of the files."""

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--keep", action="append", required=True)
parser.add_argument("liberty", nargs="+")
arguments = parser.parse_args()

cells = set()
for path in arguments.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if found:
                cells.add(found.group(1))
missing = sorted(set(arguments.keep) - cells)
if missing:
    sys.exit(f"FAIL spare_dont_use: {', '.join(missing)} in none of the Liberty files")
for cell in sorted(cells - set(arguments.keep)):
    print(cell)
