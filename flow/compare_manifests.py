#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_manifests.py  Files of a hand-off set against a recorded manifest
# ------------------------------------------------------------------------------
"""Usage: compare_manifests.py RECORDED NEW [NAME]
       compare_manifests.py --record MANIFEST OUT

Both manifests are written by flow/manifest.py. Every file must be in both,
with the same size and SHA-256; the run and the commit columns may differ.
A GDS stores the time it was written in each library and structure header,
so a GDS is compared by the SHA-256 of its records with those dates set to
zero, which --record appends to the recorded manifest as a "# dateless"
line. Prints a FAIL line for each difference and exits 1 on any."""

import hashlib
import os
import struct
import sys

BGNLIB, BGNSTR = 0x01, 0x05


def dateless_sha256(path):
    """SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    while at < len(data):
        if at + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {at}")
        length, kind = struct.unpack(">HB", data[at:at + 3])
        if length < 4 or at + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {at}")
        record = data[at:at + length]
        if kind in (BGNLIB, BGNSTR):
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        at += length
    return digest.hexdigest()


def entries(path):
    found, dateless = {}, {}
    if not os.path.isfile(path):
        sys.exit(f"FAIL compare_manifests: {path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("# dateless ") and len(fields) == 4:
                dateless[fields[2]] = fields[3]
                continue
            if not line.strip() or line.startswith("#"):
                continue
            if len(fields) != 5:
                sys.exit(f"FAIL compare_manifests: {path}:{number}: not path, run, commit, bytes, sha256")
            found[fields[0]] = (fields[3], fields[4])
    if not found:
        sys.exit(f"FAIL compare_manifests: {path} lists no file")
    return found, dateless


def record(manifest, out):
    found, _ = entries(manifest)
    folder = os.path.dirname(os.path.abspath(manifest))
    with open(manifest) as handle:
        text = handle.read()
    for path in sorted(found):
        if path.endswith(".gds"):
            text += f"# dateless {path} {dateless_sha256(os.path.join(folder, path))}\n"
    with open(out, "w") as handle:
        handle.write(text)
    return 0


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "--record":
        return record(arguments[1], arguments[2])
    if len(arguments) not in (2, 3):
        sys.exit(__doc__)
    (recorded, dateless), (new, _) = entries(arguments[0]), entries(arguments[1])
    folder = os.path.dirname(os.path.abspath(arguments[1]))
    name = arguments[2] if len(arguments) == 3 else arguments[1]
    failed = 0
    for path in sorted(set(recorded) | set(new)):
        if path not in new:
            print(f"FAIL {path}: missing from {arguments[1]}")
        elif path not in recorded:
            print(f"FAIL {path}: not in the recorded manifest")
        elif recorded[path] == new[path]:
            continue
        elif path in dateless and recorded[path][0] == new[path][0]:
            try:
                digest = dateless_sha256(os.path.join(folder, path))
            except (OSError, ValueError) as error:
                print(f"FAIL {path}: {error}")
            else:
                if digest == dateless[path]:
                    print(f"note: {path} equals the recorded one but for the GDS dates")
                    continue
                print(f"FAIL {path}: dateless sha256 {digest[:16]}..., recorded {dateless[path][:16]}...")
        else:
            print(f"FAIL {path}: {new[path][0]} bytes, sha256 {new[path][1][:16]}..., "
                  f"recorded {recorded[path][0]} bytes, {recorded[path][1][:16]}...")
        failed += 1
    print(f"compare_manifests: {name}: {len(recorded) - failed} of {len(recorded)} recorded files equal, "
          f"{failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
