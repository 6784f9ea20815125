# ============================================================================
# drc_windows.py : sign-off DRC windows that hold the changed wiring
# ============================================================================

import glob
import re
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: drc_windows.py DRC_FOLDER DEF CHANGED_NETS")
folder, def_path, nets_path = sys.argv[1:4]

# ----------------------------------------------------------------------------
# Windows that the deck ran on
# ----------------------------------------------------------------------------
# Each window's GDS holds the whole die's outline and its own clip of the
# routing; the clip of M1 to M3 (layers 18, 21 and 25 of the kit's map)
# gives the window.
windows = []
for path in sorted(glob.glob(f"{folder}/window*.gds")):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for layer in (18, 21, 25):
        index = layout.find_layer(layer, 0)
        if index is not None:
            for shape in top.shapes(index).each():
                box += shape.bbox()
    if box.empty():
        sys.exit(f"drc_windows: ERROR, {path} holds no routing")
    scale = layout.dbu
    windows.append((path.split("/")[-1], box.left * scale, box.bottom * scale, box.right * scale, box.top * scale))
if not windows:
    sys.exit(f"drc_windows: ERROR, no window in {folder}")

# ----------------------------------------------------------------------------
# Points of the changed nets' wiring
# ----------------------------------------------------------------------------
# Patches (RECT) are offsets from the point before them and are left out
changed = {line.strip() for line in open(nets_path) if line.strip()}
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
points = []
for statement in nets.split(";"):
    words = statement.split()
    if len(words) > 1 and words[0] == "-" and words[1] in changed and "+ ROUTED" in statement:
        wiring = re.sub(r"RECT\s*\([^)]*\)", "", statement.split("+ ROUTED", 1)[1])
        points.extend((int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", wiring))
if not points:
    sys.exit(f"drc_windows: ERROR, no wiring of the nets of {nets_path} in {def_path}")

print(f"drc_windows: {len(points)} wiring points of {len(changed)} nets, x {min(p[0] for p in points):.1f} to "
      f"{max(p[0] for p in points):.1f} um, y {min(p[1] for p in points):.1f} to {max(p[1] for p in points):.1f} um")
print(f"drc_windows: {len(windows)} windows drawn, those that hold the wiring:")
for name, left, bottom, right, top in windows:
    inside = sum(1 for x, y in points if left - 0.5 <= x <= right + 0.5 and bottom - 0.5 <= y <= top + 0.5)
    if inside:
        print(f"    {name:14s} x {left:6.1f} to {right:6.1f}, y {bottom:6.1f} to {top:6.1f} um, {inside} points")
