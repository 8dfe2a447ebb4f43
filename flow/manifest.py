# ------------------------------------------------------------------------------
# manifest.py  Manifest of the hand-off set with run, commit and checksum
# ------------------------------------------------------------------------------
"""Usage: manifest.py FOLDER RUN

Writes FOLDER/MANIFEST, one line a file under FOLDER: its path, the run and
the commit it comes from, its size and its SHA-256. The commit is the
checked-out one, marked dirty when the work tree differs from it."""

import hashlib
import os
import subprocess
import sys

NAME = "MANIFEST"


def commit_of(root):
    head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "-C", root, "status", "--porcelain"],
                            capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files_under(folder):
    found = []
    for base, _, names in os.walk(folder):
        for name in names:
            path = os.path.relpath(os.path.join(base, name), folder)
            if path != NAME and not name.endswith(".tmp"):
                found.append(path)
    return sorted(found)


def main(arguments):
    if len(arguments) != 2:
        sys.exit(__doc__)
    folder, run = arguments
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    commit = commit_of(root)

    lines = [
        "# MANIFEST  Hand-off set of cdcs, written by flow/manifest.py",
        f"# run {run}",
        f"# commit {commit}",
        "# path  run  commit  bytes  sha256",
    ]
    for path in files_under(folder):
        full = os.path.join(folder, path)
        lines.append(f"{path}  {run}  {commit}  {os.path.getsize(full)}  {checksum(full)}")
    with open(os.path.join(folder, NAME + ".tmp"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(os.path.join(folder, NAME + ".tmp"), os.path.join(folder, NAME))
    print(f"manifest: {len(lines) - 4} files, run {run}, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
