# ============================================================================
# picture.tcl : kaunas_bgs layout picture from a stage DEF
# ============================================================================
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_STAGE names the
# stage and PICTURE_OUT the PNG.

source flow/common/stage.tcl

read_kit_lef
read_lef $::env(SLICE_LEF)
read_def $build_dir/$::env(PICTURE_STAGE).def

# Slices and cells only, since rails, straps and wires would hide them. The
# display controls work inside the GUI alone, which is opened offscreen for
# the one picture. Small cells are drawn only in the detailed view.
proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 900 $::env(PICTURE_OUT)
}
gui::show draw false
