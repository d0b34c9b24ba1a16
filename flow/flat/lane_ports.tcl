# The lane alone: the budgets of its SDC and view, and the slew and load it was timed with (sta)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode [setting MODE func]
set corner [setting CORNER SS]
set sdc [setting SDC]
set output [setting OUTPUT]
file delete -force $output

foreach lib [setting LIB_FILES] {
    read_liberty $lib
}
read_verilog [setting LANE_NETLIST]
link_design [setting LANE_CELL vpu_lane]
read_spef [setting LANE_SPEF]

source [file join [file dirname [info script]] sdc_record.tcl]
sdc_record::install
set ::clock_tree_built 1
source $sdc

# Words of a statement: the flags with their values, and the rest in order
proc parse {words valued} {
    set flags {}
    set rest {}
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $valued} {
                dict set flags $word [lindex $words [incr index]]
            } else {
                dict set flags $word 1
            }
        } else {
            lappend rest $word
        }
    }
    return [list $flags $rest]
}

proc port_names {objects} {
    if {![sdc_record::is_objects $objects]} {
        return {}
    }
    return [lmap object $objects { get_full_name $object }]
}

# Group label: the pattern text of the statement's ports, as the SDC wrote it
proc label {objects} {
    set text [sdc_record::argument_text $objects]
    if {[regexp {^\[get_ports \{?([^\}]*)\}?\]$} $text -> patterns]} {
        return $patterns
    }
    return [string range $text 1 end-1]
}

# Budgets, the last statement for each port and side winning as in the SDC
set budgets {}
set clock_settings {}
foreach statement $sdc_record::statements {
    set command [lindex $statement 0]
    switch $command {
        set_input_delay - set_output_delay {
            lassign [parse [lrange $statement 1 end] {-clock -reference_pin}] flags rest
            lassign $rest value objects
            set sides [expr {[dict exists $flags -max] ? {max} : [dict exists $flags -min] ? {min} : {max min}}]
            foreach port [port_names $objects] {
                foreach side $sides {
                    dict set budgets $port $side $value
                }
                if {"max" in $sides} {
                    dict set budgets $port group [label $objects]
                }
            }
        }
        set_load {
            lassign [parse [lrange $statement 1 end] {-corner}] flags rest
            lassign $rest value objects
            if {![dict exists $flags -min]} {
                foreach port [port_names $objects] {
                    dict set budgets $port load $value
                }
            }
        }
        set_input_transition {
            lassign [parse [lrange $statement 1 end] {-clock}] flags rest
            lassign $rest value objects
            if {![dict exists $flags -min]} {
                foreach port [port_names $objects] {
                    dict set budgets $port drive "input transition $value"
                }
            }
        }
        set_driving_cell {
            lassign [parse [lrange $statement 1 end] {-lib_cell -pin -from_pin -library -input_transition_rise
                -input_transition_fall -multiply_by}] flags rest
            foreach port [port_names [lindex $rest end]] {
                dict set budgets $port drive "driving cell [dict get $flags -lib_cell]"
            }
        }
        set_clock_uncertainty {
            lassign [parse [lrange $statement 1 end] {-from -to -rise_from -rise_to -fall_from -fall_to}] flags rest
            foreach side {-setup -hold} {
                if {[dict exists $flags $side]} {
                    dict set clock_settings [string trimleft $side -]_uncertainty [lindex $rest 0]
                }
            }
            if {![dict exists $flags -setup] && ![dict exists $flags -hold] && [llength $rest] > 1} {
                dict set clock_settings setup_uncertainty [lindex $rest 0]
                dict set clock_settings hold_uncertainty [lindex $rest 0]
            }
        }
    }
}

# Transition limit of each input in the lane's Liberty view, which the top is held to. The view is read
# as text, because sta has no property for a Liberty pin's max_transition.
set view [setting VIEW]
if {[catch {open $view} handle]} {
    puts "Error: no lane view: $handle"
    exit 1
}
set text [read $handle]
close $handle
if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    puts "Error: $view: time unit is not 1ps"
    exit 1
}
set limits {}
set pin_name ""
foreach line [split $text \n] {
    if {[regexp {^\s*(pin|bus|cell)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
        set pin_name [expr {$kind eq "pin" ? $name : ""}]
    } elseif {$pin_name ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
        dict set limits $pin_name $value
    }
}

# Slew and load as the lane was timed: at the first cells behind each input, at the driver of each output
set scene [sta::cmd_scene]
set lines {}
lappend lines "# vpu_lane ports alone, mode $mode, corner $corner, from $sdc and the input limits of $view (ps, fF)"
lappend lines [list clock [get_name [lindex [all_clocks] 0]] period [get_property [lindex [all_clocks] 0] period] {*}$clock_settings]
set missing {}
set unlimited {}
foreach port [::sta::get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set record [expr {[dict exists $budgets $name] ? [dict get $budgets $name] : {}}]
    set net [::sta::get_nets -quiet $name]
    if {$net eq ""} {
        lappend missing $name
        continue
    }
    set leaves [lsearch -all -inline -not -exact [get_pins -quiet -of_objects $net] ""]
    if {$direction eq "input"} {
        set pins {}
        foreach pin $leaves {
            if {[get_property $pin direction] eq "input"} {
                lappend pins [get_full_name $pin] [get_property $pin slew_max]
            }
        }
        dict set record pins $pins
        if {[dict exists $limits $name]} {
            dict set record max_transition [dict get $limits $name]
        } elseif {[dict exists $record group]} {
            lappend unlimited $name
        }
    } else {
        foreach pin $leaves {
            if {[get_property $pin direction] eq "output"} {
                dict set record driver [get_full_name $pin]
                dict set record slew [get_property $pin slew_max]
            }
        }
        set total [expr {[$net capacitance $scene max] * 1e15}]
        set outside [expr {[dict exists $record load] ? [dict get $record load] : 0.0}]
        dict set record internal [format %.4f [expr {$total - $outside}]]
    }
    lappend lines [list port $name direction [expr {$direction eq "input" ? "in" : "out"}] {*}$record]
}
if {[llength $missing]} {
    puts "Error: no net of the same name at ports $missing"
    exit 1
}
if {[llength $unlimited]} {
    puts "Error: no max_transition in $view at budgeted inputs $unlimited"
    exit 1
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "lane ports: [expr {[llength $lines] - 2}] ports written to $output"
