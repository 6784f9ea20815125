# ============================================================================
# bgs_slice_1100_repair.toml : sign-off of the solver slice, 1.1 GHz grade
# ============================================================================
include = ["signoff/bgs_slice_1100.limits.toml", "flow/bgs_slice/power_sources.toml",
           "signoff/bgs_slice_1100_repair.faults.toml", "signoff/bgs_slice_1100_repair.check_faults.toml"]

# The repaired RTL and bench with clk_core at 0.909 ns, written by
# make GRADE=1100 grade-sources
design  = "build/bgs_slice_1100_repair/design.json"

[files]
synth = "build/bgs_slice_1100_repair/synth.v"
def   = "build/bgs_slice_1100_repair/final.def"
gds   = "build/bgs_slice_1100_repair/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/bgs_slice_1100.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/bgs_slice_1100.sdc"]
vars = { SDC_MODE = "shift" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every slice port is registered on both sides of the boundary. The slice
# keeps 40% of the period at each port and the top the other 60%.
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
committed = "views/bgs_slice_1100_repair/bgs_slice_*.lib"
built     = "build/kaunas_bgs_1100_repair/handoff/bgs_slice/bgs_slice_*.lib"

[[rebuilt]]
committed = "views/bgs_slice_1100_repair/bgs_slice.lef"
built     = "build/kaunas_bgs_1100_repair/handoff/bgs_slice/bgs_slice.lef"

[[rebuilt]]
committed = "views/bgs_slice_1100_repair/bgs_slice_spares.csv"
built     = "build/kaunas_bgs_1100_repair/handoff/bgs_slice/bgs_slice_spares.csv"
