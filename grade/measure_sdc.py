# ============================================================================
# measure_sdc.py : copy of a level's constraints at another core period
# ============================================================================

import argparse
import re
import sys

CORE_CLOCK = "clk_core"

FUNC_ROW = re.compile(r"^(\s*func\s+\{?\s*)(\d+(?:\.\d+)?)(?=[\s}])")
CREATE_CLOCK = re.compile(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+\$(\w+)")
REFERENCE = re.compile(r"^\s*set\s+outside\s+\[at_mean_arrival\s+(\S+)\]")
VARIABLE = re.compile(r"^\s*set\s+(\w+)\s+(.*)$")
PORT_DELAY = re.compile(r"^(\s*set_(?:input|output)_delay\s.*-max\s+)(\S+)(\s.*)$")
MAX_DELAY = re.compile(r"^(\s*set_max_delay\s+)(\d+(?:\.\d+)?)(\s.*)$")


class Stop(Exception):
    pass


def figure(value):
    if value == int(value):
        return str(int(value))
    return f"{value:.1f}"


def is_command(line):
    stripped = line.strip()
    return stripped != "" and not stripped.startswith("#")


def rewrite(lines, period):
    changes = []

    # Functional period of the core clock
    rows = [number for number, line in enumerate(lines) if is_command(line) and FUNC_ROW.match(line)]
    if len(rows) != 1:
        raise Stop(f"expected one func row in the period table, found {len(rows)}")
    row = rows[0]
    match = FUNC_ROW.match(lines[row])
    old = float(match.group(2))
    text = figure(period).ljust(len(match.group(2)))
    lines[row] = lines[row][:match.start(2)] + text + lines[row][match.end(2):]
    changes.append((row, f"func period of {CORE_CLOCK} {figure(old)} -> {figure(period)} ps"))
    ratio = period / old

    # The period variable behind the core clock, and every other clock
    clocks = {}
    for line in lines:
        match = CREATE_CLOCK.match(line)
        if match:
            clocks[match.group(1)] = match.group(2)
    if CORE_CLOCK not in clocks:
        raise Stop(f"no create_clock of {CORE_CLOCK} with -period from a variable")
    period_variable = clocks[CORE_CLOCK]

    # Port budgets against the core clock. A literal figure is scaled with
    # the period; a variable must be derived from the period variable.
    reference = None
    definitions = {}
    for number, line in enumerate(lines):
        if not is_command(line):
            continue
        match = REFERENCE.match(line)
        if match:
            reference = match.group(1)
            continue
        match = VARIABLE.match(line)
        if match:
            definitions[match.group(1)] = match.group(2)
        match = PORT_DELAY.match(line)
        if not match or reference != CORE_CLOCK:
            continue
        value = match.group(2)
        if value.startswith("$"):
            name = value[1:]
            if name not in definitions or f"${period_variable}" not in definitions[name]:
                raise Stop(f"line {number + 1}: budget {value} does not derive from ${period_variable}")
            changes.append((number, f"budget {value} = {definitions[name]} follows the period"))
            continue
        try:
            budget = float(value)
        except ValueError:
            raise Stop(f"line {number + 1}: unread budget {value}")
        scaled = budget * ratio
        lines[number] = match.group(1) + figure(scaled) + match.group(3) + "\n"
        changes.append((number, f"port budget {figure(budget)} -> {figure(scaled)} ps "
                                f"({100 * budget / old:.0f}% of the period)"))

    # Crossing and reset bounds, one core period each
    bounds = 0
    for number, line in enumerate(lines):
        if not is_command(line) or not line.lstrip().startswith("set_max_delay"):
            continue
        match = MAX_DELAY.match(line)
        if not match:
            raise Stop(f"line {number + 1}: set_max_delay in an unread form: {line.strip()}")
        bound = float(match.group(2))
        if bound != old:
            raise Stop(f"line {number + 1}: set_max_delay {figure(bound)} is not the period {figure(old)}")
        lines[number] = match.group(1) + figure(period) + match.group(3) + "\n"
        changes.append((number, f"set_max_delay {figure(bound)} -> {figure(period)} ps"))
        bounds += 1
    if len(clocks) > 1 and bounds == 0:
        raise Stop(f"{len(clocks)} clocks and no set_max_delay bound between them")

    # Nothing may still hold the old period
    stale = re.compile(rf"(?<![\w.]){re.escape(figure(old))}(?![\w.])")
    for number, line in enumerate(lines):
        if is_command(line) and stale.search(line):
            raise Stop(f"line {number + 1} still holds {figure(old)}: {line.strip()}")

    return changes


def main():
    parser = argparse.ArgumentParser(description="Write a copy of an SDC with another functional core period.")
    parser.add_argument("sdc", help="constraints to copy")
    parser.add_argument("period", type=float, help="functional period of clk_core in ps")
    parser.add_argument("out", help="copy to write")
    arguments = parser.parse_args()

    with open(arguments.sdc) as channel:
        lines = channel.readlines()
    try:
        changes = rewrite(lines, arguments.period)
    except Stop as reason:
        print(f"measure_sdc: ERROR, {arguments.sdc}: {reason}", file=sys.stderr)
        sys.exit(1)

    with open(arguments.out, "w") as channel:
        channel.writelines(lines)
    print(f"measure_sdc: {arguments.sdc} -> {arguments.out}")
    for number, text in changes:
        print(f"  line {number + 1:4d}  {text}")


if __name__ == "__main__":
    main()
