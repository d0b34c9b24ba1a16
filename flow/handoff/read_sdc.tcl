# Read-back of a plain SDC with the netlist and Liberty alone, as a session without the sign-off tool reads it (sta)
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set corners [setting CORNERS {SS TT FF}]
set sdc [setting SDC]
set problems {}

define_corners {*}$corners
foreach corner $corners {
    foreach lib [setting LIB_FILES_$corner] {
        read_liberty -corner $corner $lib
    }
}
read_verilog [setting NETLIST]
link_design [setting TOP]

# Nothing of the helper may be left in the commands.
set handle [open $sdc]
set commands [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*#}]
close $handle
foreach pattern {{^\s*source\M} at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff} {
    if {[regexp -line -- $pattern [join $commands \n] line]} {
        lappend problems "holds '[string trim $line]'"
    }
}

# Every message of the reader is an error or a name that matched nothing.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed} {
    lappend problems "read_sdc: $message"
}
if {$messages ne ""} {
    set lines [split $messages \n]
    lappend problems "[llength $lines] messages while reading, first: [lindex $lines 0]"
}

# Constraints as read, against those of the committed SDC on the same netlist
set canonical [setting CANONICAL]
if {!$failed} {
    set written [file rootname $canonical].read.sdc
    write_sdc -no_timestamp $written
    foreach {name file} [list expected $canonical read $written] {
        set handle [open $file]
        set $name [split [string trim [read $handle]] \n]
        close $handle
    }
    if {$expected ne $read} {
        set missing [lmap line $expected { expr {$line in $read ? [continue] : $line} }]
        set extra [lmap line $read { expr {$line in $expected ? [continue] : $line} }]
        lappend problems "constraints differ from the committed SDC's: [llength $missing] lines missing,\
            [llength $extra] added, first [lindex [concat $missing $extra] 0]"
    }
}

foreach problem $problems {
    puts "Error: $sdc $problem"
}
if {[llength $problems]} {
    puts "FAIL $sdc"
    exit 1
}
puts "PASS $sdc: read with no messages, constraints as the committed SDC's"
