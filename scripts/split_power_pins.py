#!/usr/bin/env python3
"""Split the partition abstract's M5 supply pins at the top's M6 strap pitch.

python3 scripts/split_power_pins.py IN.lef OUT.lef

write_abstract_lef gives each M5 supply strap of ser_bank as one rectangle
118 um long. The top's IR analysis takes a block's current at one node per
pin rectangle, at its centre, so all of a partition's current entered its
straps at mid-height and crossed to the top's grid through the few M6 vias
there (2.1 mA through one V5 cut on run r9). In the partition the current
leaves its M5 straps all along them, and the drop along M5 between the top's
M6 crossings is the partition's own share (specification, Power). So each
vertical M5 rectangle of VDD and VSS is cut into pieces of one M6 pitch
(5.4 um), each with one crossing of the top's VDD and VSS straps (the pair's
lower strap centred 1.35 um above the partition's lower edge). The metal is
the same: the pieces abut. Every other line is copied unchanged.

The script fails if the abstract has no M5 rectangle on either supply or a
rectangle line that it cannot read.
"""

import re
import sys

PITCH = 5.4
FIRST = 1.35  # centre of the lower M6 strap of the first pair, above the lower edge
LAYER = "M5"
NETS = ("VDD", "VSS")


def cuts(y0, y1):
    """Piece boundaries inside (y0, y1): midway between crossings."""
    edges = []
    k = 0
    while True:
        edge = FIRST + PITCH / 2 + k * PITCH
        if edge >= y1:
            break
        if edge > y0:
            edges.append(edge)
        k += 1
    return [y0] + edges + [y1]


def main(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    out = []
    pin = None
    layer = None
    split = {net: 0 for net in NETS}
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            pin = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        if pin in NETS and layer == LAYER and words[:1] == ["RECT"]:
            match = rect.match(line)
            if not match:
                sys.exit(f"split_power_pins: cannot read {line!r}")
            indent = match.group(1)
            x0, y0, x1, y1 = (float(v) for v in match.group(2, 3, 4, 5))
            if y1 - y0 > x1 - x0 and y1 - y0 > PITCH:
                edges = cuts(y0, y1)
                for low, high in zip(edges, edges[1:]):
                    out.append(f"{indent}RECT  {x0:.3f} {low:.3f} {x1:.3f} {high:.3f} ;")
                split[pin] += 1
                continue
        out.append(line)
    for net in NETS:
        if not split[net]:
            sys.exit(f"split_power_pins: no {LAYER} strap of {net} in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    print(f"split_power_pins: {split['VDD']} VDD and {split['VSS']} VSS straps cut at {PITCH} um")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
