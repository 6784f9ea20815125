# ============================================================================
# flat_timing_estimate.tcl : estimated parasitics of an unrouted top
# ============================================================================
# Run by the layout tool for flat_timing.tcl on one corner. Writes the
# placement estimate of the top's own nets to CHECK_SPEF, and the top's
# netlist to CHECK_NETLIST when that is set.

source flow/common/kit.tcl

set corner $::env(CHECK_CORNER)
define_corners $corner
foreach lib [kit_liberty $corner] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner $::env(CHECK_BLOCK_LIB)
read_db $::env(CHECK_DB)
if {$::env(CHECK_NETLIST) ne ""} {
    write_verilog $::env(CHECK_NETLIST)
}

source flow/common/rc.tcl
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)]} {
    error "no estimate was written to $::env(CHECK_SPEF)"
}
