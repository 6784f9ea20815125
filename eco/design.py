# ============================================================================
# design.py : design file of the patched copy
# ============================================================================

import json
import os
import sys
import filecmp

source, copy = sys.argv[1], sys.argv[2]
design = json.load(open(source))


# A file is read from the copy only where a patch changed it, so the slice
# keeps the RTL that its own sign-off read.
def patched(path):
    copied = os.path.join(copy, path)
    if os.path.exists(copied) and not filecmp.cmp(path, copied, shallow=False):
        return copied
    return path


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["model"] = patched(design["model"])
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
