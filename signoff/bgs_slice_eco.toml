# ============================================================================
# bgs_slice_eco.toml : sign-off of the slice after its rounding change
# ============================================================================
include = ["signoff/bgs_slice.limits.toml", "flow/bgs_slice/power_sources.toml",
           "signoff/bgs_slice_eco.faults.toml", "signoff/bgs_slice_eco.frozen.toml"]

# The patched copy of the RTL and testbench, written by make eco-slice-sources
design  = "build/bgs_slice_eco/design.json"

[files]
synth = "build/bgs_slice_eco/synth.v"
def   = "build/bgs_slice_eco/final.def"
gds   = "build/bgs_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Change of the release 1.1 slice
# ----------------------------------------------------------------------------
# The change needs base layers, so cells are added and removed. No other
# cell moves or changes size, and only the nets that the patch changes are
# routed again, as the frozen table in its own file lists them.
[[goal]]
figure = "cells_added"
max    = 45

[[goal]]
figure = "cells_removed"
max    = 17

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 85

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bgs_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bgs_slice.sdc"]
vars = { SDC_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan cells are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice has no reset synchronizer or other use for test mode, and keeps the port so every level has the same test pins"

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/bgs_slice_eco/bgs_slice_*.lib"
built     = "build/kaunas_bgs_eco_slice/handoff/bgs_slice/bgs_slice_*.lib"

[[rebuilt]]
committed = "views/bgs_slice_eco/bgs_slice_spares.csv"
built     = "build/kaunas_bgs_eco_slice/handoff/bgs_slice/bgs_slice_spares.csv"
