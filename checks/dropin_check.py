#!/usr/bin/env python3
# ============================================================================
# dropin_check.py : a speed grade's pins and bumps against release 1.1
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

NAME = "dropin"

# Coordinates are compared in units of 0.1 nm, so that pin centres of the
# tables, which fall on half nanometres, compare exactly
SCALE = 10000

# Differences named in the result line and listed in the report
IN_LINE   = 3
IN_REPORT = 200

SUPPLY_USES = {"POWER", "GROUND"}

out_dir = None


def finish(status, text, report=None):
    line = f"{NAME}: {status}, {text}"
    print(line)
    if out_dir:
        os.makedirs(out_dir, exist_ok=True)
        if report is not None:
            with open(os.path.join(out_dir, "report.txt"), "w") as channel:
                channel.write("\n".join(report) + "\n")
        with open(os.path.join(out_dir, "result.txt"), "w") as channel:
            channel.write(line + "\n")
    sys.exit({"PASS": 0, "FAIL": 1, "ERROR": 2}[status])


def error(text):
    finish("ERROR", f"cannot run: {text}")


def require(path):
    if not path or not os.path.isfile(path) or os.path.getsize(path) == 0:
        error(f"{path} is missing or empty")


def units(text):
    return round(float(text) * SCALE)


def um(value):
    return f"{value / SCALE:.4f}".rstrip("0").rstrip(".")


def box_text(box):
    return "(" + " ".join(um(value) for value in box) + ")"


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# The one macro of a LEF: outline, pins with direction, use and shapes, and
# the via definitions that the pins place. A shape is (layer, x0, y0, x1, y1)
# or ("VIA", name, x, y). Any line of a pin port that is not a layer, a
# rectangle or a via stops the check.
PIN_SKIP = re.compile(r"^(SHAPE|CLASS|TAPERRULE|NETEXPR|MUSTJOIN|PROPERTY|ANTENNA\w*|"
                      r"SUPPLYSENSITIVITY|GROUNDSENSITIVITY)\b")


