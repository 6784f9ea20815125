# ============================================================================
# common.tcl : options, results and simulation for the checks
# ============================================================================
# A check ends with one result line and exits 0 on a pass, 1 on a failure
# and 2 when it cannot run. The line also goes to result.txt in its folder.

set check_name   [file rootname [file tail $::argv0]]
set check_out    ""
set check_status ""

# Options as a dict; repeated options collect into a list
proc check_options {argv allowed} {
    set options {}
    while {[llength $argv] > 0} {
        set argv [lassign $argv option]
        if {![regexp {^--([a-z_-]+)$} $option -> key] || $key ni $allowed} {
            check_error "unknown option $option (known: $allowed)"
        }
        if {$key eq "self-test"} {
            dict set options self-test 1
            continue
        }
        if {[llength $argv] == 0} {
            check_error "option $option needs a value"
        }
        set argv [lassign $argv value]
        dict lappend options $key $value
    }
    return $options
}

proc check_option {options key {default ""}} {
    if {[dict exists $options $key]} {
        return [lindex [dict get $options $key] end]
    }
    if {$default eq ""} {
        check_error "option --$key is missing"
    }
    return $default
}

proc check_finish {status text} {
    global check_name check_out
    set line "$check_name: $status, $text"
    puts $line
    if {$check_out ne ""} {
        file mkdir $check_out
        set channel [open $check_out/result.txt w]
        puts $channel $line
        close $channel
    }
    exit [dict get {PASS 0 FAIL 1 ERROR 2} $status]
}

proc check_error {text} {
    check_finish ERROR "cannot run: $text"
}

proc check_require_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        check_error "$path is missing or empty"
    }
}

# Runs the check's own proc main. A Tcl error in it means the check could
# not run.
proc check_main {} {
    if {[catch {main $::argv} message]} {
        check_error "internal error: $message"
    }
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# CHECK_SIM_COMMAND holds the simulator's command line, with %FILES% for a
# file list and %TOP% for the top module. CHECK_TIMEOUT bounds it in seconds.
proc check_simulate {files top log} {
    if {![info exists ::env(CHECK_SIM_COMMAND)] || [string trim $::env(CHECK_SIM_COMMAND)] eq ""} {
        check_error "CHECK_SIM_COMMAND is not set"
    }
    set timeout [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]

    set list_path [file rootname $log].f
    set channel [open $list_path w]
    foreach file $files {
        check_require_file $file
        puts $channel [file normalize $file]
    }
    close $channel

    set command [string map [list %FILES% $list_path %TOP% $top] $::env(CHECK_SIM_COMMAND)]
    set code [catch {exec timeout --kill-after=30 $timeout {*}$command >& $log} message options]
    set exit_code 0
    if {$code != 0} {
        set status [dict get $options -errorcode]
        if {[lindex $status 0] eq "CHILDSTATUS"} {
            set exit_code [lindex $status 2]
        } else {
            check_error "the simulator did not start: $message"
        }
    }
    if {$exit_code == 124 || $exit_code == 137} {
        check_error "the simulation ran past $timeout s (log $log)"
    }

    set channel [open $log]
    set text [read $channel]
    close $channel
    return [list $exit_code $text]
}

# Temporary folder for a self-test, emptied first
proc check_scratch {name} {
    global check_out
    set path $check_out/$name
    file delete -force $path
    file mkdir $path
    return $path
}
