# ============================================================================
# eco_slice_moved_neighbour.py : deliberate test bug, neighbour wire moved one track
# ============================================================================

import re
import sys
import tomllib

if len(sys.argv) != 5:
    sys.exit("usage: python3 eco_slice_moved_neighbour.py DEF PATCH ALLOWANCE OUT")
source, patch, allowance, out = sys.argv[1:]

# Nets that the comparison lets change
named = set()
with open(patch) as handle:
    for line in handle:
        fields = line.rstrip("\n").split(",")
        if line.startswith("#"):
            continue
        if len(fields) == 6 and fields[0] != "cell":
            named.update(fields[4:6])
        elif len(fields) == 7 and fields[0] == "connect":
            named.add(fields[4])
with open(allowance, "rb") as handle:
    named.update(entry["name"] for entry in tomllib.load(handle).get("net", []))

with open(source) as handle:
    lines = handle.read().split("\n")

# M3 track pitch
step = None
for line in lines:
    match = re.fullmatch(r"TRACKS X -?\d+ DO \d+ STEP (\d+) LAYER M3 ;", line)
    if match:
        step = int(match.group(1))
        break
if step is None:
    sys.exit(f"eco_slice_moved_neighbour: no M3 tracks in {source}")

# First vertical M3 wire of any other net, one track to the east
piece = re.compile(r"(\s*(?:NEW|\+ ROUTED) M3 \( )(\d+)( \d+ \) \( \* \d+ \)( ;)?)")
inside = False
net = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    elif inside:
        words = line.split()
        if words[:1] == ["-"]:
            net = words[1]
        elif net not in named:
            match = piece.fullmatch(line)
            if match:
                lines[number] = f"{match.group(1)}{int(match.group(2)) + step}{match.group(3)}"
                break
else:
    sys.exit(f"eco_slice_moved_neighbour: no vertical M3 wire of an unnamed net in {source}")

with open(out, "w") as handle:
    handle.write("\n".join(lines))
print(f"eco_slice_moved_neighbour: net {net}, M3 wire at line {number + 1} moved {step} east")
