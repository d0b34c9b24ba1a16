# Lane abstract for the top: the LEF, or the Liberty model of one corner
source $::env(FLOW_DIR)/common.tcl

load_design [setting INPUT]
file mkdir [file dirname [setting OUTPUT]]

if {[setting VIEW] eq "lef"} {
    write_abstract_lef -bloat_occupied_layers [setting OUTPUT]
    exit
}

# The view is written from the SDC without its driving cells, because write_timing_model would count the
# clock port's driver into every arc.
set source_sdc [open [setting SDC_FILE]]
set model_sdc [file rootname [setting OUTPUT]].sdc
set handle [open $model_sdc w]
puts $handle "# Written by flow/lane/abstract.tcl from [setting SDC_FILE], set_driving_cell left out"
foreach line [split [read $source_sdc] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $handle $line
    }
}
close $handle
close $source_sdc

# Parasitics extracted from the routed lane, with its built tree. A placed lane (the view CI uses for
# the top) has neither, so it gets ideal clocks and placement estimates.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set ::clock_tree_built $routed
source $model_sdc
# The top drives each lane clock pin from a buffer beside it, so the view is written at that transition.
set_input_transition [setting CLOCK_TRANSITION 30] [get_ports vclk]
set_parasitics
# extract_parasitics alone leaves every net unannotated in the timer, so the SPEF is read back.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [setting RCX_RULES]
    set spef [file rootname [setting OUTPUT]].spef
    write_spef $spef
    read_spef $spef
    report_parasitic_annotation
} else {
    estimate_parasitics -placement
}

set corner [string tolower [setting CORNER]]
set raw_model [file rootname [setting OUTPUT]].raw.lib
write_timing_model -library_name [setting TOP]_$corner -cell_name [setting TOP] $raw_model

# Arcs measured from the clock port
# write_timing_model leaves the lane's clock insertion out of its clock-to-output arcs and misjudges it
# in the setup and hold arcs, so the top saw lane outputs about 200 ps early. We measure every arc from
# the clock port, at the port transitions of the SDC, with no derate or uncertainty (the top applies
# its own), and write them into the model.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_timing_derate
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock vclk $data_inputs
set_output_delay 0 -clock vclk [all_outputs]
set period [get_property [get_clocks vclk] period]

set handle [open [file rootname [setting OUTPUT]].arcs.txt w]
puts $handle "# Written by flow/lane/abstract.tcl: arcs of [setting TOP] at [setting CORNER] measured from the clock port (ps, fF)"
foreach port $data_inputs {
    set pin [sta::get_port_pin $port]
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set setup [get_property $pin slack_max_$edge]
        set hold [get_property $pin slack_min_$edge]
        if {$setup ne "INF" && $setup < 1e20} {
            puts $handle [format "setup_rising %s %s %.4f" $name $edge [expr {$period - $setup}]]
        }
        if {$hold ne "INF" && $hold < 1e20} {
            puts $handle [format "hold_rising %s %s %.4f" $name $edge [expr {-$hold}]]
        }
    }
}

# Clock-to-output at each load of the model's table
set loads {}
set model [open $raw_model]
foreach line [split [read $model] "\n"] {
    if {[regexp {index_1\("([^"]+)"\)} $line -> values]} {
        set loads [lmap value [split $values ,] {string trim $value}]
        break
    }
}
close $model
if {[llength $loads] == 0} {
    error "abstract: no load index in $raw_model"
}
foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e20} continue
            puts $handle [format "rising_edge %s %s %s %.4f %.4f" [get_full_name $port] $edge $load $arrival $early]
        }
    }
}

# Register clock latency, the clock-tree path of the model
set latencies {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && abs($arrival) < 1e20} {
        lappend latencies $arrival
    }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / double([llength $latencies])}]
puts $handle [format "clock_tree vclk %.4f %.4f %.4f %d" [tcl::mathfunc::min {*}$latencies] \
    [tcl::mathfunc::max {*}$latencies] $mean [llength $latencies]]
close $handle

puts [exec python3 [setting FLOW_DIR]/lane/liberty_arcs.py $raw_model [file rootname [setting OUTPUT]].arcs.txt \
    [setting OUTPUT] --model-sdc $model_sdc --max-transition [setting PIN_MAX_TRANSITION 100] \
    {*}[expr {$routed ? {} : {--placed}}]]
puts "abstract: [setting OUTPUT] with arcs measured at [setting CORNER], register latency mean [format %.1f $mean] ps"
