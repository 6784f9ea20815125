# ============================================================================
# layout_run.tcl : layout tool runs started by a check
# ============================================================================
# CHECK_LAYOUT_COMMAND holds the layout tool's command line, to which the
# script of a run is added. CHECK_TIMEOUT bounds each run in seconds.

# Runs one script with the given CHECK_* settings in its environment. A run
# that does not start, fails or takes too long stops the check.
proc check_layout_run {script log settings} {
    if {![info exists ::env(CHECK_LAYOUT_COMMAND)] || [string trim $::env(CHECK_LAYOUT_COMMAND)] eq ""} {
        check_error "CHECK_LAYOUT_COMMAND is not set"
    }
    set timeout [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]
    file mkdir [file dirname $log]
    dict for {name value} $settings {
        set ::env($name) $value
    }

    set code [catch {exec timeout --kill-after=30 $timeout {*}$::env(CHECK_LAYOUT_COMMAND) $script >& $log} message options]
    dict for {name value} $settings {
        unset ::env($name)
    }
    if {$code == 0} {
        return
    }
    set status [dict get $options -errorcode]
    if {[lindex $status 0] ne "CHILDSTATUS"} {
        check_error "the layout tool did not start: $message"
    }
    set exit_code [lindex $status 2]
    if {$exit_code == 124 || $exit_code == 137} {
        check_error "[file tail $script] ran past $timeout s (log $log)"
    }

    # The tool's last error line says why
    set channel [open $log]
    set reason ""
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(Error|\[ERROR)} $line]} {
            set reason $line
        }
    }
    close $channel
    check_error "[file tail $script] failed with exit code $exit_code (log $log): $reason"
}

# Figures that a run wrote, a key and its values a line. A key that
# repeats gathers a list.
proc check_read_figures {path} {
    check_require_file $path
    set channel [open $path]
    set figures {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        set values [lassign $line key]
        dict lappend figures $key $values
    }
    close $channel
    return $figures
}
