# ============================================================================
# design.py : design file of the six-slice derivative
# ============================================================================
"""Write the derivative's design file from the released top's.

    python3 kaunas_bgs6/design.py DESIGN COPY SLICES SDC SETTINGS > DERIVED

Each RTL, bench or model file is read from COPY where a patch changed it.
The bench takes the slice count from the define BGS_SLICES, since it may
not read the design's parameter, and the flow's constraints and settings
are the derivative's.
"""

import filecmp
import json
import os
import sys

source, copy, slices, sdc, settings = sys.argv[1:6]
design = json.load(open(source))


def patched(path):
    copied = os.path.join(copy, path)
    if os.path.exists(copied) and not filecmp.cmp(path, copied, shallow=False):
        return copied
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["bench"]["defines"] = {"BGS_SLICES": str(int(slices))}
design["model"] = patched(design["model"])
design["flow"] = {"config": settings, "sdc": [sdc]}

json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
