# ============================================================================
# reset_last.py : asynchronous reset moved to the last gate before a port
# ============================================================================
"""Rebuild the gates between an asynchronous reset and the outputs it clears.

    python3 grade/reset_last.py NETLIST RESET_PORT OUT

bgs_reset_sync clears a domain's outputs at once with its reset pin:
rst_out_n = rst_in_n & (second | test_mode), and each cleared output is
valid & rst_out_n. Synthesis maps that to the reset port's OAI21, an
inverter, and an AND2 for each output, fed through another inverter from
the register's QN. With the port buffers that layout adds, the reset port
then reaches the output through five cells, and at 0.909 ns the bound of
one core period less the stream output budget leaves 79 ps for them.

Here each such AND2 takes the reset port itself, and the rest of its term,
register and (second | test_mode), is formed ahead of it off the reset's
path: one OR2 for the synchronizer term and an AND2 for each output. The
logic is unchanged, and the sign-off's equivalence check proves the
netlist against the RTL. The script stops unless it finds the pattern.
"""

import re
import sys

CELL = re.compile(r"^  (\S+) (\S+) \(\n(.*?)\n  \);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OR2 = "OR2x2_ASAP7_75t_L"
AND2 = "AND2x2_ASAP7_75t_L"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: reset_last.py NETLIST RESET_PORT OUT")
    path, reset, out = sys.argv[1:]
    text = open(path).read()
    outputs = set(re.findall(r"^  output (\w+);$", text, re.M))

    cells = []
    for match in CELL.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        cells.append((match, match.group(1), match.group(2), pins))

    def driven_by(net):
        return [c for c in cells if c[3].get("Y") == net]

    def loads_of(net):
        return [c for c in cells if net in [v for k, v in c[3].items() if k != "Y"]]

    # The reset port's OAI21 and the inverter behind it
    oai = [c for c in cells if c[1].startswith("OAI21x") and c[3].get("B") == reset]
    if len(oai) != 1:
        raise SystemExit(f"{path}: {len(oai)} OAI21 cells take {reset} on B, not one")
    _, _, oai_name, oai_pins = oai[0]
    inverters = [c for c in loads_of(oai_pins["Y"]) if c[1].startswith("INVx")]
    if len(inverters) != 1:
        raise SystemExit(f"{path}: {len(inverters)} inverters follow {oai_name}, not one")
    reset_out = inverters[0][3]["Y"]

    # Every AND2 that drives an output port from the synchronized reset
    gates = [c for c in loads_of(reset_out)
             if c[1].startswith("AND2x") and c[3].get("Y") in outputs]
    if not gates:
        raise SystemExit(f"{path}: no AND2 drives an output from {reset_out}")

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
    first_cell = CELL.search(result).start()
    result = result[:first_cell] + declarations + result[first_cell:anchor] + "\n" + "".join(added).rstrip("\n") + result[anchor:]
    open(out, "w").write(result)
    print(f"reset_last: {len(gates)} outputs of {reset} rebuilt, {len(added)} cells added")


if __name__ == "__main__":
    main()
