# ============================================================================
# kaunas_bgs6_repair.check_faults.toml : own-check faults on the six-slice derivative
# ============================================================================
# Each fault damages one input of an own check in the sign-off's copy of the
# project and build, and the check, made with DERIVATIVE=6, must then fail.
# The commands call targets that remake no layout stage. The two checks
# across the levels run at a release. The slice is release 1.3's, read where
# that release built it, so its faults are planted in those files.

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The first scan cell of the top's layout netlist takes its functional input
# on SI.
[[fault]]
name    = "check_scan_shift"
build   = "tclsh tests/faults/check_scan_input.tcl build/kaunas_bgs6_repair/final.v"
command = "make --no-print-directory DERIVATIVE=6 check-scan-shift-kaunas_bgs"
says    = "scan_shift: FAIL, kaunas_bgs: chain"
needs   = ["build/kaunas_bgs6_repair/final.v", "build/bgs_slice_repair/final.v", "build/checks/models/asap7_cells.v"]

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The first reset term of m_depth_tuser taken out of the RTL, and the patched
# copy made again, since the repair patches that file
[[fault]]
name    = "check_reset_xcheck"
build   = "tclsh tests/faults/check_replace.tcl rtl/bgs_stream_port.sv 'm_depth_tuser\\s*<=\\s*1.b0\\s*;' '' && make --no-print-directory DERIVATIVE=6 derivative-sources"
command = "make --no-print-directory DERIVATIVE=6 check-reset-xcheck-kaunas_bgs-rtl"
says    = "reset_xcheck: FAIL, kaunas_bgs rtl: m_depth_tuser unknown at 1199 of 1199 edges"
needs   = ["build/kaunas_bgs6_repair/design.json", "build/kaunas_bgs6_repair/src/rtl/kaunas_bgs.sv",
           "build/kaunas_bgs6_repair/src/rtl/bgs_cfg_decoder.sv", "build/kaunas_bgs6_repair/src/rtl/bgs_prepare.sv"]

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
# RVT and LVT cells of the final DEF turned SLVT in order, up to 40%
[[fault]]
name    = "check_slvt_share"
build   = "tclsh tests/faults/check_slvt_def.tcl build/kaunas_bgs6_repair/final.def 40"
command = "make --no-print-directory DERIVATIVE=6 check-slvt-share-kaunas_bgs"
says    = "slvt_share: FAIL, final.def:"
needs   = ["build/kaunas_bgs6_repair/final.def"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# u_slice_2 turned from R0 to MY in the placed DEF, and u_slice_0 moved 2 um
# east into the keep-out's margin, which starts at 206.5 um on this die. The
# 8-slice die's box (246.5 to 338.5 um) would not hold that slice.
[[fault]]
name    = "check_floorplan"
build   = "tclsh tests/faults/check_replace.tcl build/kaunas_bgs6_repair/place.def '(- u_slice_2 bgs_slice \\+ FIXED \\([^)]*\\)) N ;' '\\1 FN ;'"
command = "make --no-print-directory DERIVATIVE=6 check-floorplan-built-kaunas_bgs"
says    = "FAIL  block u_slice_2 orientation MY (target R0)"
needs   = ["build/kaunas_bgs6_repair/place.def", "build/kaunas_bgs6_repair/synth.v", "build/kaunas_bgs6_repair/spares/place.csv",
           "build/bgs_slice_repair/views/bgs_slice.lef"]

[[fault]]
name    = "check_floorplan_keepout"
build   = "tclsh tests/faults/check_move_block.tcl build/kaunas_bgs6_repair/place.def u_slice_0 2"
command = "make --no-print-directory DERIVATIVE=6 check-floorplan-built-kaunas_bgs"
says    = "u_slice_0 inside a keep-out"
needs   = ["build/kaunas_bgs6_repair/place.def", "build/kaunas_bgs6_repair/synth.v", "build/kaunas_bgs6_repair/spares/place.csv",
           "build/bgs_slice_repair/views/bgs_slice.lef"]

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------
# The slice's latest port register clocked 100 ps later in the figures that
# the top's check reads from the slice's own check
[[fault]]
name    = "check_port_skew"
build   = "tclsh tests/faults/check_late_ports.tcl build/checks/kaunas_bgs6/port_skew/bgs_slice/figures.txt 100"
command = "make --no-print-directory DERIVATIVE=6 check-port-skew-kaunas_bgs"
says    = "port_skew: FAIL, kaunas_bgs:"
needs   = ["build/kaunas_bgs6_repair/cts.odb", "build/checks/kaunas_bgs6/port_skew/bgs_slice/figures.txt",
           "build/bgs_slice_repair/views/bgs_slice_ss.lib"]

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# clk_core cut from 1,000 to 700 ps in the functional mode of the
# derivative's constraints. The copy keeps only report.json of a sign-off
# run, so the top's parasitics are estimated from its final database, and
# the slice's come from check-fault-inputs.
[[fault]]
name    = "check_flat_timing"
build   = "tclsh tests/faults/check_cut_period.tcl constraints/kaunas_bgs6.sdc 70"
command = "make --no-print-directory DERIVATIVE=6 check-flat-timing FLAT_TOP_DB=build/kaunas_bgs6_repair/final.odb SIGNOFF_OUT_bgs_slice=build/checks/kaunas_bgs6/fault_inputs/bgs_slice"
says    = "flat_timing: FAIL, setup func_ss"
release = true
needs   = ["build/kaunas_bgs6_repair/final.odb", "build/checks/kaunas_bgs6/fault_inputs/bgs_slice/layout/final.v",
           "build/checks/kaunas_bgs6/fault_inputs/bgs_slice/parasitics/SS.spef",
           "build/checks/kaunas_bgs6/fault_inputs/bgs_slice/parasitics/FF.spef",
           "build/bgs_slice_repair/views/bgs_slice_ss.lib", "build/bgs_slice_repair/views/bgs_slice_ff.lib"]

# ----------------------------------------------------------------------------
# Drop of each slice instance
# ----------------------------------------------------------------------------
# The bumps west of the die's centre line (252.5 um) taken out of the
# derivative's sign-off sources. The top's own power is that of the timer on
# its clock tree database, since the copy holds no power of the top's
# sign-off run.
[[fault]]
name    = "check_ir_slices"
build   = "tclsh tests/faults/check_drop_bumps.tcl signoff/kaunas_bgs6.sources.toml 252.5"
command = "make --no-print-directory DERIVATIVE=6 check-ir-slices IR_TOP_DB=build/kaunas_bgs6_repair/cts.odb IR_TOP_POWER="
says    = "ir_slices: FAIL"
release = true
needs   = ["build/kaunas_bgs6_repair/cts.odb", "build/bgs_slice_repair/final.def", "build/bgs_slice_repair/views/bgs_slice_tt.lib"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The SS clock to output arcs of m_depth_tvalid slowed by 20 ps in the built
# Liberty view, the FF view given every table of the SS view, as when it is
# written with the slow corner also loaded, and the M3 obstructions taken
# out of the built abstract
[[fault]]
name    = "check_views_liberty"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ss.lib --pin m_depth_tvalid --add 20"
command = "make --no-print-directory DERIVATIVE=6 check-views-kaunas_bgs"
says    = "view_check: FAIL, kaunas_bgs: m_depth_tvalid setup slack"
needs   = ["build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.lef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs6_repair/final.odb", "build/kaunas_bgs6_repair/final.def"]

[[fault]]
name    = "check_views_fast_corner"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ff.lib --tables-from build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ss.lib"
command = "make --no-print-directory DERIVATIVE=6 check-views-kaunas_bgs"
says    = "ps in kaunas_bgs/kaunas_bgs_ff.lib, "
needs   = ["build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.lef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs6_repair/final.odb", "build/kaunas_bgs6_repair/final.def"]

[[fault]]
name    = "check_views_abstract"
build   = "tclsh tests/faults/check_view_damage.tcl --lef build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.lef --drop-layer M3"
command = "make --no-print-directory DERIVATIVE=6 check-views-kaunas_bgs"
says    = "view_check: FAIL, kaunas_bgs: M3 is open over"
needs   = ["build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.lef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs.v",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ss.spef", "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_tt.spef",
           "build/kaunas_bgs6_repair/handoff/kaunas_bgs/kaunas_bgs_ff.spef", "build/kaunas_bgs6_repair/final.odb", "build/kaunas_bgs6_repair/final.def"]

# ----------------------------------------------------------------------------
# Release 1.3 slice
# ----------------------------------------------------------------------------
# The TT clock to output arcs of res_valid slowed by 20 ps in the view that
# the derivative reads, splat_ready moved to the top edge of its abstract, a
# hole cut in the abstract's M4 obstructions over the datapath band, and one
# byte of the slice's GDS changed, which the comparison with release 1.3
# must name.
[[fault]]
name    = "check_views_slice_liberty"
build   = "tclsh tests/faults/check_view_damage.tcl --liberty build/bgs_slice_repair/views/bgs_slice_tt.lib --pin res_valid --add 20"
command = "make --no-print-directory DERIVATIVE=6 check-views-bgs_slice"
says    = "view_check: FAIL, bgs_slice: res_valid setup slack "
needs   = ["build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice.v", "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_ss.spef",
           "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_tt.spef", "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_ff.spef",
           "build/bgs_slice_repair/views/bgs_slice.lef", "build/bgs_slice_repair/final.odb", "build/bgs_slice_repair/final.def"]

[[fault]]
name    = "check_views_slice_abstract"
build   = "tclsh tests/faults/check_view_damage.tcl --lef build/bgs_slice_repair/views/bgs_slice.lef --move-pin splat_ready --edge top"
command = "make --no-print-directory DERIVATIVE=6 check-views-bgs_slice"
says    = "view_check: FAIL, bgs_slice: splat_ready does not cover the layout's"
needs   = ["build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice.v", "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_ss.spef",
           "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_tt.spef", "build/kaunas_bgs6_repair/handoff/bgs_slice/bgs_slice_ff.spef",
           "build/bgs_slice_repair/views/bgs_slice.lef", "build/bgs_slice_repair/final.odb", "build/bgs_slice_repair/final.def"]

[[fault]]
name    = "check_abstract"
build   = "tclsh tests/faults/check_abstract_cut.tcl build/bgs_slice_repair/views/bgs_slice.lef M4 10 10 100 35"
command = "make --no-print-directory DERIVATIVE=6 check-abstract-bgs_slice"
says    = "abstract: FAIL, M4 open over"
needs   = ["build/bgs_slice_repair/final.gds", "build/bgs_slice_repair/views/bgs_slice.lef"]

[[fault]]
name    = "check_slice_compare"
build   = "tclsh tests/faults/slice_flip_byte.tcl build/bgs_slice_repair/final.gds"
command = "make --no-print-directory DERIVATIVE=6 derivative-slice-compare"
says    = "slice_compare: FAIL, not the listed slice's under build: bgs_slice_repair/final.gds"
needs   = ["build/bgs_slice_repair/final.gds", "build/bgs_slice_repair/views/bgs_slice.lef",
           "build/bgs_slice_repair/views/bgs_slice_ss.lib", "build/bgs_slice_repair/views/bgs_slice_tt.lib",
           "build/bgs_slice_repair/views/bgs_slice_ff.lib"]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The first group's flip-flop taken out of the final inventory, and the
# first group's NAND2 taken off its tie net in the final DEF, which the check
# then reads in place of the database
[[fault]]
name    = "check_spares_inventory"
build   = "tclsh tests/faults/check_spare_inventory.tcl build/kaunas_bgs6_repair/spares/final.csv dff"
command = "make --no-print-directory DERIVATIVE=6 check-spares-kaunas_bgs"
says    = "spare_g00_dff is missing from the inventory"
needs   = ["build/kaunas_bgs6_repair/final.odb", "build/kaunas_bgs6_repair/spares/final.csv", "build/bgs_slice_repair/views/bgs_slice.lef"]

[[fault]]
name    = "check_spares_tie"
build   = "tclsh tests/faults/check_replace.tcl build/kaunas_bgs6_repair/final.def ' \\( spare_g00_nand2 A \\)' ''"
command = "make --no-print-directory DERIVATIVE=6 check-spares-kaunas_bgs SPARE_DB=build/kaunas_bgs6_repair/final.def"
says    = "spare_g00_nand2/A has no net"
needs   = ["build/kaunas_bgs6_repair/final.def", "build/kaunas_bgs6_repair/spares/final.csv", "build/bgs_slice_repair/views/bgs_slice.lef"]
