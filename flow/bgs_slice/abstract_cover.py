#!/usr/bin/env python3
# ============================================================================
# abstract_cover.py : obstructions over the whole slice abstract
# ============================================================================

import argparse
import sys
from collections import defaultdict

import klayout.db as db

DBU = 0.00025  # um, the kit's layout grid

SUPPLY = ("POWER", "GROUND")


def fail(text):
    sys.exit(f"abstract_cover: {text}")


def box_of(words, path, number):
    try:
        values = [round(float(value) / DBU) for value in words[1:5]]
    except ValueError:
        fail(f"{path}:{number}: rectangle not read")
    if len(words) != 6 or words[5] != ";":
        fail(f"{path}:{number}: rectangle not read")
    return db.Box(*values)


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
# Layers in order with their type, and the least spacing of each routing
# layer, from its SPACING rules and its spacing table
def read_technology(path):
    layers = []
    kinds = {}
    spacing = defaultdict(list)
    layer = None
    table = None
    quoted = False
    for number, line in enumerate(open(path), 1):
        text = line.split("#")[0]
        if text.count('"') % 2:
            quoted = not quoted
            continue
        if quoted:
            continue
        words = text.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.append(layer)
            continue
        if layer is None:
            continue
        if words[0] == "END" and words[1:] == [layer]:
            layer = None
            continue
        if words[0] == "TYPE":
            kinds[layer] = words[1]
        elif words[0] == "SPACING" and len(words) > 1:
            spacing[layer].append(float(words[1]))
        elif words[0] == "SPACINGTABLE":
            table = []
        if table is not None:
            table.extend(word for word in words if word != "SPACINGTABLE")
            if ";" in text:
                spacing[layer].extend(table_spacings(table, path, number))
                table = None
    stack = [name for name in layers if kinds.get(name) in ("ROUTING", "CUT")]
    if not stack:
        fail(f"{path}: no routing or cut layers")
    least = {name: min(values) for name, values in spacing.items() if values}
    return stack, kinds, least


def table_spacings(words, path, number):
    words = [word for word in words if word != ";"]
    if not words or words[0] != "PARALLELRUNLENGTH":
        return []
    columns = 0
    for word in words[1:]:
        if word == "WIDTH":
            break
        columns += 1
    values = []
    index = columns + 1
    while index < len(words):
        if words[index] != "WIDTH" or index + 1 + columns >= len(words):
            fail(f"{path}:{number}: spacing table not read")
        values.extend(float(word) for word in words[index + 2:index + 2 + columns])
        index += 2 + columns
    return values


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Size, pins (use and shapes by layer), obstructions by layer and the line
# span of the OBS block
def read_abstract(path):
    lines = open(path).read().split("\n")
    abstract = {"lines": lines, "size": None, "units": None, "pins": {},
                "obstructions": defaultdict(list), "obs_span": None}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3:
            abstract["units"] = int(float(words[2]))
        elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
            abstract["size"] = db.Box(0, 0, round(float(words[1]) / DBU), round(float(words[3]) / DBU))
        elif words[0] == "PIN" and len(words) == 2:
            pin = {"use": "SIGNAL", "shapes": defaultdict(list), "ports": []}
            abstract["pins"][words[1]] = pin
            layer = None
        elif pin is not None:
            if words[0] == "PORT":
                pin["ports"].append([number - 1, None])
            elif words == ["END"] and pin["ports"]:
                pin["ports"][-1][1] = number - 1
            elif words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                pin["shapes"][layer].append(box_of(words, path, number))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}:{number}: {words[0]} in a pin is not handled")
            elif words[0] == "END" and len(words) == 2 and words[1] in abstract["pins"]:
                pin = None
        elif words[0] == "OBS":
            in_obs = True
            start = number - 1
            layer = None
        elif in_obs:
            if words[0] == "END":
                in_obs = False
                abstract["obs_span"] = (start, number)
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                abstract["obstructions"][layer].append(box_of(words, path, number))
            else:
                fail(f"{path}:{number}: line not read: {line.strip()}")
    if abstract["size"] is None:
        fail(f"{path}: no SIZE")
    if abstract["units"] is None:
        fail(f"{path}: no DATABASE MICRONS")
    if abstract["obs_span"] is None:
        fail(f"{path}: no OBS block")
    return abstract


