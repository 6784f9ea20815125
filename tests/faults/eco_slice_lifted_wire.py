# ============================================================================
# eco_slice_lifted_wire.py : deliberate test bug, patched wire lifted to M5
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: python3 eco_slice_lifted_wire.py DEF PATCH OUT")
source, patch, out = sys.argv[1:]

# Nets that the patch changes
named = set()
with open(patch) as handle:
    for line in handle:
        fields = line.rstrip("\n").split(",")
        if line.startswith("#"):
            continue
        if len(fields) == 6 and fields[0] != "cell":
            named.update(name for name in fields[4:6] if name)
        elif len(fields) == 7 and fields[0] == "connect" and fields[4]:
            named.add(fields[4])

with open(source) as handle:
    lines = handle.read().split("\n")

# First M2 to M4 wire of a patched net, its layer turned to M5 and its vias left
piece = re.compile(r"(\s*(?:NEW|\+ ROUTED) )M[234]( \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)( ;)?)")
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
        elif net in named:
            match = piece.fullmatch(line)
            if match:
                lines[number] = f"{match.group(1)}M5{match.group(2)}"
                break
else:
    sys.exit(f"eco_slice_lifted_wire: no M2 to M4 wire of a patched net in {source}")

with open(out, "w") as handle:
    handle.write("\n".join(lines))
print(f"eco_slice_lifted_wire: net {net}, wire at line {number + 1} lifted to M5")
