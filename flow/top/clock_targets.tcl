# Delay buffers that bring the branches below one clock net to a common latency
# The branches and their mean arrivals come from flow/clock_balance.tcl. Unlike its balance_clock_branches,
# which levels everything below a port to the latest branch, this works on one net and can aim at a given
# latency, so the strip, the north region and each crossbar row get targets of their own.

# Branches as flow/clock_balance.tcl gives them, plus each register hung straight on the net
proc top_branches {net} {
    set branches [clock_branches $net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match ICG* $master]} {
            lappend branches $iterm [list $iterm]
        }
    }
    return $branches
}

proc mean_below {net} {
    set leaves {}
    foreach {entry branch_leaves} [top_branches $net] {
        lappend leaves {*}$branch_leaves
    }
    return [mean_arrival $leaves]
}

proc latest_below {net} {
    set latest {}
    foreach {entry leaves} [top_branches $net] {
        lappend latest [mean_arrival $leaves]
    }
    return [tcl::mathfunc::max {*}$latest]
}

# Each pass puts one buffer ahead of every branch whose mean lies more than half a step below the target.
# An empty target is the latest branch before the first pass.
proc balance_to_target {net buffer_name step passes target prefix report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $report a]
    set total 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set means {}
        foreach {entry leaves} [top_branches $net] {
            lappend means $entry [mean_arrival $leaves]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set added 0
        foreach {entry mean} $means {
            if {$target - $mean > $step / 2.0} {
                lassign [[$entry getInst] getLocation] x y
                set name ${prefix}_${pass}_$added
                insert_buffer -buffer_cell $buffer_name -load_pins [list [iterm_name $entry]] \
                    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                    -buffer_name $name -net_name ${name}_net
                incr added
            }
        }
        puts $handle [format "%s pass %d: target %.1f ps, %d branches, %d buffers added" [$net getName] $pass \
            $target [dict size $means] $added]
        incr total $added
        if {$added == 0} {
            break
        }
        estimate_parasitics -placement
    }
    close $handle
    return $total
}