def region(boxes):
    result = db.Region()
    for box in boxes:
        result.insert(box)
    result.merge()
    return result


def rectangles(shapes):
    # Manhattan shapes cut into slabs one way or the other, whichever gives
    # fewer rectangles
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = []
        for polygon in shapes.each_merged():
            for piece in polygon.decompose_trapezoids(mode):
                if not piece.is_box():
                    fail(f"shape {polygon} is not rectilinear")
                pieces.append(piece.bbox())
        if best is None or len(pieces) < len(best):
            best = pieces
    return sorted(best, key=lambda box: (box.bottom, box.left))


def microns(value, grid):
    steps = value * DBU * grid
    if abs(steps - round(steps)) > 1e-6:
        fail(f"{value * DBU:.4f} um lies off the abstract's {1.0 / grid:g} um grid")
    return f"{value * DBU:.4f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--technology", required=True, help="technology LEF")
    parser.add_argument("--inset", type=float, required=True, help="um inside the outline on signal pin layers")
    parser.add_argument("drawn", help="abstract as the layout tool wrote it")
    parser.add_argument("pinned", help="abstract from abstract_pins.py")
    parser.add_argument("out", help="abstract written")
    options = parser.parse_args()

    stack, kinds, least_spacing = read_technology(options.technology)
    drawn = read_abstract(options.drawn)
    pinned = read_abstract(options.pinned)
    if drawn["size"] != pinned["size"]:
        fail(f"{options.drawn} and {options.pinned} differ in size")
    outline = drawn["size"]
    inset = round(options.inset / DBU)

    # Pins by use and layer
    signal_pins = defaultdict(list)
    supply_pins = defaultdict(list)
    for name, pin in pinned["pins"].items():
        for layer, boxes in pin["shapes"].items():
            if layer not in stack:
                fail(f"pin {name} lies on {layer}, no routing layer of the technology")
            (supply_pins if pin["use"] in SUPPLY else signal_pins)[layer].extend(boxes)
    if not signal_pins:
        fail(f"{options.pinned}: no signal pins")
    if not supply_pins:
        fail(f"{options.pinned}: no supply pins")

    # Every metal the slice draws, pins included
    metal = defaultdict(list)
    for layer, boxes in drawn["obstructions"].items():
        metal[layer].extend(boxes)
    for pin in drawn["pins"].values():
        for layer, boxes in pin["shapes"].items():
            metal[layer].extend(boxes)
    routing = [layer for layer in stack if kinds[layer] == "ROUTING"]
    used = [layer for layer in routing if layer in metal]
    if not used:
        fail(f"{options.drawn}: no metal on a routing layer")
    covered = stack[:stack.index(used[-1]) + 1]
    metal = {layer: region(metal.get(layer, [])) for layer in covered}
    outside = {layer: metal[layer] - region([outline]) for layer in covered}

    # Each supply pin stays open with one least spacing of its layer around
    # it, where the parent lands its vias. Other metal keeps at least that
    # spacing from a supply pin, so it stays under the obstruction; what
    # comes nearer is obstructed as drawn.
    clearance = {}
    for layer in supply_pins:
        if layer not in least_spacing:
            fail(f"{options.technology}: no spacing on {layer}")
        clearance[layer] = round(least_spacing[layer] / DBU)

    # Signal pins keep only their part in the strip outside the inset, and
    # their nets' metal further in goes under the obstruction. Left in the
    # pins, that metal drew the top's router through the obstruction to it.
    strip = region([outline]) - region([outline.enlarged(-inset, -inset)])
    clipped = {}
    pins = defaultdict(db.Region)
    for name, pin in pinned["pins"].items():
        if pin["use"] in SUPPLY:
            for layer, boxes in pin["shapes"].items():
                pins[layer] += region(boxes)
            continue
        if len(pin["ports"]) != 1 or pin["ports"][0][1] is None:
            fail(f"signal pin {name} has not one whole port")
        clipped[name] = {}
        for layer, boxes in pin["shapes"].items():
            inside = region(boxes) & strip
            if not inside.is_empty():
                clipped[name][layer] = rectangles(inside)
                pins[layer] += inside
        if not clipped[name]:
            fail(f"signal pin {name} does not reach the {options.inset:g} um strip along the edges")

    # Every routing and cut layer up to the slice's highest metal is closed
    # over the outline, so that the parent needs no blockage of its own
    result = {}
    for number, layer in enumerate(covered):
        base = region([outline.enlarged(-inset, -inset) if layer in signal_pins else outline])
        openings = region(supply_pins.get(layer, [])).sized(clearance.get(layer, 0))
        shapes = (base - openings) + region(pinned["obstructions"].get(layer, []))
        shapes += metal[layer] & openings

        # A cut outside the outline lies inside the metal below and above it
        if kinds[layer] == "CUT":
            neighbours = [covered[index] for index in (number - 1, number + 1)
                          if 0 <= index < len(covered) and kinds[covered[index]] == "ROUTING"]
            if neighbours:
                reach = outside[neighbours[0]]
                for other in neighbours[1:]:
                    reach = reach & outside[other]
                shapes += reach
        shapes = shapes - region(supply_pins.get(layer, []))
        shapes.merge()

        bare = metal[layer] - pins[layer] - shapes
        if not bare.is_empty():
            fail(f"{layer} leaves {bare.area() * DBU * DBU:.4f} um2 of drawn metal open, first at {bare.bbox()}")
        result[layer] = rectangles(shapes)

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------
    grid = pinned["units"]

    def rect_line(box, indent):
        corners = " ".join(microns(value, grid) for value in (box.left, box.bottom, box.right, box.top))
        return f"{indent}RECT  {corners} ;"

    skipped = set()
    inserted = defaultdict(list)
    for name, layers in clipped.items():
        first, last = pinned["pins"][name]["ports"][0]
        for index in range(first + 1, last):
            if pinned["lines"][index].split()[:1] in (["LAYER"], ["RECT"]):
                skipped.add(index)
        for layer, boxes in layers.items():
            inserted[last].append(f"      LAYER {layer} ;")
            inserted[last].extend(rect_line(box, "        ") for box in boxes)

    start, end = pinned["obs_span"]
    block = ["  OBS"]
    kept = {}
    layer = None
    for line in pinned["lines"][start + 1:end - 1]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
        if layer not in covered:
            block.append(line)
            if words and words[0] == "RECT":
                kept[layer] = kept.get(layer, 0) + 1
    for layer in covered:
        block.append(f"    LAYER {layer} ;")
        block.extend(rect_line(box, "     ") for box in result[layer])

    lines = []
    for index, line in enumerate(pinned["lines"][:start]):
        lines.extend(inserted.get(index, []))
        if index not in skipped:
            lines.append(line)
    lines += block + pinned["lines"][end - 1:]
    with open(options.out, "w") as channel:
        channel.write("\n".join(lines))

    counts = ", ".join(f"{layer} {len(result[layer])}" for layer in covered)
    others = ", ".join(f"{layer} {count}" for layer, count in kept.items())
    spacing = ", ".join(f"{layer} {clearance[layer] * DBU:g} um" for layer in sorted(clearance))
    print(f"abstract_cover: obstruction rectangles {counts}; kept {others or 'none'}; "
          f"inset {options.inset:g} um on {' '.join(sorted(signal_pins))}, where {len(clipped)} signal pins "
          f"end; supply clearance {spacing}")


if __name__ == "__main__":
    main()
