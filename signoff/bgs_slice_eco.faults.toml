# ============================================================================
# bgs_slice_eco.faults.toml : planted faults of the changed slice
# ============================================================================

# ----------------------------------------------------------------------------
# Review faults of the release 1.1 slice
# ----------------------------------------------------------------------------
# Each rebuilds the patched copy after planting its patch, since the design
# file reads the slice's prepare unit and the testbench from that copy.
[[fault]]
name  = "review_R2_jacobi_reciprocal"
patch = "tests/faults/review_R2_jacobi_reciprocal.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "review_R3_splat_overflow"
patch = "tests/faults/review_R3_splat_overflow.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=pileup"

[[fault]]
name  = "review_R17_pass_c_response"
patch = "tests/faults/review_R17_pass_c_response.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=workload"

# ----------------------------------------------------------------------------
# Own checks on the changed slice
# ----------------------------------------------------------------------------
# The first scan cell of the layout netlist takes its functional input on SI
[[fault]]
name    = "check_scan_shift"
build   = "tclsh tests/faults/check_scan_input.tcl build/bgs_slice_eco/final.v"
command = "make --no-print-directory check-scan-shift-bgs_slice-eco-slice"
says    = "scan_shift: FAIL, bgs_slice: chain"
needs   = ["build/bgs_slice_eco/final.v", "build/checks/models/asap7_cells.v"]

# RVT and LVT cells of the final DEF turned SLVT in order, up to 40%
[[fault]]
name    = "check_slvt_share"
build   = "tclsh tests/faults/check_slvt_def.tcl build/bgs_slice_eco/final.def 40"
command = "make --no-print-directory check-slvt-share-bgs_slice-eco-slice"
says    = "slvt_share: FAIL, final.def:"
needs   = ["build/bgs_slice_eco/final.def"]

# An input of an unused spare joined to a signal net, which the patch does
# not name, since the change uses no spare
[[fault]]
name    = "check_spares_unnamed_use"
build   = "tclsh tests/faults/check_spare_unnamed.tcl build/bgs_slice_eco/final.def eco/slice_patch.csv spare_g07_nand2 A"
command = "make --no-print-directory check-spares-bgs_slice-eco-slice SPARE_DB=build/bgs_slice_eco/final.def"
says    = "spare_g07_nand2/A"
needs   = ["build/bgs_slice_eco/final.def", "build/bgs_slice_eco/spares/final.csv", "eco/slice_patch.csv"]

# A hole cut in the M4 obstructions of the unchanged abstract, over the
# datapath band that holds the change, checked against the new GDS
[[fault]]
name    = "check_abstract"
build   = "tclsh tests/faults/check_abstract_cut.tcl build/bgs_slice_eco/views/bgs_slice.lef M4 10 10 100 35"
command = "make --no-print-directory check-abstract-bgs_slice-eco-slice"
says    = "abstract: FAIL, M4 open over"
needs   = ["build/bgs_slice_eco/final.gds", "build/bgs_slice_eco/views/bgs_slice.lef"]

# ----------------------------------------------------------------------------
# Changed codes
# ----------------------------------------------------------------------------
# The patched RTL with one changed code back at its release 1.2 value. The
# sparse run's first frame holds a lone match at each of these codes, with a
# large residual and two iterations, so that z and x both show the code.
[[fault]]
name  = "eco_mu_f3"
patch = "tests/faults/eco_mu_f3.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f4"
patch = "tests/faults/eco_mu_f4.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f10"
patch = "tests/faults/eco_mu_f10.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f11"
patch = "tests/faults/eco_mu_f11.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f13"
patch = "tests/faults/eco_mu_f13.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

[[fault]]
name  = "eco_mu_f15"
patch = "tests/faults/eco_mu_f15.patch"
build = "make --no-print-directory eco-slice-sources"
fails = "bench:run/test=sparse"

# ----------------------------------------------------------------------------
# Comparison of the masks
# ----------------------------------------------------------------------------
# The comparison run on a copy of the patched DEF with one neighbour's wire
# moved one track, and on one with a patched wire lifted to M5
[[fault]]
name    = "eco_slice_moved_neighbour"
build   = "python3 tests/faults/eco_slice_moved_neighbour.py build/bgs_slice_eco/final.def eco/slice_patch.csv eco/slice_allowance.toml build/bgs_slice_eco/final.def"
command = "python3 eco/mask_compare.py build/bgs_slice/final.def build/bgs_slice_eco/final.def eco/slice_patch.csv eco/slice_allowance.toml build/bgs_slice_eco/mask_compare_fault.txt build/bgs_slice_eco/mask_compare_fault.toml"
says    = "which the patch does not change"
needs   = ["build/bgs_slice/final.def", "build/bgs_slice_eco/final.def"]

[[fault]]
name    = "eco_slice_lifted_wire"
build   = "python3 tests/faults/eco_slice_lifted_wire.py build/bgs_slice_eco/final.def eco/slice_patch.csv build/bgs_slice_eco/final.def"
command = "python3 eco/mask_compare.py build/bgs_slice/final.def build/bgs_slice_eco/final.def eco/slice_patch.csv eco/slice_allowance.toml build/bgs_slice_eco/mask_compare_fault.txt build/bgs_slice_eco/mask_compare_fault.toml"
says    = "changed on M5, outside M1 to M4 and V1 to V3"
needs   = ["build/bgs_slice/final.def", "build/bgs_slice_eco/final.def"]
