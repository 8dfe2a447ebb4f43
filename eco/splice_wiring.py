#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# splice_wiring.py  Changed nets' wiring into the patched DEF
# ------------------------------------------------------------------------------
"""Writes the final DEF of a metal-only ECO.

Each changed net keeps its statement from the patched DEF, and its wiring is
taken from the DEF that eco/route_changed.tcl routed. Every other line of the
patched DEF is copied as it stands. Nothing is written when a check fails.

Usage: splice_wiring.py PATCHED.def ROUTED.def CHANGED.txt FINAL.def
"""

import argparse
import os
import re
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def read_lines(path):
    # Latin-1 with no newline translation gives back every byte as read.
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")


def section(lines, name, path):
    """Line range of a section's statements, without its opening and END lines."""
    start = end = None
    for index, line in enumerate(lines):
        words = line.split()
        if start is None and words[:1] == [name]:
            start = index
        elif start is not None and words == ["END", name]:
            end = index
            break
    if start is None or end is None:
        raise DefError(f"{path} has no complete {name} section")
    return start + 1, end


def statements(lines, first, last, path):
    """Name of each statement with its line range, in order."""
    found = {}
    index = first
    while index < last:
        words = lines[index].split()
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{path} line {index + 1} starts no statement: {lines[index].strip()[:80]}")
        name, start = words[1], index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= last:
                raise DefError(f"{path}: statement of {name} at line {start + 1} does not end")
        found[name] = (start, index + 1)
        index += 1
    return found


def split_wiring(lines, name, path):
    """Header lines of a net statement, and its wiring lines (empty when unrouted)."""
    for index, line in enumerate(lines):
        text = line.strip()
        if index > 0 and text.startswith(WIRING):
            return lines[:index], lines[index:]
        if any(keyword in text for keyword in WIRING):
            raise DefError(f"{path}: wiring of {name} starts inside line {index + 1} of its statement")
    return lines, []


def header_terms(lines):
    text = "".join(lines).rstrip().removesuffix(";")
    connections = sorted(CONNECTION.findall(text))
    rest = CONNECTION.sub(" ", text).split()
    return connections, rest


# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

def read_changed(path):
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle]
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    names = [name for name in names if name and not name.startswith("#")]
    if not names:
        raise DefError(f"{path} names no net")
    return names


def via_definitions(lines, path):
    first, last = section(lines, "VIAS", path)
    return {name: "".join(lines[start:end]) for name, (start, end) in statements(lines, first, last, path).items()}


def splice(patched_path, routed_path, changed_path):
    names = read_changed(changed_path)
    patched = read_lines(patched_path)
    routed = read_lines(routed_path)

    first, last = section(patched, "NETS", patched_path)
    patched_nets = statements(patched, first, last, patched_path)
    first, last = section(routed, "NETS", routed_path)
    routed_nets = statements(routed, first, last, routed_path)
    patched_vias = via_definitions(patched, patched_path)
    routed_vias = via_definitions(routed, routed_path)

    errors = []
    replaced = {}
    for name in names:
        if name not in patched_nets:
            errors.append(f"changed net {name} is not among the nets of {patched_path}")
            continue
        if name not in routed_nets:
            errors.append(f"changed net {name} is missing from the nets of {routed_path}")
            continue
        start, end = patched_nets[name]
        header, _ = split_wiring(patched[start:end], name, patched_path)
        start, end = routed_nets[name]
        routed_header, wiring = split_wiring(routed[start:end], name, routed_path)
        connections, rest = header_terms(header)
        if header_terms(routed_header) != (connections, rest):
            errors.append(f"changed net {name} has other connections or options in {routed_path}")
            continue
        if not wiring:
            if len(connections) > 1:
                errors.append(f"changed net {name} is unrouted in {routed_path}")
            continue
        # Vias that the routed DEF defines itself must be defined alike in the
        # patched DEF, whose VIAS section is kept as it is.
        for word in set("".join(wiring).split()):
            if word in routed_vias and routed_vias[word] != patched_vias.get(word):
                errors.append(f"changed net {name} uses via {word}, which {patched_path} does not define alike")
        last_line = header[-1].rstrip("\r\n")
        ending = header[-1][len(last_line):]
        if not last_line.rstrip().endswith(";"):
            raise DefError(f"{patched_path}: statement of {name} does not end its header")
        header = header[:-1] + [last_line.rstrip().removesuffix(";").rstrip() + ending]
        replaced[patched_nets[name][0]] = (patched_nets[name][1], header, wiring)
    if errors:
        raise DefError("\n".join(errors))

    out = []
    index = 0
    while index < len(patched):
        if index in replaced:
            end, header, wiring = replaced[index]
            out.extend(header + wiring)
            index = end
        else:
            out.append(patched[index])
            index += 1
    wiring_lines = sum(len(wiring) for _, _, wiring in replaced.values())
    return out, len(replaced), len(names), wiring_lines


def main():
    parser = argparse.ArgumentParser(description="Splice the changed nets' wiring into the patched DEF.")
    parser.add_argument("patched", help="patched DEF, changed nets without wires")
    parser.add_argument("routed", help="DEF written by eco/route_changed.tcl")
    parser.add_argument("changed", help="changed nets, one a line")
    parser.add_argument("out", help="final DEF")
    args = parser.parse_args()

    try:
        out, spliced, listed, wiring_lines = splice(args.patched, args.routed, args.changed)
    except DefError as error:
        for line in str(error).splitlines():
            print(f"FAIL: {line}")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    temporary = args.out + ".part"
    with open(temporary, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(out)
    os.replace(temporary, args.out)
    print(f"splice_wiring: {spliced} of {listed} changed nets take {wiring_lines} lines of wiring from "
          f"{args.routed} ({listed - spliced} with fewer than two pins keep their statement), wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
