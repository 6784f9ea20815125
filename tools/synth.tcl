# ============================================================================
# synth.tcl : gatesyn synthesis of either level
# ============================================================================
# Called from tools.mk with the level's settings in the environment:
# SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_RESETS, SYNTH_OUT, SYNTH_REPORTS,
# and optionally SYNTH_BLACKBOX (modules hardened apart) and SYNTH_EXTRA_LIBS
# (their views).

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set reports  $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
source flow/common/kit.tcl

# Slow corner only. The SRAM view comes last because the first file sets the
# time unit (ps) and the SRAM view is in ns.
set libs [kit_liberty ss]
set sram [lindex $libs end]
foreach lib [lrange $libs 0 end-1] {
    read_liberty $lib
}
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    foreach lib $::env(SYNTH_EXTRA_LIBS) {
        read_liberty $lib
    }
}
read_liberty $sram

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_sram_lef

source flow/common/rc.tcl

foreach pattern $kit_dont_use {
    set_dont_use -quiet $pattern
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their RTL names and are never joined or inverted, so the
# sign-off check of the RTL and equivalence checking pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(SYNTH_BLACKBOX)]} {
    foreach module $::env(SYNTH_BLACKBOX) {
        read_rtl -blackbox $module
    }
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $reports/stages

report_results                > $reports/synth_results.txt
report_cell_usage             > $reports/synth_cells.txt
report_design_area            > $reports/synth_area.txt
report_checks -path_count 20  > $reports/synth_paths.txt
report_worst_slack -max       > $reports/synth_slack.txt

write_netlist $out
