#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py : give each pin of the slice abstract its net's metal
# ============================================================================
# The abstract that the layout tool writes holds each signal pin as the small
# shape that the pin placer drew at the edge, and every wire of the slice,
# the pin's own among them, as an obstruction. A checker at the top then sees
# the end of the pin shape as the end of the top net's metal, with the
# slice's wire of the same net, now an obstruction, inside its end-of-line
# keep-out. This script moves every obstruction shape on a pin's layer that
# touches the pin, or touches a shape so moved, into the pin. Such shapes
# are the pin's net: in a slice without shorts, metal that touches on one
# layer is one net. The rest stays obstruction.
#
# With --band WIDTH, obstruction shapes that lie wholly inside the outline
# shrunk by WIDTH um are left out. abstract_cover.py then obstructs every
# layer up to the slice's highest metal over the outline, but for a strip
# along the edges on the pin layers, so the slice's shapes are needed only
# there; all of them made a checker at the top run out of time.
#
# Usage: abstract_pins.py [--band WIDTH] IN.lef OUT.lef

import re
import sys
from collections import defaultdict

BIN = 1.0  # um, size of the bins of the shape index

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def bins(box):
    x0, y0, x1, y1 = box
    for i in range(int(x0 // BIN), int(x1 // BIN) + 1):
        for j in range(int(y0 // BIN), int(y1 // BIN) + 1):
            yield i, j


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main(path_in, path_out, band):
    lines = open(path_in).read().split("\n")
    size = None
    for line in lines:
        words = line.split()
        if len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            size = (float(words[1]), float(words[3].rstrip(";")))
            break
    if band is not None and size is None:
        sys.exit(f"{path_in}: no SIZE, so the band cannot be told")

    # Pass 1: signal pin shapes and obstruction shapes, by line number
    pins = defaultdict(list)  # pin name -> [(layer, box)]
    obstructions = []         # (line index, layer, box)
    pin = None
    use_supply = False
    in_obs = False
    layer = None
    pin_blocks = {}           # pin name -> index of its PORT line
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin, use_supply, layer = words[1], False, None
            continue
        if pin is not None:
            if words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                use_supply = True
            elif words[0] == "PORT":
                pin_blocks[pin] = index
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                if use_supply:
                    pins.pop(pin, None)
                    pin_blocks.pop(pin, None)
                pin = None
            else:
                match = LAYER.match(line)
                if match:
                    layer = match.group(1)
                match = RECT.match(line)
                if match and layer is not None:
                    pins[pin].append((layer, tuple(float(v) for v in match.groups()[1:])))
            continue
        if words[0] == "OBS":
            in_obs, layer = True, None
            continue
        if in_obs:
            if words[0] == "END":
                in_obs = False
                continue
            match = LAYER.match(line)
            if match:
                layer = match.group(1)
                continue
            match = RECT.match(line)
            if match:
                if layer is None:
                    sys.exit(f"{path_in}:{index + 1}: obstruction shape before any layer")
                obstructions.append((index, layer, tuple(float(v) for v in match.groups()[1:])))
                continue
            sys.exit(f"{path_in}:{index + 1}: line not read: {line.strip()}")

    if not pins:
        sys.exit(f"{path_in}: no signal pins found")
    if not obstructions:
        sys.exit(f"{path_in}: no obstructions found")

    # Index of obstruction shapes by layer and bin
    index_by = defaultdict(list)
    for number, (_, layer, box) in enumerate(obstructions):
        for key in bins(box):
            index_by[(layer, key)].append(number)

    # Pass 2: each pin takes the shapes that touch it on its layer
    owner = {}
    taken = defaultdict(list)  # pin name -> [(layer, box)]
    for name in sorted(pins):
        for layer, box in pins[name]:
            pending = [box]
            while pending:
                current = pending.pop()
                for key in bins(current):
                    for number in index_by.get((layer, key), ()):
                        other_box = obstructions[number][2]
                        if not touch(current, other_box):
                            continue
                        if number in owner:
                            if owner[number] != name:
                                sys.exit(f"obstruction shape {other_box} on {layer} touches pins "
                                         f"{owner[number]} and {name}")
                            continue
                        owner[number] = name
                        taken[name].append((layer, other_box))
                        pending.append(other_box)

    # Pass 3: write the abstract with the taken shapes in their pins
    dropped = {obstructions[number][0] for number in owner}
    inside = 0
    if band is not None:
        for line_number, _, box in obstructions:
            if box[0] >= band and box[1] >= band and box[2] <= size[0] - band and box[3] <= size[1] - band:
                dropped.add(line_number)
                inside += 1
    added = {}
    for name, shapes in taken.items():
        text = []
        for layer, box in shapes:
            text.append(f"      LAYER {layer} ;")
            text.append("        RECT  %g %g %g %g ;" % box)
        added[pin_blocks[name]] = text

    out = []
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        out.append(line)
        if number in added:
            out.extend(added[number])
    # An obstruction layer whose shapes all moved is left out
    kept = []
    for number, line in enumerate(out):
        if LAYER.match(line):
            following = out[number + 1] if number + 1 < len(out) else ""
            if not RECT.match(following):
                continue
        kept.append(line)
    out = kept

    with open(path_out, "w") as channel:
        channel.write("\n".join(out))

    moved = sum(len(shapes) for shapes in taken.values())
    print(f"abstract_pins: {len(pins)} signal pins, {moved} of {len(obstructions)} obstruction "
          f"shapes moved into {len(taken)} pins, {inside} inside the band left out")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    band = None
    if len(arguments) == 4 and arguments[0] == "--band":
        band = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 2:
        sys.exit("usage: abstract_pins.py [--band WIDTH] IN.lef OUT.lef")
    main(arguments[0], arguments[1], band)
