# ============================================================================
# port_skew.tcl : clock arrival at macro pins and block port registers
# ============================================================================
# Run by the layout tool after the clock tree, with its settings in CHECK_*
# variables that checks.mk passes.
#
# Each macro clock pin must see the clock within the limit of the mean late
# arrival at the level's own registers of that clock, at the slow corner
# with propagated clocks. At the top a hardened block's registers are seen
# flat: the top's arrival at the block's clock pin plus the block's own
# arrivals at its port registers. The level's own port registers are left to
# the sign-off command's clock check.
#
# CHECK_SELF_TEST=good or skewed builds a small netlist instead, with an SRAM
# clocked through six extra buffers in the skewed one, and exits 0 only when
# the check gives PASS for good and FAIL for skewed.

source flow/common/kit.tcl

set check_out $::env(CHECK_OUT)
file mkdir $check_out

proc finish {status text} {
    global check_out
    set line "port_skew: $status, $text"
    puts $line
    set channel [open $check_out/result.txt w]
    puts $channel $line
    close $channel
    if {[info exists ::env(CHECK_SELF_TEST)]} {
        set due [expr {$::env(CHECK_SELF_TEST) eq "good" ? "PASS" : "FAIL"}]
        if {$status eq $due} {
            puts "port_skew: PASS, self-test $::env(CHECK_SELF_TEST) gave $status as due"
            exit 0
        }
        puts "port_skew: FAIL, self-test $::env(CHECK_SELF_TEST) gave $status where $due was due"
        exit 1
    }
    exit [dict get {PASS 0 FAIL 1 ERROR 2} $status]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc master_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# Port registers: registers fed from data inputs, and registers that drive
# data outputs. Clocks, resets that the level synchronizes, and test ports
# are left out.
proc port_register_pins {clock skip} {
    set clock_ports {}
    foreach source_clock [all_clocks] {
        foreach source [get_property $source_clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        set excluded 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded && [get_property $port direction] eq "input" && $name ni $clock_ports} {
            lappend inputs $port
        }
    }
    set cells {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set outputs {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set excluded 0
        foreach pattern $skip {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend outputs $port
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend pins $pin
        }
    }
    return $pins
}

if {[catch {

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    define_corners ss
    foreach lib [kit_liberty ss] {
        read_liberty -corner ss $lib
    }
    set macros {}
    set skip {scan_en test_mode scan_in* scan_out*}

    if {[info exists ::env(CHECK_SELF_TEST)]} {
        set level sample
        set macros fakeram_256x64
        read_lef $kit_tech_lef
        foreach lef $kit_cell_lefs {
            read_lef $lef
        }
        read_lef $kit_sram_lef
        set netlist $check_out/sample.v
        set chain [expr {$::env(CHECK_SELF_TEST) eq "skewed" ? 6 : 0}]
        set channel [open $netlist w]
        puts $channel "module sample (clk, d, q);\n  input clk;\n  input \[7:0\] d;\n  output \[63:0\] q;"
        puts $channel "  wire \[6:0\] ram_clk;\n  wire \[3:0\] n;"
        puts $channel "  assign ram_clk\[0\] = clk;"
        for {set i 0} {$i < $chain} {incr i} {
            puts $channel "  BUFx2_ASAP7_75t_R buffer_$i (.A(ram_clk\[$i\]), .Y(ram_clk\[[expr {$i + 1}]\]));"
        }
        for {set i 0} {$i < 4} {incr i} {
            puts $channel "  DFFHQNx1_ASAP7_75t_R register_$i (.CLK(clk), .D(d\[$i\]), .QN(n\[$i\]));"
        }
        puts $channel "  fakeram_256x64 ram (.clk(ram_clk\[$chain\]), .ce_in(n\[0\]), .we_in(n\[1\]), .addr_in(d),"
        puts $channel "    .wd_in({16{n}}), .rd_out(q));\nendmodule"
        close $channel
        read_verilog $netlist
        link_design sample
        create_clock -name clk -period 1000 [get_ports clk]
    } else {
        set level $::env(CHECK_LEVEL)
        set macros $::env(CHECK_MACROS)
        if {[info exists ::env(CHECK_BLOCK_LIB)]} {
            read_liberty -corner ss $::env(CHECK_BLOCK_LIB)
        }
        set database $::env(CHECK_DB)
        if {![file readable $database]} {
            error "$database is missing"
        }
        if {[file extension $database] eq ".odb"} {
            read_db $database
        } else {
            read_lef $kit_tech_lef
            foreach lef $kit_cell_lefs {
                read_lef $lef
            }
            read_lef $kit_sram_lef
            if {[info exists ::env(CHECK_BLOCK_LEF)]} {
                read_lef $::env(CHECK_BLOCK_LEF)
            }
            read_def $database
        }
        set ::env(SDC_MODE) func
        read_sdc $::env(CHECK_SDC)
        source flow/common/rc.tcl
        estimate_parasitics -placement
        lappend skip {*}$::env(CHECK_ASYNC_PORTS)
    }
    set_propagated_clock [all_clocks]
    set limit_pct $::env(CHECK_LIMIT_PCT)

    # Figures of the hardened block, from its own run
    set block_figures {}
    if {[info exists ::env(CHECK_BLOCK_FIGURES)]} {
        set path $::env(CHECK_BLOCK_FIGURES)
        if {![file readable $path]} {
            error "$path is missing: run the block's own check first"
        }
        set channel [open $path]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^(\S+)\s+(-?[0-9.]+)$} $line -> key value]} {
                dict set block_figures $key $value
            }
        }
        close $channel
        foreach key {port_register_min port_register_max} {
            if {![dict exists $block_figures $key]} {
                error "$path has no $key"
            }
        }
    }

    # ------------------------------------------------------------------------
    # Arrivals
    # ------------------------------------------------------------------------
    set report [open $check_out/arrivals.txt w]
    set figures [open $check_out/figures.txt w]
    set misses {}
    set judged 0
    set worst 0.0
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set period [get_property $clock period]
        set limit [expr {$period * $limit_pct / 100.0}]

        set register_arrivals {}
        set macro_pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[master_of $pin] in $macros} {
                lappend macro_pins $pin
            } else {
                lappend register_arrivals [late_arrival $pin]
            }
        }
        if {[llength $register_arrivals] == 0} {
            error "no registers on $clock_name"
        }
        set reference [mean $register_arrivals]
        puts $report [format "%-40s %10.1f  mean of %d registers" "$clock_name registers" $reference [llength $register_arrivals]]
        puts $figures [format "%-24s %.2f" register_mean_$clock_name $reference]

        # Port registers, for the level above
        set port_arrivals {}
        foreach pin [port_register_pins $clock $skip] {
            if {[master_of $pin] ni $macros} {
                lappend port_arrivals [late_arrival $pin]
            }
        }
        if {[llength $port_arrivals] > 0} {
            puts $figures [format "%-24s %.2f" port_register_min [tcl::mathfunc::min {*}$port_arrivals]]
            puts $figures [format "%-24s %.2f" port_register_max [tcl::mathfunc::max {*}$port_arrivals]]
            puts $report [format "%-40s %10.1f to %.1f over %d port registers" "$clock_name port registers" \
                              [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals] [llength $port_arrivals]]
        }

        # Macro pins, and block port registers seen flat
        foreach pin $macro_pins {
            set arrival [late_arrival $pin]
            set name [get_full_name $pin]
            set spans [list $arrival]
            if {[master_of $pin] ne $kit_sram && [dict size $block_figures] > 0} {
                set spans [list [expr {$arrival + [dict get $block_figures port_register_min]}] \
                                [expr {$arrival + [dict get $block_figures port_register_max]}]]
                set name "$name (block port registers)"
            }
            foreach value $spans {
                set distance [expr {$value - $reference}]
                set worst [expr {max($worst, abs($distance) / $period * 100.0)}]
                incr judged
                if {abs($distance) > $limit} {
                    lappend misses [format "%s %+.1f" $name $distance]
                }
            }
            puts $report [format "%-40s %10.1f  %+.1f to %+.1f from the mean" $name $arrival \
                              [expr {[lindex $spans 0] - $reference}] [expr {[lindex $spans end] - $reference}]]
        }
    }
    close $figures
    close $report

} message]} {
    finish ERROR "cannot run: $message"
}

if {$judged == 0} {
    finish ERROR "cannot run: $level has no macro clock pin to judge"
}
set text [format "%s: %d macro arrivals, the worst %.1f%% of the period from the registers' mean (at most %s%%)" \
              $level $judged $worst $limit_pct]
if {[llength $misses] > 0} {
    finish FAIL "$text; beyond: [join [lrange $misses 0 5] {, }]"
}
finish PASS $text
