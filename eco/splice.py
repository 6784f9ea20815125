# ============================================================================
# splice.py : wiring of the changed nets spliced into the patched DEF
# ============================================================================

import re
import sys

patched_path, routed_path, nets_path, out_path = sys.argv[1:5]
changed = {line.strip() for line in open(nets_path) if line.strip()}


def section(text, name, path):
    match = re.search(r"\n(%s) (\d+) ;\n(.*?)\nEND %s\n" % (name, name), text, re.S)
    if not match:
        raise SystemExit(f"splice: ERROR, {path} has no {name} section")
    return match


def statements(body):
    # Each statement starts with '- NAME' and ends with ';' on its own line
    # or at the end of its last line
    found = {}
    order = []
    for statement in re.findall(r"^\s*- .*?;\s*$", body, re.S | re.M):
        name = statement.split()[1]
        found[name] = statement
        order.append(name)
    return found, order


patched = open(patched_path).read()
routed = open(routed_path).read()

# Nets
patched_nets = section(patched, "NETS", patched_path)
routed_nets = section(routed, "NETS", routed_path)
old_statements, order = statements(patched_nets.group(3))
new_statements, _ = statements(routed_nets.group(3))
if len(order) != int(patched_nets.group(2)):
    raise SystemExit(f"splice: ERROR, {patched_path} lists {patched_nets.group(2)} nets and holds {len(order)}")
missing = sorted(name for name in changed if name not in new_statements or name not in old_statements)
if missing:
    raise SystemExit(f"splice: ERROR, changed nets missing from a DEF: {' '.join(missing[:10])}")
unrouted = sorted(name for name in changed if "ROUTED" not in new_statements[name]
                  and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", new_statements[name].split("+")[0])) > 1)
if unrouted:
    raise SystemExit(f"splice: ERROR, changed nets left unrouted: {' '.join(unrouted[:10])}")
body = "\n".join(new_statements[name] if name in changed else old_statements[name] for name in order)
text = patched[:patched_nets.start(3)] + body + patched[patched_nets.end(3):]

# Vias that the router made for the changed nets
used = set()
for name in changed:
    used.update(re.findall(r"\)\s+([A-Za-z]\w*)", new_statements[name]))
routed_vias, _ = statements(section(routed, "VIAS", routed_path).group(3))
vias_match = section(text, "VIAS", patched_path)
patched_vias, via_order = statements(vias_match.group(3))
added = [name for name in sorted(used) if name in routed_vias and name not in patched_vias]
for name in sorted(used):
    if name in routed_vias and name in patched_vias and routed_vias[name].split() != patched_vias[name].split():
        raise SystemExit(f"splice: ERROR, via {name} differs between the DEF files")
if added:
    count = len(via_order) + len(added)
    via_body = vias_match.group(3) + "\n" + "\n".join(routed_vias[name] for name in added)
    text = text[:vias_match.start(2)] + str(count) + text[vias_match.end(2):vias_match.start(3)] + via_body + \
        text[vias_match.end(3):]
# The DEF writer puts the supply pins first, and a reader builds the pins in
# file order, but the release database holds them last. The abstract lists
# its pins in database order, so the supply pins are moved to the end here.
pins_match = section(text, "PINS", patched_path)
pin_statements, pin_order = statements(pins_match.group(3))
if len(pin_order) != int(pins_match.group(2)):
    raise SystemExit(f"splice: ERROR, {patched_path} lists {pins_match.group(2)} pins and holds {len(pin_order)}")
supply = [name for name in pin_order if re.search(r"\+ USE (POWER|GROUND)", pin_statements[name])]
pin_order = [name for name in pin_order if name not in supply] + supply
text = text[:pins_match.start(3)] + "\n".join(pin_statements[name] for name in pin_order) + text[pins_match.end(3):]
open(out_path, "w").write(text)
print(f"splice: {len(changed)} nets spliced, {len(added)} vias added")
