# SDC statements as a session applies them, with the text of the queries that named their objects
namespace eval sdc_record {
    variable statements {}
    variable queries {}
    variable references {}
    variable depth 0

    variable constraint_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_sense set_timing_derate set_case_analysis
        unset_case_analysis set_load set_driving_cell set_input_transition set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
        set_max_capacitance set_max_fanout set_fanout_load set_data_check set_ideal_network set_ideal_latency
        set_ideal_transition set_max_time_borrow set_min_pulse_width set_logic_zero set_logic_one
        set_logic_dc set_wire_load_model set_wire_load_mode set_operating_conditions group_path
    }
    variable query_commands {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs
        all_clocks all_registers
    }
}
namespace eval sdc_record::applied {}

proc sdc_record::wrap {command kind} {
    if {[info commands ::$command] eq "" || [info commands ::sdc_record::applied::$command] ne ""} {
        return
    }
    rename ::$command ::sdc_record::applied::$command
    proc ::$command {args} [list ::sdc_record::call $kind $command]
}

proc sdc_record::install {} {
    variable constraint_commands
    variable query_commands
    foreach command $constraint_commands {
        wrap $command statement
    }
    foreach command $query_commands {
        wrap $command query
    }
}

# The wrapper passes only its name, so the arguments are read from its frame, and the command runs in
# the frame of the wrapper's caller as it would unwrapped.
proc sdc_record::call {kind command} {
    variable depth
    variable statements
    variable queries
    variable references
    set arguments [uplevel 1 {set args}]
    incr depth
    try {
        set result [uplevel 2 [list ::sdc_record::applied::$command {*}$arguments]]
    } finally {
        incr depth -1
    }
    if {$depth == 0} {
        switch $kind {
            statement { lappend statements [list $command {*}$arguments] }
            query { if {$result ne ""} { dict set queries $result [list $command {*}$arguments] } }
            reference { lappend references [list $command $arguments $result] }
        }
    }
    return $result
}

# The sign-off helper's procs are defined by the SDC itself, so they are wrapped once they exist.
proc sdc_record::wrap_helpers {} {
    foreach command {at_mean_arrival mean_clock_arrival} {
        wrap $command reference
    }
}

# Objects in text: the query that returned them where we saw it, else their names
proc sdc_record::object_type {word} {
    if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
        return $type
    }
    return ""
}

proc sdc_record::is_objects {argument} {
    if {[catch {llength $argument} count] || $count == 0} {
        return 0
    }
    foreach word $argument {
        if {[object_type $word] eq ""} {
            return 0
        }
    }
    return 1
}

proc sdc_record::query_text {query} {
    set words [list [lindex $query 0]]
    foreach word [lrange $query 1 end] {
        lappend words [regsub -all {\s+} [string trim $word] " "]
    }
    return "\[[list {*}$words]\]"
}

# Whole buses are written as name[*], other ports by name.
proc sdc_record::port_names {ports} {
    set order {}
    set members {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
            if {![dict exists $members $base]} {
                lappend order [list bus $base]
            }
            dict lappend members $base $index
        } else {
            lappend order [list bit $name]
        }
    }
    set names {}
    foreach item $order {
        lassign $item kind name
        if {$kind eq "bit"} {
            lappend names $name
            continue
        }
        set bits [lsort -integer -unique [dict get $members $name]]
        set whole [llength [::sta::get_ports -quiet "$name\[*\]"]]
        if {[llength $bits] == $whole} {
            lappend names "$name\[*\]"
        } else {
            foreach index $bits {
                lappend names "$name\[$index\]"
            }
        }
    }
    return $names
}

proc sdc_record::objects_text {objects} {
    set type [object_type [lindex $objects 0]]
    switch $type {
        Port { return "\[get_ports [list [join [port_names $objects]]]\]" }
        Pin { set query get_pins }
        Instance { set query get_cells }
        Net { set query get_nets }
        Clock { return "\[get_clocks [list [join [lmap clock $objects { get_name $clock }]]]\]" }
        LibertyCell { return "\[get_lib_cells [list [join [lmap cell $objects { string cat */ [$cell name] }]]]\]" }
        default { error "sdc_record: no text for objects of type $type" }
    }
    return "\[$query [list [join [lmap object $objects { get_full_name $object }]]]\]"
}

proc sdc_record::argument_text {argument} {
    variable queries
    if {[dict exists $queries $argument]} {
        return [query_text [dict get $queries $argument]]
    }
    if {[is_objects $argument]} {
        return [objects_text $argument]
    }
    return [list $argument]
}

proc sdc_record::statement_text {statement} {
    set words [list [lindex $statement 0]]
    foreach argument [lrange $statement 1 end] {
        lappend words [argument_text $argument]
    }
    return [join $words " "]
}
