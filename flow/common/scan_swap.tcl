# ============================================================================
# scan_swap.tcl : register cells to scan cells of equal drive
# ============================================================================
# The router has no scan insertion, so each DFFHQN/DFFLQN is rebuilt as its
# SDFH/SDFL twin under the same name, with SE on scan_en. SI stays open until
# the chains are stitched after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
        continue
    }
    set position [lsearch -exact $kit_scan_swap $base]
    if {$position < 0 || $position % 2 != 0} {
        continue
    }
    set scan_master [$db findMaster [lindex $kit_scan_swap [expr {$position + 1}]]$suffix]
    if {$scan_master eq "NULL"} {
        error "no scan twin of $master_name"
    }

    # Nets by pin name, then the same name on the new cell
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr remaining
    }
}
puts "scan swap: $swapped registers now scan cells, $remaining plain registers left"
if {$swapped == 0 || $remaining > 0} {
    error "scan swap incomplete"
}
