# ============================================================================
# cell_models.tcl : netlist simulation models of the kit cells
# ============================================================================
# The kit ships models for its RVT cells only. The netlists mix RVT, LVT and
# SLVT, so each model is written out once a flavour under the flavour's name.
# The user-defined primitives appear in several kit files and are kept once.

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh checks/cell_models.tcl OUT.v"
    exit 2
}
set out_path [lindex $argv 0]

if {![info exists ::env(FLOW_HOME)]} {
    puts stderr "cell models: FLOW_HOME is not set"
    exit 2
}
set model_dir $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
set sources {
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
    empty.v
}

# ----------------------------------------------------------------------------
# Read and split
# ----------------------------------------------------------------------------
set primitives {}
set modules {}
foreach source $sources {
    set path $model_dir/$source
    if {![file readable $path]} {
        puts stderr "cell models: $path is missing"
        exit 2
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    set name ""
    foreach line [split $text "\n"] {
        if {$name eq "" && [regexp {^\s*primitive\s+(\w+)} $line -> name]} {
            set block ""
        }
        if {$name eq ""} {
            append modules $line "\n"
            continue
        }
        append block $line "\n"
        if {[regexp {^\s*endprimitive} $line]} {
            dict set primitives $name $block
            set name ""
        }
    }
}
if {[dict size $primitives] == 0 || ![regexp {module\s+SDFHx1_ASAP7_75t_R\M} $modules]} {
    puts stderr "cell models: the kit files hold no scan flop or primitive"
    exit 2
}

# ----------------------------------------------------------------------------
# Flop output delay
# ----------------------------------------------------------------------------
# A flop's output changes 10 ps after its clock edge. Clock buffers have no
# delay here, so without it a flop clocked through more buffers would take
# the new value of its neighbour and shift twice in one edge.
set delayed 0
set pieces {}
foreach piece [split [string map [list endmodule "endmodule\x01"] $modules] "\x01"] {
    if {[regexp {module\s+(DFF|SDF)\w+} $piece]} {
        incr delayed [regsub {\n(\s*)buf \((QN?), } $piece "\n\\1buf #(0.01) (\\2, " piece]
    }
    lappend pieces $piece
}
set modules [join $pieces ""]
if {$delayed == 0} {
    puts stderr "cell models: no flop output found to delay"
    exit 2
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------
file mkdir [file dirname $out_path]
set channel [open $out_path.new w]
puts $channel "// Written by checks/cell_models.tcl from the kit's RVT models"
dict for {name block} $primitives {
    puts $channel $block
}
foreach flavour {R L SL} {
    regsub -all {_ASAP7_75t_R\M} $modules "_ASAP7_75t_$flavour" text
    puts $channel $text
}
close $channel
file rename -force $out_path.new $out_path
puts "cell models: [expr {[regexp -all {\mmodule\s} $modules] * 3}] cells, $delayed flops delayed, written to $out_path"
