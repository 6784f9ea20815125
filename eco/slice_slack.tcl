# ============================================================================
# slice_slack.tcl : slack of the patched paths, ports and halo of a slice
# ============================================================================

source flow/common/stage.tcl
source flow/bgs_slice/settings.tcl

set ::clock_tree_built 1
read_kit_liberty {ss ff}
read_db $::env(SLACK_DB)
read_timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
extract_parasitics -for_timing -ext_model_file $kit_dir/rcx_patterns.rules

# Worst setup at SS and hold at FF of the paths between two pin sets, in
# the functional mode
proc worst {kind corner args} {
    set paths [find_timing_paths {*}$args -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
        return "none"
    }
    set slack [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    return [format %.1f $slack]
}

set registers [get_pins {u_prepare.stage2_mu[0]$_DFF_P_/D u_prepare.stage2_mu[1]$_DFF_P_/D u_prepare.stage2_mu[2]$_DFF_P_/D}]
set inputs    [get_ports -quiet {ctl_* splat_valid splat_x* splat_y* splat_zl splat_conf* splat_cd*}]
set outputs   [get_ports -quiet {splat_ready res_*}]
set halo_in   [get_ports -quiet {halo_*_in* halo_*_present}]
set halo_out  [get_ports -quiet {halo_*_out*}]

set out [open $::env(SLACK_OUT) w]
puts $out [format "%-34s %12s %10s" paths setup_ss_ps hold_ff_ps]
foreach {name selection} [list \
        "into the changed code registers" [list -to $registers] \
        "from the control and splat inputs" [list -from $inputs] \
        "to the splat and result outputs" [list -to $outputs] \
        "from the halo inputs" [list -from $halo_in] \
        "to the halo outputs" [list -to $halo_out] \
        "whole slice" {}] {
    puts $out [format "%-34s %12s %10s" $name [worst max ss {*}$selection] [worst min ff {*}$selection]]
}
close $out
