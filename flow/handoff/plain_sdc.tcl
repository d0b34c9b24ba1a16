# Plain SDC of one level and mode: the committed SDC applied to the final netlist, every helper call resolved (sta)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners [setting CORNERS {SS TT FF}]
set source_sdc [setting SDC]
set output [setting OUTPUT]
file mkdir [file dirname $output]
file delete -force $output

# Every corner at once, so that a port reference is the register nearest the mean at all of them
define_corners {*}$corners
foreach corner $corners {
    foreach lib [setting LIB_FILES_$corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog [setting NETLIST]
link_design [setting TOP]
foreach corner $corners {
    read_spef -corner $corner [setting SPEF_$corner]
}

source [file join [file dirname [info script]] .. flat sdc_record.tcl]
sdc_record::install
set ::clock_tree_built 1

# The SDC goes in one top-level command at a time. Comments stay, each command is replaced by the
# statements that it applied, and a port reference becomes a comment and the pin it chose.
set handle [open $source_sdc]
set text [read $handle]
close $handle

set lines {}
lappend lines "# [setting TOP] [setting MODE], plain SDC written by flow/handoff/plain_sdc.tcl from $source_sdc"
lappend lines "# for the routed netlist: clocks propagated, port references resolved over [join $corners {, }]"
set chunk ""
foreach line [split [string trimright $text] \n] {
    if {$chunk eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend lines $line
        continue
    }
    append chunk $line \n
    if {![info complete $chunk]} {
        continue
    }
    set first_statement [llength $sdc_record::statements]
    set first_reference [llength $sdc_record::references]
    uplevel #0 $chunk
    set chunk ""
    sdc_record::wrap_helpers
    foreach reference [lrange $sdc_record::references $first_reference end] {
        lassign $reference command arguments result
        set at [lsearch -exact $result -reference_pin]
        if {$command eq "at_mean_arrival" && $at >= 0} {
            lappend lines "# Port reference of $arguments (at_mean_arrival): [get_full_name [lindex $result $at+1]]"
        } else {
            lappend lines "# $command $arguments: $result"
        }
    }
    foreach statement [lrange $sdc_record::statements $first_statement end] {
        lappend lines [sdc_record::statement_text $statement]
    }
}
if {$chunk ne ""} {
    error "$source_sdc ends inside a command"
}

# Blank lines are collapsed where a dropped command leaves two together.
set kept {}
foreach line $lines {
    if {$line eq "" && [llength $kept] && [lindex $kept end] eq ""} {
        continue
    }
    lappend kept $line
}
set handle [open $output w]
puts $handle [join $kept \n]
close $handle

# The constraints as the timer holds them, for the read-back to compare against
write_sdc -no_timestamp [setting CANONICAL]
puts "plain SDC: $output, [llength $sdc_record::statements] statements, [llength $sdc_record::references] port references"
