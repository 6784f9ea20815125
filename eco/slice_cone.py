# ============================================================================
# slice_cone.py : base-layer patch of the slice from the patched synthesis
# ============================================================================

import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--old-netlist", required=True)
parser.add_argument("--new-netlist", required=True)
parser.add_argument("--changed", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--top", default="bgs_slice")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def stop(text):
    print(f"slice_cone: ERROR, {text}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Liberty pin directions
# ----------------------------------------------------------------------------
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
        for position, (start, name) in enumerate(starts):
            end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
            body = text[start:end]
            outputs = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            outputs |= set(re.findall(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?output", body))
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\b", body))
            cells.setdefault(name, {"outputs": outputs, "sequential": sequential})
    return cells


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# One bit a pin: every pin of a cell in these netlists joins a single net
def read_netlist(path, cells):
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        stop(f"{path}: no module {args.top}")
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", module.group(1), re.S):
        cell_type, name, body = match.groups()
        if cell_type in ("input", "output", "wire", "inout", "assign"):
            continue
        if cell_type not in cells:
            stop(f"{path}: cell {cell_type} of {name} has no Liberty view")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if net == "":
                continue
            if "{" in net:
                bits = [bit.strip().lstrip("\\") for bit in net.strip("{} \n").split(",")]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                continue
            pins[pin] = net.lstrip("\\").strip()
        instances[name.lstrip("\\")] = (cell_type, pins)
    driver = {}
    loads = {}
    for name, (cell_type, pins) in instances.items():
        for pin, net in pins.items():
            if pin.split("[")[0] in cells[cell_type]["outputs"]:
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, driver, loads


cells = read_liberty(args.liberty)
old, old_driver, old_loads = read_netlist(args.old_netlist, cells)
new, new_driver, new_loads = read_netlist(args.new_netlist, cells)


def register_key(name):
    return name.split("$")[0]


def registers(instances):
    return {register_key(name): name for name, (cell_type, _) in instances.items()
            if cells[cell_type]["sequential"]}


old_registers = registers(old)
new_registers = registers(new)
changed = [line.strip() for line in open(args.changed) if line.strip() and not line.startswith("#")]
if not changed:
    stop(f"{args.changed} names no register")
for key in changed:
    if key not in old_registers or key not in new_registers:
        stop(f"register {key} is not in both netlists")

# ----------------------------------------------------------------------------
# New cone
# ----------------------------------------------------------------------------
# The patched synthesis's cells behind each changed register's data input,
# down to registers and ports. A register's output is taken from the release
# netlist's register of the same name, on the same pin.
leaf_nets = {}
cone = []


def old_net_of(net):
    source = new_driver.get(net)
    if source is None:
        if net in old_driver or net in old_loads:
            return net
        stop(f"net {net} of the patched synthesis has no driver and no counterpart")
    name, pin = source
    key = register_key(name)
    if cells[new[name][0]]["sequential"]:
        old_name = old_registers.get(key)
        if old_name is None:
            stop(f"register {key} is not in the release netlist")
        target = old[old_name][1].get(pin)
        if target is None:
            stop(f"{old_name} has no pin {pin} in the release netlist")
        return target
    return None


def walk(net):
    if net in leaf_nets:
        return
    mapped = old_net_of(net)
    if mapped is not None:
        leaf_nets[net] = mapped
        return
    leaf_nets[net] = None
    name, _ = new_driver[net]
    for pin, input_net in new[name][1].items():
        if pin not in cells[new[name][0]]["outputs"]:
            walk(input_net)
    cone.append(name)


for key in changed:
    walk(new[new_registers[key]][1]["D"])

# ----------------------------------------------------------------------------
# Cells of the release netlist left without a load
# ----------------------------------------------------------------------------
moved_pins = {(old_registers[key], "D") for key in changed}
removed = []
while True:
    dead = []
    for name, (cell_type, pins) in old.items():
        if name in removed or cells[cell_type]["sequential"] or not cells[cell_type]["outputs"]:
            continue
        if name.startswith("spare_"):
            continue
        outputs = [net for pin, net in pins.items() if pin in cells[cell_type]["outputs"]]
        if outputs and all(old_loads.get(net) and all(load in moved_pins or load[0] in removed
                                                      for load in old_loads[net]) for net in outputs):
            dead.append(name)
    if not dead:
        break
    removed.extend(dead)

# ----------------------------------------------------------------------------
# Names and places
# ----------------------------------------------------------------------------
# New cells and nets take numbered names. Each new cell starts at the mean
# place of the registers that the change reads and feeds, and then moves to
# the mean place of the pins that it joins, so that the legalizer has little
# to do.
units = None
places = {}
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
if units is None or not places:
    stop(f"{args.def_file}: no units or no placed components")

cone.sort(key=lambda name: int(re.sub(r"\D", "", name) or 0))
cell_names = {name: f"eco_rounding_{index}" for index, name in enumerate(cone)}
net_names = {}
for name in cone:
    for pin, net in new[name][1].items():
        if pin in cells[new[name][0]]["outputs"]:
            net_names[net] = f"eco_rounding_net_{len(net_names)}"


def target_net(net):
    return leaf_nets[net] if leaf_nets.get(net) is not None else net_names[net]


fixed = {}
for net, old_net in leaf_nets.items():
    if old_net is None:
        continue
    source = old_driver.get(old_net)
    if source and source[0] in places:
        fixed[old_net] = places[source[0]]
for key in changed:
    fixed.setdefault(("D", key), places[old_registers[key]])
centre = (sum(point[0] for point in fixed.values()) / len(fixed), sum(point[1] for point in fixed.values()) / len(fixed))
position = {name: centre for name in cone}
members = {}
for name in cone:
    for pin, net in new[name][1].items():
        members.setdefault(target_net(net), []).append(name)
for key in changed:
    members.setdefault(target_net(new[new_registers[key]][1]["D"]), []).append(("D", key))
for _ in range(60):
    for name in cone:
        points = []
        for pin, net in new[name][1].items():
            joined = target_net(net)
            if joined in fixed:
                points.append(fixed[joined])
            for other in members.get(joined, []):
                if other != name:
                    points.append(fixed[other] if isinstance(other, tuple) else position[other])
        if points:
            position[name] = (sum(point[0] for point in points) / len(points),
                              sum(point[1] for point in points) / len(points))

# ----------------------------------------------------------------------------
# Patch file
# ----------------------------------------------------------------------------
with open(args.out, "w") as handle:
    handle.write("# Generated by eco/slice_cone.py from the patched synthesis and the release netlist.\n")
    handle.write(f"# Registers changed: {' '.join(changed)}; {len(removed)} cells removed, {len(cone)} added.\n")
    handle.write("action,cell,master,pin,net,x_um,y_um\n")
    for name in sorted(removed, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        handle.write(f"remove,{name},{old[name][0]},,,,\n")
    for name in cone:
        x, y = position[name]
        handle.write(f"add,{cell_names[name]},{new[name][0]},,,{x:.3f},{y:.3f}\n")
    for name in cone:
        for pin, net in sorted(new[name][1].items()):
            handle.write(f"connect,{cell_names[name]},{new[name][0]},{pin},{target_net(net)},,\n")
    for key in changed:
        register = old_registers[key]
        handle.write(f"connect,{register},{old[register][0]},D,{target_net(new[new_registers[key]][1]['D'])},,\n")
print(f"slice_cone: {len(changed)} registers, {len(removed)} cells removed, {len(cone)} cells added, "
      f"{len(net_names)} new nets, {sum(1 for value in leaf_nets.values() if value is not None)} inputs")
