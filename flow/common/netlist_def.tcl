# ============================================================================
# netlist_def.tcl : unplaced DEF of a synthesized netlist
# ============================================================================
# A fault of the crossings or structure needs only the netlist, so the fault
# build writes this DEF where the sign-off configuration reads its layout.

source flow/common/kit.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef
foreach lef [split [string trim [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}]]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

read_verilog $::env(NETLIST_IN)
link_design $::env(NETLIST_TOP)
write_def $::env(NETLIST_DEF)
