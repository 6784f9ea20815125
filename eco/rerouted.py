# ============================================================================
# rerouted.py : nets whose wiring differs between two DEF files
# ============================================================================

import re
import sys


def read_nets(path):
    text = open(path).read()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"\n%s \d+ ;(.*?)\nEND %s" % (section, section), text, re.S)
        if not match:
            raise SystemExit(f"{path}: no {section} section")
        for statement in match.group(1).split(";"):
            statement = statement.strip()
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            use = re.search(r"\+ USE (\w+)", statement)
            routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)", statement, maxsplit=1)
            wiring = routing[1] if len(routing) > 1 else ""
            wiring = re.sub(r"\+ USE \w+", "", wiring)
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", routing[0])
            length = 0.0
            for piece in re.split(r"\bNEW\b", wiring):
                previous = None
                for point in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", piece):
                    x, y = point.groups()
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length += abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                    previous = current
            nets[(section, name)] = {
                "use": use.group(1) if use else "SIGNAL",
                "wiring": " ".join(wiring.split()),
                "pins": sorted(pins),
                "length": length,
            }
    return nets


start_path, final_path, out_path = sys.argv[1:4]
start = read_nets(start_path)
final = read_nets(final_path)
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(final_path).read()).group(1))

rows = []
for key in sorted(set(start) | set(final)):
    before = start.get(key)
    after = final.get(key)
    if before and after and before["wiring"] == after["wiring"] and before["pins"] == after["pins"]:
        continue
    section, name = key
    use = (after or before)["use"]
    if before is None:
        change = "new"
    elif after is None:
        change = "removed"
    elif before["pins"] != after["pins"]:
        change = "pins and wires"
    else:
        change = "wires"
    rows.append((section, name, use, change,
                 before["length"] / units if before else 0.0, after["length"] / units if after else 0.0))

with open(out_path, "w") as handle:
    handle.write(f"# Nets whose wiring differs: {start_path} against {final_path}\n")
    handle.write(f"{'section':12s} {'net':40s} {'use':8s} {'change':16s} {'before_um':>10s} {'after_um':>10s}\n")
    for section, name, use, change, before, after in rows:
        handle.write(f"{section:12s} {name:40s} {use:8s} {change:16s} {before:10.1f} {after:10.1f}\n")
    clocks = [row[1] for row in rows if row[2] == "CLOCK"]
    special = [row[1] for row in rows if row[0] == "SPECIALNETS"]
    summary = (f"rerouted: {len(rows)} nets differ, {sum(1 for row in rows if row[3] != 'wires')} of them with "
               f"changed pins, {len(clocks)} clock nets ({' '.join(clocks) or 'none'}), "
               f"{len(special)} special nets")
    handle.write(summary + "\n")
print(summary)
