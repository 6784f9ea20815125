# ============================================================================
# kaunas_bgs6.sdc : clocks, ports and modes of the six-slice derivative
# ============================================================================

# Mode from SDC_MODE, func when unset
set sdc_mode func
if {[info exists ::env(SDC_MODE)]} {
    set sdc_mode $::env(SDC_MODE)
}
if {$sdc_mode ni {func shift}} {
    error "kaunas_bgs.sdc: SDC_MODE is func or shift, not $sdc_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# mode      clk_core  clk_stream
set periods {
    func    {1000     1667}
    shift   {10000    10000}
}
lassign [dict get $periods $sdc_mode] core_period stream_period

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_stream -period $stream_period [get_ports clk_stream]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 50 [get_clocks clk_stream]
set_clock_uncertainty -hold  10 [get_clocks {clk_core clk_stream}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Stream interface (clk_stream)
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set stream_inputs [get_ports {
    s_match_tvalid s_match_tdata[*] s_match_tlast
    s_guide_tvalid s_guide_tdata[*] s_guide_tlast
    m_depth_tready
}]
set stream_outputs [get_ports {
    s_match_tready s_guide_tready
    m_depth_tvalid m_depth_tdata[*] m_depth_tlast m_depth_tuser
}]

set outside [at_mean_arrival clk_stream]
set_input_delay  {*}$outside -max 750 $stream_inputs
set_input_delay  {*}$outside -min 0   $stream_inputs
set_output_delay {*}$outside -max 830 $stream_outputs
set_output_delay {*}$outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# Status (clk_core)
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 500 [get_ports {stat_phase[*]}]
set_output_delay {*}$outside -min 0   [get_ports {stat_phase[*]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 13 shift on clk_core and chain 14 on clk_stream.
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set scan_budget [expr {0.4 * $core_period}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$outside -min 0            [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0            [get_ports $core_scan_out]

set scan_budget [expr {0.4 * $stream_period}]

set outside [at_mean_arrival clk_stream]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[14]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[14]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[14]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[14]}]

if {$sdc_mode eq "func"} {
    # The chains are loaded and read only while scan_en is high. In functional
    # operation the scan ports carry nothing, and the chain tails in the far
    # slices would otherwise be held to a 1 GHz budget at the west edge.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_stream
# ----------------------------------------------------------------------------
# The clocks are asynchronous in both modes. Gray pointers, synchronized
# levels and the FIFO words behind them are bounded to one core period, so
# the bits of a pointer reach the first synchronizer stage within one cycle
# of each other. Hold between the clocks has no fixed edge to check against.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core]   -to [get_clocks clk_stream]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core]   -to [get_clocks clk_stream]
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert without a clock and are released through bgs_reset_sync,
# or directly when test_mode is high. Their spread to the synchronizers and
# the handshake gates is bounded to one core period, so a whole domain enters
# reset within one cycle. Their release is timed from the synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n}]
