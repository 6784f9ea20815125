# ============================================================================
# mask_compare.py : wiring of two DEF files compared by net and layer
# ============================================================================

import argparse
import fnmatch
import collections
import csv
import re
import sys
import tomllib

LAYERS = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8",
          "V8", "M9", "V9", "Pad"]
PATCH_LAYERS = {"M1", "V1", "M2", "V2", "M3", "V3", "M4"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Fixed vias of the ASAP7 technology LEF, bottom metal, cut and top metal.
# Generated vias are read from the DEF's own VIAS section.
LEF_VIAS = {
    "VIA12":   ("M1", "V1", "M2"),
    "VIA23":   ("M2", "V2", "M3"),
    "VIA34":   ("M3", "V3", "M4"),
    "VIA45":   ("M4", "V4", "M5"),
    "VIA56":   ("M5", "V5", "M6"),
    "VIA67":   ("M6", "V6", "M7"),
    "VIA78":   ("M7", "V7", "M8"),
    "VIA89":   ("M8", "V8", "M9"),
    "VIA9Pad": ("M9", "V9", "Pad"),
}

SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "SLOTS", "STYLES",
            "SCANCHAINS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
REQUIRED = ["DESIGN", "UNITS", "DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
NET_KEYWORDS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "XTALK", "ORIGINAL", "PATTERN", "ESTCAP",
                "FREQUENCY", "SHIELDNET", "VOLTAGE", "FIXEDBUMP"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_KEYWORDS = {"PLACED": 4, "FIXED": 4, "COVER": 4, "UNPLACED": 0, "SOURCE": 1, "WEIGHT": 1,
                      "EEQMASTER": 1, "REGION": 1, "MASKSHIFT": 1}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
                "PORT", "LAYER", "POLYGON", "VIA", "MASK", "SPACING", "DESIGNRULEWIDTH", "PLACED", "FIXED",
                "COVER", "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA",
                "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR"}


class Unparsed(Exception):
    pass


def fail(reasons):
    for reason in reasons:
        print(f"mask_compare: FAIL, {reason}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------
class Net:
    __slots__ = ("name", "connections", "attributes", "shapes")

    def __init__(self, name):
        self.name = name
        self.connections = []
        self.attributes = []
        self.shapes = set()


def via_layers(name, vias):
    layers = vias.get(name) or LEF_VIAS.get(name)
    if layers is None:
        raise Unparsed(f"via {name} is neither in the VIAS section nor a via of the technology LEF")
    return layers


def read_point(tokens, i, x, y):
    if tokens[i + 3] == ")":
        text_x, text_y, extension, after = tokens[i + 1], tokens[i + 2], "", i + 4
    elif tokens[i + 4] == ")":
        text_x, text_y, extension, after = tokens[i + 1], tokens[i + 2], tokens[i + 3], i + 5
    else:
        raise Unparsed(f"point {' '.join(tokens[i:i + 5])}")
    if text_x == "*":
        if x is None:
            raise Unparsed("first point of a piece is relative")
        new_x = x
    else:
        new_x = int(text_x)
    if text_y == "*":
        if y is None:
            raise Unparsed("first point of a piece is relative")
        new_y = y
    else:
        new_y = int(text_y)
    return new_x, new_y, extension, after


# Pieces of one ROUTED, FIXED or COVER group, from its first layer name up
# to the token that ends the group, whose index is returned
def read_wiring(tokens, i, special, vias, shapes):
    count = len(tokens)
    while True:
        layer = tokens[i]
        if layer not in LAYERS:
            raise Unparsed(f"layer {layer}")
        i += 1
        style = []
        if special:
            style.append(str(int(tokens[i])))
            i += 1
        while i < count:
            token = tokens[i]
            if token == "TAPER":
                style.append(token)
                i += 1
            elif token in ("TAPERRULE", "STYLE"):
                style.append(f"{token} {tokens[i + 1]}")
                i += 2
            elif special and token == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                style.append(f"{tokens[i + 1]} {tokens[i + 2]}")
                i += 3
            else:
                break
        style = " ".join(style)

        # Points, vias and rectangles of the piece, in absolute coordinates
        x = y = None
        extension = ""
        mask = ""
        virtual = False
        while i < count:
            token = tokens[i]
            if token == "(":
                new_x, new_y, new_extension, i = read_point(tokens, i, x, y)
                if x is not None and not virtual:
                    ends = sorted([(x, y, extension), (new_x, new_y, new_extension)])
                    shapes.add(("wire", layer, f"{style} {mask}".strip(), ends[0], ends[1]))
                x, y, extension = new_x, new_y, new_extension
                mask = ""
                virtual = False
            elif token in ("NEW", "+"):
                break
            elif token == "MASK":
                mask = f"MASK {tokens[i + 1]}"
                i += 2
            elif token == "VIRTUAL":
                virtual = True
                i += 1
            elif token == "RECT":
                if x is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                    raise Unparsed(" ".join(tokens[i:i + 7]))
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[i + 2:i + 6])
                shapes.add(("rect", layer, f"{style} {mask}".strip(),
                            (min(x + dx1, x + dx2), min(y + dy1, y + dy2)),
                            (max(x + dx1, x + dx2), max(y + dy1, y + dy2))))
                mask = ""
                i += 7
            else:
                if x is None:
                    raise Unparsed(f"via {token} before any point")
                bottom, cut, top = via_layers(token, vias)
                i += 1
                orient = "N"
                if i < count and tokens[i] in ORIENTS:
                    orient = tokens[i]
                    i += 1
                array = ""
                if i < count and tokens[i] == "DO":
                    array = " ".join(tokens[i:i + 7])
                    if tokens[i + 2] != "BY" or tokens[i + 4] != "STEP":
                        raise Unparsed(array)
                    i += 7
                shapes.add(("via", token, f"{style} {mask} {orient} {array}".strip(), (x, y), (x, y)))
                mask = ""
                layer = top if layer == bottom else bottom
        if x is None:
            raise Unparsed(f"piece on {tokens[i - 1]} without a point")
        if i >= count or tokens[i] != "NEW":
            return i
        i += 1


def read_net(tokens, special, vias):
    if tokens[0] != "-" or len(tokens) < 2:
        raise Unparsed("a net starts with '- name'")
    net = Net(tokens[1])
    count = len(tokens)
    i = 2
    while i < count and tokens[i] == "(":
        close = tokens.index(")", i)
        net.connections.append(" ".join(tokens[i + 1:close]))
        i = close + 1
    while i < count:
        if tokens[i] != "+" or i + 1 >= count:
            raise Unparsed(f"'{tokens[i]}' where '+' was expected")
        keyword = tokens[i + 1]
        if keyword in WIRING:
            net.attributes.append(keyword)
            i = read_wiring(tokens, i + 2, special, vias, net.shapes)
        elif keyword in NET_KEYWORDS:
            if keyword == "FIXEDBUMP":
                net.attributes.append(keyword)
                i += 2
            else:
                net.attributes.append(f"{keyword} {tokens[i + 2]}")
                i += 3
        elif keyword == "PROPERTY":
            net.attributes.append(" ".join(tokens[i + 1:i + 4]))
            i += 4
        else:
            raise Unparsed(f"net keyword {keyword}")
    net.connections.sort()
    net.attributes.sort()
    return net


def check_keywords(tokens, known):
    if tokens[0] != "-" or len(tokens) < 2:
        raise Unparsed("a statement starts with '- name'")
    for position, token in enumerate(tokens):
        if token == "+" and tokens[position + 1] not in known:
            raise Unparsed(f"keyword {tokens[position + 1]}")


def read_component(tokens):
    if tokens[0] != "-" or len(tokens) < 3:
        raise Unparsed("a component starts with '- name master'")
    placement = "unplaced"
    i = 3
    while i < len(tokens):
        keyword = tokens[i + 1] if tokens[i] == "+" and i + 1 < len(tokens) else None
        if keyword in COMPONENT_KEYWORDS:
            width = COMPONENT_KEYWORDS[keyword]
            if width == 4:
                if tokens[i + 2] != "(" or tokens[i + 5] != ")" or tokens[i + 6] not in ORIENTS:
                    raise Unparsed(" ".join(tokens[i:i + 7]))
                placement = f"{keyword} ( {int(tokens[i + 3])} {int(tokens[i + 4])} ) {tokens[i + 6]}"
                i += 7
            else:
                i += 2 + width
        elif keyword == "HALO":
            i += 7 if tokens[i + 2] == "SOFT" else 6
        elif keyword == "ROUTEHALO":
            i += 5
        elif keyword == "PROPERTY":
            i += 4
        else:
            raise Unparsed(f"component keyword {keyword or tokens[i]}")
    return tokens[1], tokens[2], placement, " ".join(tokens)


def read_via_definition(tokens):
    check_keywords(tokens, {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                            "OFFSET", "PATTERN", "RECT", "POLYGON"})
    layers = set()
    for position, token in enumerate(tokens):
        if token == "LAYERS":
            layers = tuple(tokens[position + 1:position + 4])
            if len(layers) != 3 or not all(layer in LAYERS for layer in layers):
                raise Unparsed(f"via {tokens[1]} on layers {' '.join(layers)}")
            return tokens[1], layers
        if token in ("RECT", "POLYGON"):
            name = tokens[position + 1]
            if name.startswith("MASK"):
                raise Unparsed(f"via {tokens[1]} with a mask")
            layers.add(name)
    metals = sorted((layer for layer in layers if layer.startswith("M")), key=LAYERS.index)
    cuts = [layer for layer in layers if layer.startswith("V")]
    if len(metals) != 2 or len(cuts) != 1:
        raise Unparsed(f"via {tokens[1]} on layers {' '.join(sorted(layers))}")
    return tokens[1], (metals[0], cuts[0], metals[1])


def statements(text, start):
    position = 0
    for match in re.finditer(r"[^;]*;", text):
        position = match.end()
        yield start + match.start(), match.group(0)[:-1].split()
    if text[position:].strip():
        raise Unparsed(f"text after the last statement: {text[position:].strip()[:60]}", start + position)


class Layout:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.sections = {}
        self.vias = {}
        self.nets = {}
        self.special = {}
        self.components = {}
        self.pins = {}
        self.units = None
        self.die = None
        self.read()

    def line_of(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def read(self):
        try:
            with open(self.path) as handle:
                self.text = handle.read()
        except OSError as error:
            fail([f"cannot read {self.path}: {error.strerror}"])
        try:
            self.parse()
        except Unparsed as error:
            offset = error.args[1] if len(error.args) > 1 else self.offset
            fail([f"{self.path}: unparsed statement at line {self.line_of(offset)}, {error.args[0]}"])
        except (IndexError, ValueError) as error:
            fail([f"{self.path}: unparsed statement at line {self.line_of(self.offset)} ({error})"])
        del self.text

    def parse(self):
        text = self.text
        position = 0
        self.offset = 0
        seen = set()
        keyword_pattern = re.compile(r"\s*(#[^\n]*\n\s*)*(\S+)")
        while True:
            match = keyword_pattern.match(text, position)
            if not match:
                raise Unparsed("no END DESIGN", position)
            keyword = match.group(2)
            self.offset = match.start(2)
            if keyword == "END":
                if text[self.offset:].split() != ["END", "DESIGN"]:
                    raise Unparsed(text[self.offset:self.offset + 60].strip())
                break
            end = text.find(";", self.offset)
            if end < 0:
                raise Unparsed(f"{keyword} without ';'")
            tokens = text[self.offset:end].split()
            if keyword in seen and keyword not in ("ROW", "TRACKS", "GCELLGRID", "HISTORY"):
                raise Unparsed(f"{keyword} twice")
            seen.add(keyword)
            if keyword in STATEMENTS:
                self.header.append(" ".join(tokens))
                if keyword == "UNITS":
                    self.units = float(tokens[3])
                if keyword == "DIEAREA":
                    self.die = " ".join(tokens[1:])
                position = end + 1
            elif keyword in SECTIONS or keyword == "PROPERTYDEFINITIONS":
                closing = re.compile(r"^\s*END %s\s*$" % keyword, re.M).search(text, end + 1)
                if not closing:
                    raise Unparsed(f"{keyword} without END {keyword}")
                body_start = end + 1
                body = text[body_start:closing.start()]
                if keyword == "PROPERTYDEFINITIONS":
                    self.header.append(" ".join(body.split()))
                else:
                    self.read_section(keyword, tokens, body, body_start)
                position = closing.end()
            else:
                raise Unparsed(f"keyword {keyword}")
        missing = [keyword for keyword in REQUIRED if keyword not in seen]
        if missing:
            raise Unparsed(f"no {' '.join(missing)} section", 0)

    def read_section(self, keyword, tokens, body, body_start):
        if len(tokens) != 2 or not tokens[1].isdigit():
            raise Unparsed(" ".join(tokens))
        expected = int(tokens[1])
        found = 0
        other = []
        for offset, statement in statements(body, body_start):
            self.offset = offset
            found += 1
            if keyword == "VIAS":
                name, layers = read_via_definition(statement)
                self.vias[name] = layers
                other.append(" ".join(statement))
            elif keyword in ("NETS", "SPECIALNETS"):
                net = read_net(statement, keyword == "SPECIALNETS", self.vias)
                table = self.nets if keyword == "NETS" else self.special
                if net.name in table:
                    raise Unparsed(f"net {net.name} twice")
                table[net.name] = net
            elif keyword == "COMPONENTS":
                name, master, placement, text = read_component(statement)
                if name in self.components:
                    raise Unparsed(f"component {name} twice")
                self.components[name] = (master, placement, text)
            elif keyword == "PINS":
                check_keywords(statement, PIN_KEYWORDS)
                if statement[1] in self.pins:
                    raise Unparsed(f"pin {statement[1]} twice")
                self.pins[statement[1]] = " ".join(statement)
            else:
                if statement[0] != "-":
                    raise Unparsed("a statement starts with '-'")
                other.append(" ".join(statement))
        if found != expected:
            raise Unparsed(f"{keyword} holds {found} statements, its header says {expected}", body_start)
        self.sections[keyword] = sorted(other)


# ----------------------------------------------------------------------------
# Shapes, layers and lengths
# ----------------------------------------------------------------------------
def shape_layers(shape, vias):
    if shape[0] == "via":
        return via_layers(shape[1], vias)
    return (shape[1],)


def length(shapes):
    return sum(abs(shape[4][0] - shape[3][0]) + abs(shape[4][1] - shape[3][1])
               for shape in shapes if shape[0] == "wire")


# A V1 via of the net within an M1 wire or rectangle
def under_cut(shape, shapes, vias):
    left, right = sorted((shape[3][0], shape[4][0]))
    bottom, top = sorted((shape[3][1], shape[4][1]))
    for other in shapes:
        if other[0] == "via" and "V1" in via_layers(other[1], vias):
            x, y = other[3]
            if left <= x <= right and bottom <= y <= top:
                return True
    return False


# ----------------------------------------------------------------------------
# Patch and allowance files
# ----------------------------------------------------------------------------
def read_patch(path):
    # A spare patch (cell,kind,group,pin,before,after) or a base-layer patch
    # (action,cell,master,pin,net,x_um,y_um), whose added and removed cells
    # are returned with the nets
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail([f"cannot read {path}: {error.strerror}"])
    rows = list(csv.reader(lines))
    spare_header = ["cell", "kind", "group", "pin", "before", "after"]
    base_header = ["action", "cell", "master", "pin", "net", "x_um", "y_um"]
    if not rows or rows[0] not in (spare_header, base_header):
        fail([f"{path}: no header '{','.join(spare_header)}' or '{','.join(base_header)}'"])
    nets = set()
    cells = {"add": {}, "remove": {}}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail([f"{path}: row {number} of the table has {len(row)} fields, not {len(rows[0])}"])
        if rows[0] == spare_header:
            nets.update(name for name in row[4:6] if name)
        elif row[0] in cells:
            cells[row[0]][row[1]] = row[2]
        elif row[0] == "connect" and row[4]:
            nets.add(row[4])
        else:
            fail([f"{path}: row {number} has the action '{row[0]}'"])
    if not nets:
        fail([f"{path}: the patch names no net"])
    return nets, cells


def read_allowance(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except OSError as error:
        fail([f"cannot read {path}: {error.strerror}"])
    except tomllib.TOMLDecodeError as error:
        fail([f"{path}: {error}"])
    unknown = set(table) - {"net", "layer", "cell"}
    if unknown:
        fail([f"{path}: unknown key {' '.join(sorted(unknown))}"])
    allowed = {"net": {}, "layer": {}, "cell": {}}
    for kind in ("net", "layer", "cell"):
        entries = table.get(kind, [])
        if not isinstance(entries, list):
            fail([f"{path}: {kind} must be an array of tables, [[{kind}]]"])
        # A layer is allowed for one net, and only for shapes that the
        # change removes from it
        keys = {"name", "net", "trial", "reason"} if kind == "layer" else {"name", "trial", "reason"}
        for entry in entries:
            if not isinstance(entry, dict) or set(entry) != keys \
                    or not all(isinstance(value, str) and value.strip() for value in entry.values()):
                fail([f"{path}: each [[{kind}]] holds exactly {', '.join(sorted(keys))}, none of them empty"])
            if entry["name"] in allowed[kind]:
                fail([f"{path}: {kind} {entry['name']} named twice"])
            if kind == "layer" and entry["name"] not in LAYERS:
                fail([f"{path}: layer {entry['name']} is no layer of the kit"])
            allowed[kind][entry["name"]] = entry
    return allowed


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare the wiring of two DEF files by net and layer.")
    parser.add_argument("start")
    parser.add_argument("patched")
    parser.add_argument("patch")
    parser.add_argument("allowance")
    parser.add_argument("report")
    parser.add_argument("frozen")
    arguments = parser.parse_args()

    patch_nets, patch_cells = read_patch(arguments.patch)
    allowed = read_allowance(arguments.allowance)
    start = Layout(arguments.start)
    patched = Layout(arguments.patched)
    reasons = []
    used = {"net": set(), "layer": set(), "cell": set()}
    cell_changes = {}

    # Everything but the nets and components
    if start.die != patched.die:
        reasons.append(f"die area changed from {start.die} to {patched.die}")
    before = collections.Counter(start.header)
    after = collections.Counter(patched.header)
    for side, extra in (("start", before - after), ("patched DEF", after - before)):
        for statement in sorted(extra):
            if not statement.startswith("DIEAREA"):
                reasons.append(f"statement '{statement[:80]}' only in the {side}")
    for section in sorted(set(start.sections) | set(patched.sections)):
        if start.sections.get(section) != patched.sections.get(section):
            reasons.append(f"section {section} changed")
    for name in sorted(set(start.pins) | set(patched.pins)):
        if start.pins.get(name) != patched.pins.get(name):
            reasons.append(f"pin {name} changed")

    # Components. A base-layer patch adds and removes the cells that it
    # names, and the nets of a removed cell are the patch's too. Cells that
    # the allowance names by pattern, such as the fill of the rows that the
    # new cells took, may also change.
    for name, master in patch_cells["add"].items():
        if name not in patched.components or patched.components[name][0] != master:
            reasons.append(f"component {name} of {master}, which the patch adds, is not in the patched DEF")
    for name, master in patch_cells["remove"].items():
        if name not in start.components or start.components[name][0] != master:
            reasons.append(f"component {name} of {master}, which the patch removes, is not in the start")
        elif name in patched.components:
            reasons.append(f"component {name}, which the patch removes, is still in the patched DEF")
    for net in start.nets.values():
        if any(pin.split()[0] in patch_cells["remove"] for pin in net.connections):
            patch_nets.add(net.name)
    for name in sorted(set(start.components) | set(patched.components)):
        before = start.components.get(name)
        after = patched.components.get(name)
        if before == after:
            continue
        if (before is None and name in patch_cells["add"]) or (after is None and name in patch_cells["remove"]):
            continue
        pattern = next((pattern for pattern in allowed["cell"] if fnmatch.fnmatchcase(name, pattern)), None)
        if pattern is not None:
            used["cell"].add(pattern)
            cell_changes[pattern] = cell_changes.get(pattern, 0) + 1
            continue
        if before is None:
            reasons.append(f"component {name} added")
        elif after is None:
            reasons.append(f"component {name} removed")
        elif before[0] != after[0]:
            reasons.append(f"component {name} changed its master from {before[0]} to {after[0]}")
        elif before[1] != after[1]:
            reasons.append(f"component {name} moved from {before[1]} to {after[1]}")
        else:
            reasons.append(f"component {name} changed: {after[2][:80]}")

    # Special nets
    for name in sorted(set(start.special) | set(patched.special)):
        before = start.special.get(name)
        after = patched.special.get(name)
        if before is None or after is None:
            reasons.append(f"special net {name} {'added' if before is None else 'removed'}")
            continue
        changed = before.shapes ^ after.shapes
        if changed:
            layers = {layer for shape in changed for layer in shape_layers(shape, start.vias | patched.vias)}
            reasons.append(f"special net {name} changed on {' '.join(sorted(layers, key=LAYERS.index))}")
        if before.connections != after.connections or before.attributes != after.attributes:
            reasons.append(f"special net {name} changed its pins or attributes")

    # A check that compares nothing fails
    for layout in (start, patched):
        if not layout.components or not any(net.shapes for net in layout.nets.values()):
            reasons.append(f"{layout.path}: no placed component or no routed net to compare")
    missing = sorted(name for name in patch_nets if name not in start.nets and name not in patched.nets)
    for name in missing:
        reasons.append(f"net {name} of the patch is in neither DEF")

    # Signal nets
    vias = start.vias | patched.vias
    masks = {}
    rerouted = []
    for name in sorted(set(start.nets) | set(patched.nets)):
        before = start.nets.get(name)
        after = patched.nets.get(name)
        if before and after and before.shapes == after.shapes and before.connections == after.connections \
                and before.attributes == after.attributes:
            continue
        before_shapes = before.shapes if before else set()
        after_shapes = after.shapes if after else set()
        changed = before_shapes ^ after_shapes
        counts = {}
        for shape in changed:
            for layer in shape_layers(shape, vias):
                counts[layer] = counts.get(layer, 0) + 1
        touched = sorted(counts, key=LAYERS.index)
        if before is None:
            kind = "new"
        elif after is None:
            kind = "removed"
        elif before.connections != after.connections:
            kind = "pins and wires" if changed else "pins"
        elif before.attributes != after.attributes:
            kind = "attributes and wires" if changed else "attributes"
        else:
            kind = "wires"
        where = " ".join(touched) or "no layer"

        if name in patch_nets:
            source = "patch"
        elif name in allowed["net"]:
            source = "allowance"
            used["net"].add(name)
        else:
            what = {"new": "is new", "removed": "was removed", "pins": "changed its pins",
                    "attributes": "changed its attributes"}.get(kind, f"changed on {where}")
            reasons.append(f"net {name} {what}, which the patch does not change")
            continue

        if "USE CLOCK" in (after or before).attributes:
            reasons.append(f"clock net {name} changed on {where}, and a clock net must keep its wires")
        outside = []
        added_layers = {layer for shape in after_shapes - before_shapes for layer in shape_layers(shape, vias)}
        for layer in touched:
            if layer in PATCH_LAYERS:
                continue
            entry = allowed["layer"].get(layer)
            if entry is not None and entry["net"] == name and layer not in added_layers:
                used["layer"].add(layer)
            else:
                outside.append(layer)
        if outside:
            reasons.append(f"net {name} changed on {' '.join(outside)}, outside M1 to M4 and V1 to V3")

        # An M1 change must be a landing on a cell pin under a V1 of the net
        if "M1" not in allowed["layer"]:
            for shape in changed:
                if shape[0] != "via" and shape[1] == "M1":
                    owner = after_shapes if shape in after_shapes else before_shapes
                    if not under_cut(shape, owner, vias):
                        reasons.append(f"net {name} has an M1 {shape[0]} from {shape[3][:2]} to "
                                       f"{shape[4][:2]} under no V1 of the net")

        for layer, number in counts.items():
            masks[layer] = masks.get(layer, 0) + number
        rerouted.append((name, kind, source, where, length(before_shapes) / start.units,
                         length(after_shapes) / start.units))

    for name in sorted(set(allowed["net"]) - used["net"]):
        reasons.append(f"the allowance of net {name} matches no change outside the patch")
    for name in sorted(set(allowed["layer"]) - used["layer"]):
        reasons.append(f"the allowance of layer {name} matches no change")
    for name in sorted(set(allowed["cell"]) - used["cell"]):
        reasons.append(f"the allowance of cells {name} matches no change")
    if reasons:
        fail(reasons)

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    touched = sorted(masks, key=LAYERS.index)
    summary = (f"mask_compare: PASS, {len(rerouted)} nets rerouted, "
               f"masks: {' '.join(touched) or 'none'}")
    with open(arguments.report, "w") as handle:
        handle.write(f"# Wiring compared by net and layer: {arguments.start} against {arguments.patched}\n")
        handle.write(f"# patch {arguments.patch} ({len(patch_nets)} nets), allowance {arguments.allowance}\n")
        handle.write("\nMasks touched\n")
        handle.write(f"{'layer':8s} {'shapes':>8s}\n")
        for layer in touched:
            handle.write(f"{layer:8s} {masks[layer]:8d}\n")
        handle.write("\nRerouted nets\n")
        handle.write(f"{'net':40s} {'change':16s} {'by':10s} {'before_um':>10s} {'after_um':>10s}  layers\n")
        for name, kind, source, where, before, after in rerouted:
            handle.write(f"{name:40s} {kind:16s} {source:10s} {before:10.2f} {after:10.2f}  {where}\n")
        unchanged = sorted(name for name in patch_nets if name not in {row[0] for row in rerouted})
        handle.write(f"\nNets of the patch with unchanged wiring: {' '.join(unchanged) or 'none'}\n")
        handle.write("\nAllowances\n")
        for kind in ("net", "layer", "cell"):
            for name, entry in sorted(allowed[kind].items()):
                count = f" ({cell_changes.get(name, 0)} changed)" if kind == "cell" else ""
                owner = f" of net {entry['net']}" if kind == "layer" else ""
                handle.write(f"{kind:6s} {name + owner:40s} {entry['trial']}: {entry['reason']}{count}\n")
        if patch_cells["add"] or patch_cells["remove"]:
            handle.write(f"cells  {len(patch_cells['add'])} added and {len(patch_cells['remove'])} removed "
                         "by the patch\n")
        if not allowed["net"] and not allowed["layer"] and not allowed["cell"]:
            handle.write("none\n")
        handle.write("\n" + summary + "\n")

    # ------------------------------------------------------------------------
    # Frozen table of the sign-off
    # ------------------------------------------------------------------------
    names = [row[0] for row in rerouted]
    own = sum(1 for row in rerouted if row[2] == "patch")
    neighbours = sum(1 for row in rerouted if row[2] == "allowance")
    frozen_layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7",
                     "M8", "V8", "M9"]
    with open(arguments.frozen, "w") as handle:
        handle.write("# Generated by eco/mask_compare.py from the release 1.1 slice DEF and the patched slice's DEF.\n")
        handle.write("[frozen]\n")
        handle.write('start  = "build/bgs_slice/final.def"\n')
        # A base-layer patch changes cells, so only the rest is kept
        if patch_cells["add"] or patch_cells["remove"]:
            handle.write('keep   = ["pins", "pin_order", "outline", "ports", "clock_tree"]\n')
        else:
            handle.write('keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]\n')
        handle.write("layers = [" + ", ".join(f'"{layer}"' for layer in frozen_layers) + "]\n")
        handle.write("except = [\n")
        for first in range(0, len(names), 6):
            handle.write("    " + ", ".join(f'"{name}"' for name in names[first:first + 6]) + ",\n")
        handle.write("]\n")
        change = "base-layer" if patch_cells["add"] or patch_cells["remove"] else "metal-only"
        handle.write(f'reason = "the {len(names)} nets routed again or removed by the {change} change, the {own} '
                     f'of the patch and {neighbours} neighbours named in the allowance, on the masks '
                     f'{" ".join(touched) or "none"}, and no clock net or special net"\n')
    print(summary)


if __name__ == "__main__":
    main()
