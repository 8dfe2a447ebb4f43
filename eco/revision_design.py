#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# revision_design.py  Design description of the patched copy
# ------------------------------------------------------------------------------
"""Writes the copy's design.json with every path taken from the project root.

Usage: revision_design.py COPY OUT
"""

import json
import os
import sys


def main():
    copy, out = sys.argv[1], sys.argv[2]
    with open(os.path.join(copy, "design.json")) as handle:
        design = json.load(handle)

    def inside(path):
        return os.path.join(copy, path)

    design["files"] = [inside(path) for path in design["files"]]
    design["inc"] = [inside(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(path) for path in bench["files"]]
    bench["inc"] = [inside(path) for path in bench["inc"]]
    bench["data"] = [inside(path) for path in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    with open(out + ".tmp", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(out + ".tmp", out)


if __name__ == "__main__":
    main()
