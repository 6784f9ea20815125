# ============================================================================
# picture.tcl : the patched top around the spares that the change uses
# ============================================================================
# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF names the DEF,
# PICTURE_OUT the PNG and PICTURE_AREA the window in um. The used spares
# and the nets that the change joined are highlighted.

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
read_lef $::env(SLICE_LEF)
read_def $::env(PICTURE_DEF)

proc draw {} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $::env(PICTURE_CELLS) {
        select -type Inst -name $name -highlight 0
    }
    foreach name $::env(PICTURE_NETS) {
        select -type Net -name $name -highlight 1
    }
    save_image -area $::env(PICTURE_AREA) -width 640 $::env(PICTURE_OUT)
}
gui::show draw false
