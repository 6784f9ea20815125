# ============================================================================
# reset_last.py : asynchronous reset moved to the last gate before a port
# ============================================================================
"""Rebuild the logic of the stream outputs that the stream reset clears.

    python3 grade/reset_last.py NETLIST OUT RESET TEST SYNCHRONIZER PORT=REGISTER ...

bgs_reset_sync clears a domain's outputs at once with its reset pin,
rst_out_n = rst_in_n & (second | test_mode), and each cleared output is
its register AND rst_out_n (bgs_stream_port). Synthesis shares rst_out_n
between the outputs and puts the reset port several cells from each, and
with the port buffers that layout adds, the reset then misses the bound of
one core period less the stream output budget, 79 ps at 0.909 ns.

Where synthesis maps rst_out_n to an OAI21 on the reset port and an
inverter, and each output to an AND2 of that inverter and the register's
term, each AND2 takes the reset port itself and the rest of its term is
formed ahead of it: one OR2 for (second | test_mode) and an AND2 for each
output. Otherwise each output named is driven anew by an AND2 of the reset
port and its register AND (second | test_mode), formed from the registers'
QN outputs, and the old driver, with any cell left driving nothing, is
removed. The function is the RTL's either way, and the sign-off's
equivalence check proves the netlist against the RTL. The script stops if
neither form can be made.
"""

import re
import sys

CELL = re.compile(r"^  (\S+) (\S+) +\(\n(.*?)\n  \);\n", re.M | re.S)
PLAIN_CELL = re.compile(r"^  (\S+) (\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
KEPT = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE|bgs_slice|fakeram)")
INV = "INVx1_ASAP7_75t_L"
OR2 = "OR2x2_ASAP7_75t_L"
AND2 = "AND2x2_ASAP7_75t_L"


def cell_text(master, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
    return f"  {master} {name} (\n{body}\n  );\n"


def rewire_in_place(text, reset):
    """The AND2s of synthesis's own form rewired, or None if it is not there."""
    outputs = set(re.findall(r"^  output (\w+);$", text, re.M))
    cells = []
    for match in PLAIN_CELL.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        cells.append((match, match.group(1), match.group(2), pins))

    def loads_of(net):
        return [c for c in cells if net in [v for k, v in c[3].items() if k != "Y"]]

    oai = [c for c in cells if c[1].startswith("OAI21x") and c[3].get("B") == reset]
    if len(oai) != 1:
        return None
    _, _, oai_name, oai_pins = oai[0]
    inverters = [c for c in loads_of(oai_pins["Y"]) if c[1].startswith("INVx")]
    if len(inverters) != 1:
        return None
    reset_out = inverters[0][3]["Y"]
    gates = [c for c in loads_of(reset_out)
             if c[1].startswith("AND2x") and c[3].get("Y") in outputs]
    if not gates:
        return None

    term = "grade_reset_term"
    added = [f"  {OR2} {term}_or (\n    .Y({term}),\n    .A({oai_pins['A1']}),\n    .B({oai_pins['A2']})\n  );\n"]
    wires = [term]
    edits = {}
    for match, master, name, pins in gates:
        port = pins["Y"]
        other = pins["B"] if pins["A"] == reset_out else pins["A"]
        hold = f"grade_reset_hold_{port}"
        wires.append(hold)
        added.append(f"  {AND2} {hold}_and (\n    .Y({hold}),\n    .A({other}),\n    .B({term})\n  );\n")
        edits[match.start()] = (match.end(), f"  {master} {name} (\n    .Y({port}),\n    .A({reset}),\n    .B({hold})\n  );\n")
        print(f"reset_last: {name} ({master}) drives {port} from {reset} and {hold}")

    pieces = []
    position = 0
    for start in sorted(edits):
        end, replacement = edits[start]
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)

    anchor = result.index("\nendmodule")
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    first_cell = PLAIN_CELL.search(result).start()
    result = result[:first_cell] + declarations + result[first_cell:anchor] + "\n" + "".join(added).rstrip("\n") + result[anchor:]
    print(f"reset_last: {len(gates)} outputs of {reset} rebuilt in place, {len(added)} cells added")
    return result


