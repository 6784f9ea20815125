# ============================================================================
# bgs_slice_repair.check_faults.toml : own-check faults on the 1.0 GHz grade slice
# ============================================================================
# Each fault damages one input of an own check in the sign-off's copy of the
# project and build, and the check must then fail. The commands call targets
# that remake no layout stage. The repair patches the file that the reset
# fault damages, so the fault damages rtl/ and the patched copy is made again.

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The first scan cell of the layout netlist takes its functional input on SI.
[[fault]]
name    = "check_scan_shift"
build   = "tclsh tests/faults/check_scan_input.tcl build/bgs_slice_repair/final.v"
command = "make --no-print-directory GRADE=1000 check-scan-shift-bgs_slice"
says    = "scan_shift: FAIL, bgs_slice: chain"
needs   = ["build/bgs_slice_repair/final.v", "build/checks/models/asap7_cells.v"]

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The reset term of splat_ready taken out of the RTL. The bench clock follows
# the grade's 1,000 ps, so 1,000 edges fall in the 1 us window.
[[fault]]
name    = "check_reset_xcheck"
build   = "tclsh tests/faults/check_replace.tcl rtl/bgs_splat_accum.sv 'splat_ready\\s*<=\\s*1.b0\\s*;' '' && make --no-print-directory GRADE=1000 grade-sources"
command = "make --no-print-directory GRADE=1000 check-reset-xcheck-bgs_slice-rtl"
says    = "reset_xcheck: FAIL, bgs_slice rtl: splat_ready unknown at 1000 of 1000 edges"
needs   = ["build/bgs_slice_repair/design.json"]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# RVT and LVT cells of the final DEF turned SLVT in order, up to 40%
[[fault]]
name    = "check_slvt_share"
build   = "tclsh tests/faults/check_slvt_def.tcl build/bgs_slice_repair/final.def 40"
command = "make --no-print-directory GRADE=1000 check-slvt-share-bgs_slice"
says    = "slvt_share: FAIL, final.def:"
needs   = ["build/bgs_slice_repair/final.def"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The first SRAM placed at R0 in the placed DEF turned to R180
[[fault]]
name    = "check_floorplan"
build   = "tclsh tests/faults/check_replace.tcl build/bgs_slice_repair/place.def '(fakeram_256x64 \\+ FIXED \\([^)]*\\)) N ;' '\\1 S ;'"
command = "make --no-print-directory GRADE=1000 check-floorplan-built-bgs_slice"
says    = "FAIL  macro g_bank\\[1\\].u_bank.u_ram orientation R180"
needs   = ["build/bgs_slice_repair/place.def", "build/bgs_slice_repair/synth.v"]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The first flip-flop taken out of the final inventory, and an input of the
# first group's NAND2 taken off its tie net in the final DEF, which the check
# then reads in place of the database
[[fault]]
name    = "check_spares_inventory"
build   = "tclsh tests/faults/check_spare_inventory.tcl build/bgs_slice_repair/spares/final.csv dff"
command = "make --no-print-directory GRADE=1000 check-spares-bgs_slice"
says    = "spare_g00_dff is missing from the inventory"
needs   = ["build/bgs_slice_repair/final.odb", "build/bgs_slice_repair/spares/final.csv"]

[[fault]]
name    = "check_spares_tie"
build   = "tclsh tests/faults/check_replace.tcl build/bgs_slice_repair/final.def ' \\( spare_g00_nand2 A \\)' ''"
command = "make --no-print-directory GRADE=1000 check-spares-bgs_slice SPARE_DB=build/bgs_slice_repair/final.def"
says    = "spare_g00_nand2/A has no net"
needs   = ["build/bgs_slice_repair/final.def", "build/bgs_slice_repair/spares/final.csv"]

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# A hole cut in the M4 obstructions of the abstract that the top reads, over
# the datapath band below the SRAMs
[[fault]]
name    = "check_abstract"
build   = "tclsh tests/faults/check_abstract_cut.tcl build/bgs_slice_repair/views/bgs_slice.lef M4 10 10 100 35"
command = "make --no-print-directory GRADE=1000 check-abstract-bgs_slice"
says    = "abstract: FAIL, M4 open over"
needs   = ["build/bgs_slice_repair/final.gds", "build/bgs_slice_repair/views/bgs_slice.lef"]
