# ============================================================================
# design.py : design file of a speed grade
# ============================================================================
"""Write a speed grade's design file from a released one.

    python3 grade/design.py DESIGN COPY PERIOD_NS SDC > GRADE_DESIGN

Each RTL, bench or model file is read from COPY where a patch changed it,
clk_core gets PERIOD_NS as period and target, and the flow's constraints
are the grade's SDC. The sign-off command
gives every bench run the period of the first clock, so the clock must be
the design file's first.
"""

import filecmp
import json
import os
import sys

source, copy, period, sdc = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
design = json.load(open(source))


def patched(path):
    copied = os.path.join(copy, path)
    if os.path.exists(copied) and not filecmp.cmp(path, copied, shallow=False):
        return copied
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])

clocks = design["clocks"]
if not clocks or clocks[0]["port"] != "clk_core":
    raise SystemExit(f"{source}: clk_core is not the first clock")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
design["flow"]["sdc"] = [sdc]

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
