#!/usr/bin/env python3
# ============================================================================
# abstract_check.py : slice layout held under its LEF abstract
# ============================================================================

import argparse
import os
import re
import signal
import sys
import time
import xml.etree.ElementTree as tree
from collections import defaultdict

NAME = "abstract"

# Uncovered boxes named in the result line and listed in the report
BOXES_IN_LINE   = 3
BOXES_IN_REPORT = 50

# Words of a LEF pin or port that carry no geometry
PIN_WORDS  = {"DIRECTION", "USE", "SHAPE", "PORT", "CLASS", "TAPERRULE", "NETEXPR", "MUSTJOIN",
              "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA",
              "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA",
              "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
              "ANTENNAMAXCUTCAR", "ANTENNAPARTIALSIDEAREA"}
MACRO_WORDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "SOURCE",
               "EEQ", "FIXEDMASK", "DENSITY"}

out_dir = None


def finish(status, text):
    line = f"{NAME}: {status}, {text}"
    print(line)
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        with open(os.path.join(out_dir, "result.txt"), "w") as channel:
            channel.write(line + "\n")
    sys.exit({"PASS": 0, "FAIL": 1, "ERROR": 2}[status])


def error(text):
    finish("ERROR", f"cannot run: {text}")


def require(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        error(f"{path} is missing or empty")


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
# Layer names with their type
def read_technology(path):
    kinds = {}
    layer = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
            kinds[layer] = words[1].rstrip(";")
        elif layer and words == ["END", layer]:
            layer = None
    if not kinds:
        error(f"{path} names no layers")
    return kinds


# ----------------------------------------------------------------------------
# Layer map and layer names
# ----------------------------------------------------------------------------
# The kit's technology file maps LEF layer names to GDS numbers for its LEF
# and DEF reader. Its layer properties name the other GDS layers.
def read_layer_map(path):
    root = tree.parse(path).getroot()
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text or not text.strip().startswith("layer_map("):
        error(f"{path} holds no LEF and DEF layer map")
    numbers = {}
    names = {}
    for entry in re.findall(r"'([^']*)'", text):
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            error(f"{path}: layer map entry not read: {entry}")
        number = (int(match.group(2)), int(match.group(3)))
        numbers[match.group(1)] = number
        names[number] = match.group(1)
    if not numbers:
        error(f"{path}: empty layer map")

    properties = root.findtext("layer-properties_file")
    if not properties:
        error(f"{path} names no layer properties file")
    properties = os.path.join(os.path.dirname(path), properties)
    require(properties)
    described = {}
    for entry in tree.parse(properties).getroot().iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
        text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if match and text:
            described[(int(match.group(1)), int(match.group(2)))] = text
    return numbers, names, described


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# One macro: size, pins by layer and obstructions by layer, as boxes in um
def read_abstract(path):
    macros = []
    macro = None
    section = None
    layer = None
    pin = None
    scale = None

    def shape(words, number, target):
        if layer is None:
            error(f"{path}:{number}: a shape before any layer")
        if words[0] == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                error(f"{path}:{number}: rectangle not read")
            x0, y0, x1, y1 = (float(value) for value in values)
            target[layer].append(("box", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        else:
            values = [float(word) for word in words[1:] if word not in (";", "MASK")]
            if len(values) < 6 or len(values) % 2:
                error(f"{path}:{number}: polygon not read")
            target[layer].append(("polygon", list(zip(values[0::2], values[1::2]))))

    statement = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        # A RECT or POLYGON may run over several lines
        if statement or words[0] in ("RECT", "POLYGON"):
            statement.extend(words)
            if statement[-1] != ";" and not statement[-1].endswith(";"):
                continue
            words = [word.rstrip(";") for word in statement if word != ";"] + [";"]
            statement = []
        head = words[0]

        if macro is None:
            if head == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (0.0, 0.0),
                         "pins": defaultdict(lambda: {"use": "SIGNAL", "shapes": defaultdict(list)}),
                         "obstructions": defaultdict(list)}
                section = None
            elif head == "DATABASE" and len(words) >= 3:
                scale = float(words[2])
            continue

        if section == "obs":
            if head == "END":
                section = None
            elif head == "LAYER":
                layer = words[1].rstrip(";")
            elif head in ("RECT", "POLYGON"):
                shape(words, number, macro["obstructions"])
            else:
                error(f"{path}:{number}: line not read: {line.strip()}")
        elif section == "pin":
            if head == "END" and len(words) == 2 and words[1] == pin:
                section = None
            elif head == "END":
                layer = None
            elif head == "LAYER":
                layer = words[1].rstrip(";")
            elif head in ("RECT", "POLYGON"):
                shape(words, number, macro["pins"][pin]["shapes"])
            elif head == "USE":
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif head not in PIN_WORDS:
                error(f"{path}:{number}: line not read: {line.strip()}")
        elif head == "PIN" and len(words) == 2:
            section, pin, layer = "pin", words[1], None
            macro["pins"][pin]
        elif head == "OBS":
            section, layer = "obs", None
        elif head == "END" and len(words) == 2 and words[1] == macro["name"]:
            macros.append(macro)
            macro = None
        elif head == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                error(f"{path}:{number}: size not read")
            macro["size"] = (float(words[1]), float(words[3].rstrip(";")))
        elif head == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2].rstrip(";")))
        elif head not in MACRO_WORDS:
            error(f"{path}:{number}: line not read: {line.strip()}")

    if macro is not None or statement:
        error(f"{path} ends inside a macro")
    if len(macros) != 1:
        error(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        error(f"{path}: {macro['name']} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        error(f"{path}: ORIGIN {macro['origin']} is not handled")
    if not macro["obstructions"]:
        error(f"{path}: {macro['name']} has no obstructions")
    macro["scale"] = scale
    return macro


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def main():
    global out_dir
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    out_dir = options.out

    # The time-out bounds the whole check
    limit = int(os.environ.get("CHECK_TIMEOUT", "1800"))

    def expire(signum, frame):
        error(f"time-out after {limit} s")
    signal.signal(signal.SIGALRM, expire)
    signal.alarm(limit)
    started = time.time()

    try:
        import klayout.db as db
    except ImportError:
        error("this Python has no klayout module")

    for path in (options.gds, options.lef, options.technology, options.layer_map):
        require(path)
    kinds = read_technology(options.technology)
    numbers, map_names, described = read_layer_map(options.layer_map)
    macro = read_abstract(options.lef)
    wiring = {name for name, kind in kinds.items() if kind in ("ROUTING", "CUT")}

    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        error(f"{options.gds} has {len(tops)} top cells")
    top = tops[0]
    if top.name != macro["name"]:
        error(f"{options.gds} holds {top.name}, {options.lef} holds {macro['name']}")
    dbu = layout.dbu

    def to_grid(value):
        steps = value / dbu
        if abs(steps - round(steps)) > 1e-6:
            error(f"{value} um in {options.lef} lies off the layout's {dbu} um grid")
        return round(steps)

    def region(shapes):
        result = db.Region()
        for kind, points in shapes:
            if kind == "box":
                result.insert(db.Box(*(to_grid(value) for value in points)))
            else:
                result.insert(db.Polygon([db.Point(to_grid(x), to_grid(y)) for x, y in points]))
        result.merge()
        return result

    # ------------------------------------------------------------------------
    # Layers
    # ------------------------------------------------------------------------
    # A GDS layer is checked when the layer map gives it as a routing or cut
    # layer of the technology. One that the kit names as such a layer on
    # another number, or that the kit does not name at all, fails.
    problems = []
    checked = {}
    skipped = []
    for index in layout.layer_indexes():
        if top.begin_shapes_rec(index).at_end():
            continue
        info = layout.get_info(index)
        number = (info.layer, info.datatype)
        label = f"{info.layer}/{info.datatype}"
        if number in map_names:
            name = map_names[number]
            base, _, purpose = name.partition(".")
            if base in wiring and not purpose:
                checked[base] = index
            elif base in wiring:
                skipped.append((label, name, f"{purpose.lower()} marks of {base}"))
            else:
                skipped.append((label, name, "no routing or cut layer of the technology"))
        elif number in described:
            base = described[number].split()[0]
            if base in wiring:
                problems.append(f"{label} ({described[number]}) is drawn, but the layer map gives {base} "
                                f"as {'/'.join(map(str, numbers.get(base, ('none',))))}")
            else:
                skipped.append((label, described[number], "no routing or cut layer of the technology"))
        else:
            problems.append(f"{label} is drawn and named in neither the layer map nor the layer properties")

    lef_layers = set(macro["obstructions"])
    for pin in macro["pins"].values():
        lef_layers.update(pin["shapes"])
    for layer in sorted(lef_layers):
        if layer not in kinds:
            error(f"{options.lef} uses {layer}, which the technology does not define")
        if layer in wiring and layer not in numbers:
            problems.append(f"{layer} of {os.path.basename(options.lef)} has no GDS number in the layer map")
    order = [name for name in kinds if name in wiring and (name in checked or name in lef_layers)]

    # ------------------------------------------------------------------------
    # Cover
    # ------------------------------------------------------------------------
    def box_text(box):
        return "(%.3f %.3f %.3f %.3f)" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)

    rows = []
    uncovered_boxes = {}
    drawn_total = 0
    for layer in order:
        if layer in checked:
            index = checked[layer]
        elif layer in numbers:
            index = layout.find_layer(*numbers[layer])
        else:
            continue
        drawn = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
        count = drawn.count()
        drawn_total += count
        pins = region([shape for pin in macro["pins"].values() for shape in pin["shapes"].get(layer, [])])
        obstructions = region(macro["obstructions"].get(layer, []))
        drawn.merge()
        outside_pins = drawn - pins
        uncovered = outside_pins - obstructions
        area = uncovered.area() * dbu * dbu
        boxes = sorted((polygon.bbox() for polygon in uncovered.each()),
                       key=lambda box: (-box.area(), box.bottom, box.left))
        uncovered_boxes[layer] = boxes
        rows.append((layer, "/".join(map(str, numbers[layer])), count, drawn.area() * dbu * dbu,
                     (drawn.area() - outside_pins.area()) * dbu * dbu,
                     len(macro["obstructions"].get(layer, [])), area, len(boxes)))

    lef_name = os.path.basename(options.lef)
    first = []
    for layer, _, _, _, _, _, area, places in rows:
        if places:
            bare = "" if layer in lef_layers else f", with no pin or obstruction in {lef_name}"
            problems.append(f"{layer} open over {area:.4f} um2 in {places} place{'s' if places > 1 else ''}{bare}")
            first.extend(f"{layer} {box_text(box)}" for box in uncovered_boxes[layer][:BOXES_IN_LINE])
    if first:
        problems.append("first uncovered " + ", ".join(first[:BOXES_IN_LINE]))

    # Cells without a layout, such as macros that the kit ships as abstracts
    # only, hide their metal from this check
    empty = {index for index in top.called_cells() if layout.cell(index).is_empty()}
    hidden = defaultdict(int)
    iterator = db.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        if iterator.inst_cell().cell_index() in empty:
            hidden[iterator.inst_cell().name] += 1
        iterator.next()
    unseen = ", ".join(f"{count} {name}" for name, count in sorted(hidden.items()))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    seconds = time.time() - started
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "abstract.txt"), "w") as report:
        report.write(f"layout    {options.gds}\nabstract  {options.lef}\n\n")
        report.write("Drawn shapes of each checked layer against the abstract, areas in um2\n\n")
        report.write("%-6s %-7s %10s %14s %12s %12s %12s %8s\n" % (
            "layer", "gds", "shapes", "drawn", "in pins", "obs rects", "uncovered", "places"))
        for layer, gds, count, drawn_area, pin_area, obs_count, area, places in rows:
            report.write("%-6s %-7s %10d %14.4f %12.4f %12d %12.4f %8d\n" % (
                layer, gds, count, drawn_area, pin_area, obs_count, area, places))
        report.write("\nGDS layers not checked\n\n")
        for label, name, reason in sorted(skipped, key=lambda item: [int(v) for v in item[0].split("/")]):
            report.write("%-8s %-20s %s\n" % (label, name, reason))
        for layer, boxes in uncovered_boxes.items():
            if boxes:
                report.write(f"\nUncovered on {layer}, largest first ({len(boxes)} places)\n\n")
                for box in boxes[:BOXES_IN_REPORT]:
                    report.write(f"{box_text(box)}  {box.area() * dbu * dbu:.6f}\n")
        if unseen:
            report.write(f"\nInstances without a layout, not seen: {unseen}\n")
        if problems:
            report.write("\nProblems\n\n" + "\n".join(problems) + "\n")
        report.write(f"\n{seconds:.1f} s\n")

    if problems:
        finish("FAIL", "; ".join(problems))
    finish("PASS", f"{drawn_total:,} drawn shapes of {os.path.basename(options.gds)} on "
                   f"{' '.join(row[0] for row in rows)} lie in pins or under obstructions of {lef_name} "
                   f"({seconds:.0f} s{'; no layout, not seen: ' + unseen if unseen else ''})")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as failure:
        error(f"internal error: {type(failure).__name__}: {failure}")