def rebuild_by_name(text, path, reset, test, synchronizer, pairs):
    """Each output driven anew from its register, as the RTL has it."""
    ports = set(re.findall(r"^  (?:input|output) (?:\[\d+:\d+\] )?(\w+);$", text, re.M))
    outputs = set(re.findall(r"^  output (\w+);$", text, re.M))
    output_buses = set(re.findall(r"^  output \[\d+:\d+\] (\w+);$", text, re.M))
    for port in [reset, test] + [port for port, _ in pairs]:
        if port not in ports:
            raise SystemExit(f"{path}: no scalar port {port}")

    cells = {}
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)

    def register_qn(register):
        names = [name for name in cells if name.startswith("\\" + register + "$")]
        if len(names) != 1 or "QN" not in cells[names[0]][1]:
            raise SystemExit(f"{path}: {len(names)} registers {register} with a QN output, not one")
        return cells[names[0]][1]["QN"]

    added = []
    wires = []
    removed = set()

    second = "grade_reset_second"
    term = "grade_reset_term"
    added.append(cell_text(INV, f"{second}_inv", [("A", register_qn(synchronizer)), ("Y", second)]))
    added.append(cell_text(OR2, f"{term}_or", [("A", test), ("B", second), ("Y", term)]))
    wires += [second, term]

    for port, register in pairs:
        if port not in outputs:
            raise SystemExit(f"{path}: {port} is not an output")
        drivers = [name for name, (_, pins) in cells.items()
                   if any(net == port and pin in OUTPUT_PINS for pin, net in pins.items())]
        if len(drivers) != 1:
            raise SystemExit(f"{path}: {len(drivers)} cells drive {port}, not one")
        removed.add(drivers[0])
        state = f"grade_reset_{port}_state"
        hold = f"grade_reset_{port}_hold"
        added.append(cell_text(INV, f"{state}_inv", [("A", register_qn(register)), ("Y", state)]))
        added.append(cell_text(AND2, f"{hold}_and", [("A", state), ("B", term), ("Y", hold)]))
        added.append(cell_text(AND2, f"grade_reset_{port}_and", [("A", reset), ("B", hold), ("Y", port)]))
        wires += [state, hold]
        print(f"reset_last: {port} = {reset} & {register} & ({synchronizer} | {test}), "
              f"in place of {drivers[0]} ({cells[drivers[0]][0]})")

    # Cells that now drive nothing, old drivers first. A block's bus pins
    # take concatenations of nets.
    def nets_of(value):
        return [net.strip() for net in re.split(r"[{},]", value) if net.strip()]

    new_inputs = {net for cell in added for pin, net in PIN.findall(cell) if pin not in OUTPUT_PINS}
    while True:
        loaded = set(outputs) | new_inputs
        for name, (master, pins) in cells.items():
            if name not in removed:
                for pin, value in pins.items():
                    if pin not in OUTPUT_PINS:
                        loaded.update(nets_of(value))
        dead = [name for name, (master, pins) in cells.items()
                if name not in removed and not KEPT.match(master)
                and all(net not in loaded and net.split("[")[0] not in output_buses
                        for pin, net in pins.items() if pin in OUTPUT_PINS)]
        if not dead:
            break
        removed.update(dead)
    for name in sorted(removed):
        print(f"reset_last: removed {name} ({cells[name][0]})")

    pieces = []
    position = 0
    for match in CELL.finditer(text):
        if match.group(2) in removed:
            pieces.append(text[position:match.start()])
            position = match.end()
    pieces.append(text[position:])
    result = "".join(pieces)
    first = CELL.search(result).start()
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    last = result.rindex("\nendmodule")
    result = result[:first] + declarations + result[first:last + 1] + "".join(added) + result[last + 1:]
    print(f"reset_last: {len(pairs)} outputs of {reset} rebuilt, {len(added)} cells added, "
          f"{len(removed)} removed")
    return result


def main():
    if len(sys.argv) < 7:
        raise SystemExit("usage: reset_last.py NETLIST OUT RESET TEST SYNCHRONIZER PORT=REGISTER ...")
    path, out, reset, test, synchronizer = sys.argv[1:6]
    pairs = [argument.split("=", 1) for argument in sys.argv[6:]]
    text = open(path).read()
    result = rewire_in_place(text, reset)
    if result is None:
        result = rebuild_by_name(text, path, reset, test, synchronizer, pairs)
    open(out, "w").write(result)


if __name__ == "__main__":
    main()
