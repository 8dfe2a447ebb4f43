# ------------------------------------------------------------------------------
# swap_input.py  Netlist with one gate's inputs swapped
# ------------------------------------------------------------------------------
"""Swap the first and last inputs of the gate that drives hrdata[0], looking
through the port's buffers, such as A1 and C of an AO221. The equivalence
check must reject the result."""

import re
import sys

PORT = "hrdata[0]"
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()]*?)\s*\)")


def driver(net):
    pattern = re.compile(r"(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*?\.Y\(\s*" + re.escape(net) + r"\s*\))\s*\);")
    return pattern.search(text)


source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Output buffers and inverters stand between the port and its logic
net = PORT
for _ in range(8):
    match = driver(net)
    if match is None:
        sys.exit(f"swap_input: no gate drives {net}")
    cell, name, pins = match.groups()
    inputs = [pin for pin in PIN.finditer(pins) if pin.group(1) != "Y"]
    if len(inputs) != 1:
        break
    net = inputs[0].group(2).strip()
if len(inputs) < 3 or not cell.startswith(("AO", "OA")):
    sys.exit(f"swap_input: {name} ({cell}) has no pair of unlike inputs")
first, last = inputs[0], inputs[-1]

swapped = (pins[:first.start(2)] + last.group(2) + pins[first.end(2):last.start(2)]
           + first.group(2) + pins[last.end(2):])
open(target, "w").write(text[:match.start(3)] + swapped + text[match.end(3):])
print(f"swap_input: {name} ({cell}) now has {first.group(1)} = {last.group(2).strip()} "
      f"and {last.group(1)} = {first.group(2).strip()}")
