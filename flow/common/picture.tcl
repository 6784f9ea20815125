# ============================================================================
# picture.tcl : PNG of a saved stage from its DEF
# ============================================================================
# Run by the open layout viewer, which cannot read the router's database.
# PICTURE_DEF, PICTURE_PNG and PICTURE_WIDTH come from the environment, and
# PICTURE_ROUTING when wires are to be drawn.

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
read_def $::env(PICTURE_DEF)

# Wires are drawn only when PICTURE_ROUTING is 1
set show_routing false
if {[info exists ::env(PICTURE_ROUTING)] && $::env(PICTURE_ROUTING)} {
    set show_routing true
}

# The image is drawn inside the viewer window, which closes when it is done.
set draw {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible $show_routing
    gui::set_display_controls "Misc/Detailed view" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $draw false
