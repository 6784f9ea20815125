# ============================================================================
# picture.tcl : kaunas_bgs layout picture from a stage DEF
# ============================================================================
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_STAGE names the
# stage and PICTURE_OUT the PNG. PICTURE_WIDTH sets its width in pixels, and
# PICTURE_ROUTING 1 draws the signal wires over the cells.

source flow/common/stage.tcl

read_kit_lef
read_lef $::env(SLICE_LEF)
read_def $build_dir/$::env(PICTURE_STAGE).def

set picture_width 900
if {[info exists ::env(PICTURE_WIDTH)]} {
    set picture_width $::env(PICTURE_WIDTH)
}
set picture_routing [expr {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)}]

# Slices and cells, and the signal wires if asked. Rails and straps would hide
# the rest. The display controls work inside the GUI alone, which is opened
# offscreen for the one picture. Small cells are drawn only in the detailed
# view.
proc draw {} {
    global picture_width picture_routing
    gui::set_display_controls "Layers/*" visible $picture_routing
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible $picture_routing
    gui::set_display_controls "Nets/Clock" visible $picture_routing
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $picture_width $::env(PICTURE_OUT)
}
gui::show draw false
