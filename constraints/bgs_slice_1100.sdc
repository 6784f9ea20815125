# ============================================================================
# bgs_slice_1100.sdc : solver slice constraints of the 1.1 GHz grade
# ============================================================================

# Mode from SDC_MODE, func when unset
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "bgs_slice_1100.sdc: SDC_MODE is func or shift, not $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set periods {
    func    909
    shift   10000
}
set period [dict get $periods $sdc_mode]

create_clock -name clk_core -period $period [get_ports clk_core]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# The tester holds scan_en and test_mode high through shift, and both are low
# in functional operation, so neither is ever timed as a signal.
set test_level [expr {$sdc_mode eq "shift" ? 1 : 0}]
set_case_analysis $test_level [get_ports scan_en]
set_case_analysis $test_level [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
# Timing views for the top are written with SDC_NO_DRIVERS set. The top
# supplies its own drivers, and a driver on clk_core would be counted into
# every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its delays take 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Ports (clk_core)
# ----------------------------------------------------------------------------
# Every port is registered next to it on both sides of the boundary. The
# slice keeps 40% of the period at each port, which leaves the top 60% for
# the wires between the slices and the top's own registers.
source /opt/signoff/sdc.tcl

set slice_inputs  [get_ports -filter "direction == input" {rst_n ctl_* splat_* halo_* scan_in[*]}]
set slice_outputs [all_outputs]
set budget        [expr {0.6 * $period}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $budget $slice_inputs
set_input_delay  {*}$outside -min 0       $slice_inputs
set_output_delay {*}$outside -max $budget $slice_outputs
set_output_delay {*}$outside -min 0       $slice_outputs
