# ============================================================================
# kaunas_bgs_eco.check_faults.toml : planted faults of the release 1.2 checks
# ============================================================================
# The faults of the release 1.1 top, planted in the patched top's files and
# run through the targets' ECO variants (check-NAME-eco), which read the top
# from build/kaunas_bgs_eco. Each check must pass on the clean copy and fail
# on the damaged one. The two checks across the levels run at a release.

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The first scan cell of the patched layout netlist takes its functional
# input on SI.
[[fault]]
name    = "check_scan_shift"
build   = "tclsh tests/faults/check_scan_input.tcl build/kaunas_bgs_eco/final.v"
command = "make --no-print-directory check-scan-shift-kaunas_bgs-eco"
says    = "scan_shift: FAIL, kaunas_bgs: chain"
needs   = ["build/kaunas_bgs_eco/final.v", "build/bgs_slice/final.v", "build/checks/models/asap7_cells.v"]

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The first reset term of m_depth_tuser taken out of the RTL. The patched
# design file reads that file from rtl/, since no patch changes it.
[[fault]]
name    = "check_reset_xcheck"
build   = "tclsh tests/faults/check_replace.tcl rtl/bgs_stream_port.sv 'm_depth_tuser\\s*<=\\s*1.b0\\s*;' ''"
command = "make --no-print-directory check-reset-xcheck-kaunas_bgs-rtl-eco"
says    = "reset_xcheck: FAIL, kaunas_bgs rtl: m_depth_tuser unknown at 1199 of 1199 edges"
needs   = ["build/kaunas_bgs_eco/design.json", "build/kaunas_bgs_eco/src/rtl/bgs_cfg_decoder.sv"]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# RVT and LVT cells of the patched final DEF turned SLVT in order, up to 40%
[[fault]]
name    = "check_slvt_share"
build   = "tclsh tests/faults/check_slvt_def.tcl build/kaunas_bgs_eco/final.def 40"
command = "make --no-print-directory check-slvt-share-kaunas_bgs-eco"
says    = "slvt_share: FAIL, final.def:"
needs   = ["build/kaunas_bgs_eco/final.def"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# u_slice_2 turned from R0 to MY in the patched final DEF, which the check
# reads in place of a placed stage, with its fill cells left out
[[fault]]
name    = "check_floorplan"
build   = "tclsh tests/faults/check_replace.tcl build/kaunas_bgs_eco/final.def '(- u_slice_2 bgs_slice \\+ FIXED \\([^)]*\\)) N ;' '\\1 FN ;'"
command = "make --no-print-directory check-floorplan-built-kaunas_bgs-eco"
says    = "FAIL  block u_slice_2 orientation MY (target R0)"
needs   = ["build/kaunas_bgs_eco/final.def", "build/kaunas_bgs_eco/synth.v", "build/kaunas_bgs_eco/spares/final.csv"]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The slice's latest port register clocked 100 ps later in the figures that
# the top's check reads from the slice's own check of this release. The top's
# clock tree is read from the patched final database.
[[fault]]
name    = "check_port_skew"
build   = "tclsh tests/faults/check_late_ports.tcl build/checks/eco/port_skew/bgs_slice/figures.txt 100"
command = "make --no-print-directory check-port-skew-kaunas_bgs-eco"
says    = "port_skew: FAIL, kaunas_bgs:"
needs   = ["build/kaunas_bgs_eco/final.odb", "build/checks/eco/port_skew/bgs_slice/figures.txt"]

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# clk_core cut from 1,000 to 700 ps in the functional mode of the constraints.
# The copy keeps only report.json of a sign-off run, so the top's parasitics
# are estimated from the patched final database, and the slice's come from
# check-fault-inputs.
[[fault]]
name    = "check_flat_timing"
build   = "tclsh tests/faults/check_replace.tcl constraints/kaunas_bgs.sdc '(func\\s+\\{)1000 ' '\\1700 '"
command = "make --no-print-directory check-flat-timing-eco FLAT_TOP_DB=build/kaunas_bgs_eco/final.odb SIGNOFF_OUT_bgs_slice=build/checks/fault_inputs/bgs_slice"
says    = "flat_timing: FAIL, setup func_ss"
release = true
needs   = ["build/kaunas_bgs_eco/final.odb", "build/checks/fault_inputs/bgs_slice/layout/final.v",
           "build/checks/fault_inputs/bgs_slice/parasitics/SS.spef",
           "build/checks/fault_inputs/bgs_slice/parasitics/FF.spef"]

# ----------------------------------------------------------------------------
# Drop of each slice instance
# ----------------------------------------------------------------------------
# The bumps west of the die's centre line taken out of the sign-off sources.
# A routed top is judged only with the power of its own run, which the copy
# does not hold, so the grid is solved on the clock tree database of release
# 1.1. The metal-only change keeps its cells and its grid.
[[fault]]
name    = "check_ir_slices"
build   = "tclsh tests/faults/check_drop_bumps.tcl signoff/kaunas_bgs.sources.toml 292.5"
command = "make --no-print-directory check-ir-slices-eco IR_TOP_DB=build/kaunas_bgs/cts.odb IR_TOP_POWER="
says    = "ir_slices: FAIL"
release = true
needs   = ["build/kaunas_bgs/cts.odb", "build/bgs_slice/final.def"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views written from the patched top: the SS clock to output arcs of
# m_depth_tvalid slowed by 20 ps, the FF view given every table of the SS
# view, and the M3 obstructions taken out of the abstract
[[fault]]
name    = "check_views_liberty"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/handoff/kaunas_bgs/kaunas_bgs_ss.lib --pin m_depth_tvalid --add 20"
command = "make --no-print-directory check-views-kaunas_bgs-eco"
says    = "view_check: FAIL, kaunas_bgs: m_depth_tvalid setup slack"
needs   = ["build/handoff/kaunas_bgs/kaunas_bgs.lef", "build/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs_eco/final.odb",
           "build/kaunas_bgs_eco/final.def"]

[[fault]]
name    = "check_views_fast_corner"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/handoff/kaunas_bgs/kaunas_bgs_ff.lib --tables-from build/handoff/kaunas_bgs/kaunas_bgs_ss.lib"
command = "make --no-print-directory check-views-kaunas_bgs-eco"
says    = "ps in kaunas_bgs/kaunas_bgs_ff.lib, "
needs   = ["build/handoff/kaunas_bgs/kaunas_bgs.lef", "build/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs_eco/final.odb",
           "build/kaunas_bgs_eco/final.def"]

[[fault]]
name    = "check_views_abstract"
build   = "tclsh tests/faults/check_view_damage.tcl --lef build/handoff/kaunas_bgs/kaunas_bgs.lef --drop-layer M3"
command = "make --no-print-directory check-views-kaunas_bgs-eco"
says    = "view_check: FAIL, kaunas_bgs: M3 is open over"
needs   = ["build/handoff/kaunas_bgs/kaunas_bgs.lef", "build/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs_eco/final.odb",
           "build/kaunas_bgs_eco/final.def"]

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# The slice is the one of release 1.1, so these are planted in its files as
# there: the TT clock to output arcs of res_valid slowed by 20 ps in the view
# that the top reads, and splat_ready moved to the top edge of the top's
# abstract of the slice.
[[fault]]
name    = "check_views_slice_liberty"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/bgs_slice/views/bgs_slice_tt.lib --pin res_valid --add 20"
command = "make --no-print-directory check-views-bgs_slice-eco"
says    = "view_check: FAIL, bgs_slice: res_valid setup slack "
needs   = ["build/handoff/bgs_slice/bgs_slice.v", "build/handoff/bgs_slice/bgs_slice_ss.spef",
           "build/handoff/bgs_slice/bgs_slice_tt.spef", "build/handoff/bgs_slice/bgs_slice_ff.spef",
           "build/bgs_slice/views/bgs_slice.lef", "build/bgs_slice/final.odb", "build/bgs_slice/final.def"]

[[fault]]
name    = "check_views_slice_abstract"
build   = "tclsh tests/faults/check_view_damage.tcl --lef build/bgs_slice/views/bgs_slice.lef --move-pin splat_ready --edge top"
command = "make --no-print-directory check-views-bgs_slice-eco"
says    = "view_check: FAIL, bgs_slice: splat_ready does not cover the layout's"
needs   = ["build/handoff/bgs_slice/bgs_slice.v", "build/handoff/bgs_slice/bgs_slice_ss.spef",
           "build/handoff/bgs_slice/bgs_slice_tt.spef", "build/handoff/bgs_slice/bgs_slice_ff.spef",
           "build/bgs_slice/views/bgs_slice.lef", "build/bgs_slice/final.odb", "build/bgs_slice/final.def"]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The inventory of the patched top short of a flip-flop, an unused spare's
# input taken off its tie, and an unused spare wired to a signal net that
# the patch does not name. Each reads eco/spare_patch.csv.
[[fault]]
name    = "check_spares_inventory"
build   = "tclsh tests/faults/check_spare_inventory.tcl build/kaunas_bgs_eco/spares/final.csv dff"
command = "make --no-print-directory check-spares-kaunas_bgs-eco"
says    = "spare_g00_dff is missing from the inventory"
needs   = ["build/kaunas_bgs_eco/final.odb", "build/kaunas_bgs_eco/spares/final.csv", "eco/spare_patch.csv"]

[[fault]]
name    = "check_spares_tie"
build   = "tclsh tests/faults/check_replace.tcl build/kaunas_bgs_eco/final.def ' \\( spare_g00_nand2 A \\)' ''"
command = "make --no-print-directory check-spares-kaunas_bgs-eco SPARE_DB=build/kaunas_bgs_eco/final.def"
says    = "spare_g00_nand2/A has no net"
needs   = ["build/kaunas_bgs_eco/final.def", "build/kaunas_bgs_eco/spares/final.csv", "build/bgs_slice/views/bgs_slice.lef",
           "eco/spare_patch.csv"]

[[fault]]
name    = "check_spares_unnamed_use"
build   = "tclsh tests/faults/check_spare_unnamed.tcl build/kaunas_bgs_eco/final.def eco/spare_patch.csv spare_g36_xor2 A"
command = "make --no-print-directory check-spares-kaunas_bgs-eco SPARE_DB=build/kaunas_bgs_eco/final.def"
says    = "spare_g36_xor2 is used but the patch does not name it"
needs   = ["build/kaunas_bgs_eco/final.def", "build/kaunas_bgs_eco/spares/final.csv", "build/bgs_slice/views/bgs_slice.lef",
           "eco/spare_patch.csv"]