def read_lef(path):
    require(path)
    macro = None
    vias = {}
    via = None
    pin = None
    in_port = False
    in_obstruction = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        where = f"{path}:{number}"

        if via is not None:
            if words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
            else:
                vias[via].append(" ".join(words))
            continue

        if macro is None:
            if words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "origin": (0, 0), "pins": {}, "vias": vias}
            continue

        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            continue

        if pin is not None:
            record = macro["pins"][pin]
            if in_port:
                if words == ["END"]:
                    in_port = False
                elif words[0] == "LAYER":
                    record["layer"] = words[1]
                elif words[0] == "RECT":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 4 or record.get("layer") is None:
                        error(f"unread rectangle at {where}: {line}")
                    x0, y0, x1, y1 = map(units, values)
                    record["shapes"].append((record["layer"], min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                elif words[0] == "VIA":
                    values = [word for word in words[1:] if word != ";"]
                    if values[0] == "MASK":
                        values = values[2:]
                    if len(values) != 3:
                        error(f"unread via at {where}: {line}")
                    record["shapes"].append(("VIA", values[2], units(values[0]), units(values[1])))
                else:
                    error(f"unread line in the port of {pin} at {where}: {line}")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "DIRECTION":
                record["direction"] = words[1]
            elif words[0] == "USE":
                record["use"] = words[1]
            elif words[0] == "PORT":
                in_port = True
                record["layer"] = None
            elif not PIN_SKIP.match(words[0]):
                error(f"unread line in pin {pin} at {where}: {line}")
            continue

        if words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                error(f"unread size at {where}: {line}")
            macro["size"] = (units(words[1]), units(words[3]))
        elif words[0] == "ORIGIN":
            macro["origin"] = (units(words[1]), units(words[2]))
        elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
            break

    if macro is None:
        error(f"{path} holds no macro")
    if macro["size"] is None:
        error(f"{path} gives no size of {macro['name']}")
    if not macro["pins"]:
        error(f"{path} holds no pin")
    for name, record in macro["pins"].items():
        if not record["shapes"]:
            error(f"pin {name} of {path} has no shape")
    return macro


def signal_pins(macro):
    return {name: record for name, record in macro["pins"].items() if record["use"] not in SUPPLY_USES}


def size_text(size):
    return f"{um(size[0])} x {um(size[1])} um"


def pin_place(record):
    """Layer and centre of a pin's first rectangle, for messages"""
    for shape in record["shapes"]:
        if shape[0] != "VIA":
            layer, x0, y0, x1, y1 = shape
            return f"{layer} at ({um((x0 + x1) // 2)}, {um((y0 + y1) // 2)})"
    return "vias only"


# ----------------------------------------------------------------------------
# Top: the grade's LEF against release 1.1's
# ----------------------------------------------------------------------------
def compare_top(grade_path, reference_path, problems, report):
    grade = read_lef(grade_path)
    reference = read_lef(reference_path)
    report.append(f"Top LEF {grade_path} against {reference_path}")

    if grade["name"] != reference["name"]:
        problems.append(f"top macro {grade['name']} against {reference['name']}")
    if grade["size"] != reference["size"]:
        problems.append(f"top outline {size_text(grade['size'])} against {size_text(reference['size'])}")
    if grade["origin"] != reference["origin"]:
        problems.append(f"top origin {box_text(grade['origin'])} against {box_text(reference['origin'])}")

    missing = sorted(set(reference["pins"]) - set(grade["pins"]))
    extra = sorted(set(grade["pins"]) - set(reference["pins"]))
    for name in missing:
        problems.append(f"top pin {name} missing")
    for name in extra:
        problems.append(f"top pin {name} not in release 1.1")

    shapes = 0
    differing = []
    for name in sorted(set(grade["pins"]) & set(reference["pins"])):
        ours, theirs = grade["pins"][name], reference["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                problems.append(f"top pin {name} {field} {ours[field]} against {theirs[field]}")
        ours_shapes, theirs_shapes = sorted(ours["shapes"]), sorted(theirs["shapes"])
        shapes += len(theirs_shapes)
        if ours_shapes != theirs_shapes:
            differing.append(name)
            only_ours = sorted(set(ours_shapes) - set(theirs_shapes))
            only_theirs = sorted(set(theirs_shapes) - set(ours_shapes))
            if theirs["use"] in SUPPLY_USES:
                layers = sorted({shape[0] if shape[0] != "VIA" else shape[1] for shape in only_ours + only_theirs})
                problems.append(f"top supply pin {name}: {len(only_ours)} shapes not in release 1.1 and "
                                f"{len(only_theirs)} missing, on {' '.join(layers)}")
            else:
                problems.append(f"top pin {name} {pin_place(ours)} against release 1.1's {pin_place(theirs)}")
            for shape in only_ours[:IN_REPORT]:
                report.append(f"  {name} grade only    {shape}")
            for shape in only_theirs[:IN_REPORT]:
                report.append(f"  {name} release only  {shape}")

    # The vias that supply pins place must have the same definitions
    used = {shape[1] for record in grade["pins"].values() for shape in record["shapes"] if shape[0] == "VIA"}
    for via in sorted(used):
        if via not in grade["vias"]:
            problems.append(f"top via {via} placed but not defined in {os.path.basename(grade_path)}")
        elif via in reference["vias"] and grade["vias"][via] != reference["vias"][via]:
            problems.append(f"top via {via} defined otherwise than in release 1.1")

    signals = len(signal_pins(reference))
    report.append(f"  outline {size_text(grade['size'])}, {len(grade['pins'])} pins, "
                  f"{len(differing)} differ, {shapes} shapes of release 1.1")
    return (f"top outline {size_text(grade['size'])} and {signals} signal and "
            f"{len(reference['pins']) - signals} supply pins ({shapes:,} shapes)")


# ----------------------------------------------------------------------------
# Slice: the drawn LEF against the table, the abstract against both
# ----------------------------------------------------------------------------
TABLE_ENTRY = re.compile(r"^\s*\{([^{}]+)\}\s+\{(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\}\s*$")


def read_table(path):
    require(path)
    pins = {}
    inside = False
    for number, line in enumerate(open(path), 1):
        if re.match(r"^set release_1_1_pins \{\s*$", line):
            inside = True
            continue
        if not inside:
            continue
        if line.strip() == "}":
            inside = False
            continue
        match = TABLE_ENTRY.match(line)
        if not match:
            error(f"unread line {path}:{number}: {line.strip()}")
        name, layer, x, y, width, height = match.groups()
        x, y, width, height = map(units, (x, y, width, height))
        pins[name] = (layer, x - width // 2, y - height // 2, x + width // 2, y + height // 2)
    if not pins:
        error(f"{path} holds no pin table")
    return pins


def edge_of(box, size):
    _, x0, y0, x1, y1 = box
    width, height = size
    if y0 == 0:
        return "bottom"
    if x0 == 0:
        return "left"
    if x1 == width:
        return "right"
    if y1 == height:
        return "top"
    return None


def inside_band(shape, edge, size, band):
    _, x0, y0, x1, y1 = shape
    width, height = size
    return {"bottom": y1 <= band, "top": y0 >= height - band,
            "left": x1 <= band, "right": x0 >= width - band}[edge]


def covered(target, shapes):
    """Whether the union of rectangles covers a rectangle"""
    remaining = [target[1:]]
    for shape in shapes:
        sx0, sy0, sx1, sy1 = shape[1:]
        left = []
        for x0, y0, x1, y1 in remaining:
            if sx1 <= x0 or sx0 >= x1 or sy1 <= y0 or sy0 >= y1:
                left.append((x0, y0, x1, y1))
                continue
            if x0 < sx0:
                left.append((x0, y0, sx0, y1))
            if sx1 < x1:
                left.append((sx1, y0, x1, y1))
            if y0 < sy0:
                left.append((max(x0, sx0), y0, min(x1, sx1), sy0))
            if sy1 < y1:
                left.append((max(x0, sx0), sy1, min(x1, sx1), y1))
        remaining = left
    return not remaining


def compare_slice(drawn_path, table_path, abstract_path, reference_path, band, problems, report):
    table = read_table(table_path)
    drawn = read_lef(drawn_path)
    abstract = read_lef(abstract_path)
    reference = read_lef(reference_path)
    report.append(f"Slice drawn LEF {drawn_path} against {table_path}")

    # Outlines
    for label, macro in (("drawn", drawn), ("abstract", abstract)):
        if macro["size"] != reference["size"]:
            problems.append(f"slice {label} outline {size_text(macro['size'])} against "
                            f"{size_text(reference['size'])}")
        if macro["origin"] != reference["origin"]:
            problems.append(f"slice {label} origin {box_text(macro['origin'])} against release 1.1's")
    size = reference["size"]

    # Drawn pins: exactly the table's rectangle
    drawn_signals = signal_pins(drawn)
    for name in sorted(set(table) - set(drawn_signals)):
        problems.append(f"slice pin {name} missing from the drawn LEF")
    for name in sorted(set(drawn_signals) - set(table)):
        problems.append(f"slice pin {name} of the drawn LEF not in release 1.1")
    for name in sorted(set(table) & set(drawn_signals)):
        expected = table[name]
        shapes = drawn_signals[name]["shapes"]
        if shapes != [expected]:
            problems.append(f"slice pin {name} drawn {pin_place(drawn_signals[name])} against release 1.1's "
                            f"{expected[0]} at ({um((expected[1] + expected[3]) // 2)}, "
                            f"{um((expected[2] + expected[4]) // 2)})")
            report.append(f"  {name} drawn {shapes} against {expected}")

    # Abstract pins: the names, layers and directions of release 1.1's, each
    # holding its drawn pin and lying in the band along its edge
    report.append(f"Slice abstract {abstract_path} against {reference_path}")
    abstract_signals = signal_pins(abstract)
    reference_signals = signal_pins(reference)
    for name in sorted(set(reference_signals) - set(abstract_signals)):
        problems.append(f"slice abstract pin {name} missing")
    for name in sorted(set(abstract_signals) - set(reference_signals)):
        problems.append(f"slice abstract pin {name} not in release 1.1")
    if set(reference_signals) != set(table):
        problems.append(f"{os.path.basename(reference_path)} and {os.path.basename(table_path)} name other pins")
    supply = sorted(set(abstract["pins"]) - set(abstract_signals))
    if supply != sorted(set(reference["pins"]) - set(reference_signals)):
        problems.append(f"slice abstract supply pins {' '.join(supply)} against release 1.1's")

    other_extent = 0
    for name in sorted(set(abstract_signals) & set(reference_signals) & set(table)):
        ours, theirs = abstract_signals[name], reference_signals[name]
        if ours["direction"] != theirs["direction"]:
            problems.append(f"slice abstract pin {name} direction {ours['direction']} against {theirs['direction']}")
        expected = table[name]
        layers = {shape[0] for shape in ours["shapes"]}
        if layers != {expected[0]}:
            problems.append(f"slice abstract pin {name} on {' '.join(sorted(layers))} against {expected[0]}")
            continue
        if not covered(expected, ours["shapes"]):
            problems.append(f"slice abstract pin {name} does not hold release 1.1's drawn pin {box_text(expected[1:])}")
        edge = edge_of(expected, size)
        if edge is None:
            problems.append(f"slice pin {name} of release 1.1 is on no edge")
        else:
            outside = [shape for shape in ours["shapes"] if not inside_band(shape, edge, size, band)]
            if outside:
                problems.append(f"slice abstract pin {name} reaches {box_text(outside[0][1:])}, "
                                f"past {um(band)} um from the {edge} edge")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            other_extent += 1
            report.append(f"  {name} extent {[box_text(shape[1:]) for shape in ours['shapes']]} against "
                          f"{[box_text(shape[1:]) for shape in theirs['shapes']]}")

    report.append(f"  {len(table)} pins, {other_extent} with another extent than release 1.1's abstract")
    return (f"slice outline {size_text(size)} and {len(table)} pins as drawn, abstract pins within "
            f"{um(band)} um of their edges ({other_extent} of {len(table)} of another inward extent "
            f"than release 1.1's abstract)")


# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# The sources written again from the grade's settings against the committed
# ones, the first line, which names the generator, aside
def compare_sources(built_path, committed_path, problems, report):
    def lines(path):
        require(path)
        return [line.rstrip("\n") for line in open(path) if not line.startswith("# Generated by")]

    built, committed = lines(built_path), lines(committed_path)
    points = sum(1 for line in committed if re.match(r'^\s*\["M9"', line))
    if points == 0:
        error(f"{committed_path} holds no M9 source point")
    report.append(f"Bump sources {built_path} against {committed_path}: {points} points")
    if built != committed:
        first = next((index for index, (a, b) in enumerate(zip(built, committed)) if a != b),
                     min(len(built), len(committed)))
        ours = built[first] if first < len(built) else "end of file"
        theirs = committed[first] if first < len(committed) else "end of file"
        problems.append(f"bump sources differ from {os.path.basename(committed_path)} "
                        f"first at line {first + 1}: '{ours.strip()}' against '{theirs.strip()}'")
        return None
    return f"{points} bump source points"


# M9 wires and the vias up to M9 of each supply net in a DEF, in DEF units
def read_def_m9(path):
    require(path)
    scale = None
    m9_vias = set()
    shapes = defaultdict(set)
    net = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            scale = int(words[3])
        elif words[0] == "VIAS":
            section = "vias"
        elif words[0] == "SPECIALNETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("VIAS", "SPECIALNETS"):
            if words[1] == "SPECIALNETS":
                break
            section = None
        elif section == "vias":
            if words[0] == "-" and ("M9" in words):
                m9_vias.add(words[1])
        elif section == "nets":
            if words[0] == "-":
                net = words[1]
            match = re.search(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)(.*)$", line)
            if not match or net is None:
                continue
            layer, width, rest = match.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            via = re.search(r"\)\s+(\S+)\s*;?\s*$", rest)
            last = None
            coordinates = []
            for x, y in points:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                coordinates.append(last)
            if layer == "M9" and len(coordinates) >= 2:
                for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                    shapes[net].add(("wire", int(width), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            if via and via.group(1) in m9_vias and coordinates:
                shapes[net].add(("via", via.group(1)) + coordinates[-1])
    if scale is None:
        error(f"{path} gives no units")
    if not shapes:
        error(f"{path} has no M9 supply wiring")
    return scale, shapes


def compare_def(grade_path, reference_path, lef_path, problems, report):
    scale, grade = read_def_m9(grade_path)
    text = []

    # Against the committed LEF: every M9 wire of the DEF is an M9 rectangle
    # of that net's pin, and the pin has no other
    lef = read_lef(lef_path)
    for net in sorted(grade):
        if net not in lef["pins"]:
            problems.append(f"supply net {net} of the final DEF is no pin of {os.path.basename(lef_path)}")
            continue
        rectangles = set()
        for kind, width, x0, y0, x1, y1 in (shape for shape in grade[net] if shape[0] == "wire"):
            half = width // 2
            to_units = SCALE // scale
            if x0 == x1:
                box = (x0 - half, y0, x1 + half, y1)
            else:
                box = (x0, y0 - half, x1, y1 + half)
            rectangles.add(("M9",) + tuple(value * to_units for value in box))
        expected = {shape for shape in lef["pins"][net]["shapes"] if shape[0] == "M9"}
        if rectangles != expected:
            problems.append(f"{net} M9 of the final DEF: {len(rectangles - expected)} straps not in "
                            f"{os.path.basename(lef_path)}, {len(expected - rectangles)} missing")
    text.append(f"M9 straps of the final DEF equal the committed LEF's")

    # Against release 1.1's final DEF where it is built
    if reference_path and os.path.isfile(reference_path) and os.path.getsize(reference_path) > 0:
        reference_scale, reference = read_def_m9(reference_path)
        if reference_scale != scale:
            error(f"{grade_path} and {reference_path} have other units")
        for net in sorted(set(grade) | set(reference)):
            ours, theirs = grade.get(net, set()), reference.get(net, set())
            if ours != theirs:
                problems.append(f"{net} M9 of the final DEF: {len(ours - theirs)} shapes not in release 1.1's "
                                f"final DEF, {len(theirs - ours)} missing")
                for shape in sorted(ours ^ theirs)[:IN_REPORT]:
                    report.append(f"  {net} {'grade' if shape in ours else 'release'} only {shape}")
        count = sum(len(value) for value in reference.values())
        text.append(f"and release 1.1's final DEF ({count} M9 wires and vias)")
    else:
        text.append(f"(release 1.1's final DEF {reference_path} not built, not compared)")
    report.append(f"Final DEF {grade_path}: " + " ".join(text))
    return " ".join(text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    global out_dir
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-lef")
    parser.add_argument("--top-reference")
    parser.add_argument("--slice-drawn")
    parser.add_argument("--slice-table")
    parser.add_argument("--slice-abstract")
    parser.add_argument("--slice-reference")
    parser.add_argument("--band", type=float, default=0.5)
    parser.add_argument("--sources")
    parser.add_argument("--sources-reference")
    parser.add_argument("--top-def")
    parser.add_argument("--reference-def")
    parser.add_argument("--out")
    options = parser.parse_args()
    out_dir = options.out

    groups = {
        "top": (options.top_lef, options.top_reference) if options.top_lef else (),
        "slice": (options.slice_drawn, options.slice_table, options.slice_abstract, options.slice_reference),
        "sources": (options.sources, options.sources_reference),
    }
    for group, values in groups.items():
        if any(values) and not all(values):
            error(f"the {group} comparison needs all of its options")
    if options.top_def and not options.top_reference:
        error("the final DEF is compared with the committed top LEF, --top-reference")
    if not any(value for values in groups.values() for value in values):
        error("nothing to compare")

    problems = []
    report = []
    parts = []
    if options.top_lef:
        parts.append(compare_top(options.top_lef, options.top_reference, problems, report))
    if options.slice_drawn:
        parts.append(compare_slice(options.slice_drawn, options.slice_table, options.slice_abstract,
                                   options.slice_reference, units(options.band), problems, report))
    if options.sources:
        part = compare_sources(options.sources, options.sources_reference, problems, report)
        if part:
            parts.append(part)
    if options.top_def:
        parts.append(compare_def(options.top_def, options.reference_def, options.top_reference, problems, report))

    if problems:
        report.append("\nProblems\n")
        report.extend(problems)
        more = f" and {len(problems) - IN_LINE} more" if len(problems) > IN_LINE else ""
        finish("FAIL", "; ".join(problems[:IN_LINE]) + more, report)
    finish("PASS", "equal to release 1.1: " + "; ".join(parts), report)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException as failure:
        error(f"internal error: {type(failure).__name__}: {failure}")
