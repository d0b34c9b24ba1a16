# Netlist and extracted parasitics of one level's routed database for flat timing
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set_thread_count [setting THREADS 4]
read_db [setting INPUT]
set block [ord::get_db_block]

# Physical-only cells (taps, fill, decaps) have no Liberty view and no place in a netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    set signal 0
    foreach term [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {!$signal} {
        lappend physical $master
    }
}

# State of the database. Single-pin nets (unread inputs, dangling outputs) have nothing to route.
set clock_nets 0
set connections 0
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr connections
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    if {[$net getSigType] eq "CLOCK"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isBlock]} {
                incr clock_nets
                break
            }
        }
    }
}
set tree [expr {$clock_nets > 0}]
set routed [expr {$connections > 0 && $wired == $connections}]

set handle [open [setting STATE] w]
puts $handle "database [file normalize [setting INPUT]]"
puts $handle "database_mtime [clock format [file mtime [setting INPUT]] -format {%Y-%m-%d %H:%M:%S}]"
puts $handle "netlist [setting NETLIST]"
puts $handle "spef [setting SPEF]"
puts $handle "instances [llength [$block getInsts]]"
puts $handle "removed_physical_cells $physical"
puts $handle "clock_tree $tree"
puts $handle "driven_clock_nets $clock_nets"
puts $handle "routed $routed"
puts $handle "wired_nets $wired of $connections with two or more pins"
close $handle

if {!$routed || !$tree} {
    puts "Error: [setting INPUT] is not a routed database with a clock tree (routed $routed, tree $tree)"
    exit 1
}

write_verilog -remove_cells $physical [setting NETLIST]

# Extraction with the platform's one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [setting SPEF]
