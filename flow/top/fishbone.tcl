# Buffer chains along the strip for the handshake broadcasts
# st_ready and ld_valid arrive 510 ps after the edge and must reach every slice of the 440 um strip in
# the same cycle. Repair buffers such a net as a tree of small buffers with detours, about 2.5 ps/um at
# SS, so we give each of them a chain of strong buffers up and down the strip instead, one a
# segment, and keep repair off the chained nets. Each chain buffer feeds the loads near it through rib
# buffers, one for each run of up to 24 loads.

# Nets within a few cells of a port that fan out far along the strip
proc broadcast_nets {port min_loads min_span} {
    set block [ord::get_db_block]
    set found {}
    set frontier [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            set ys {}
            foreach iterm $loads {
                lappend ys [lindex [[$iterm getInst] getLocation] 1]
            }
            if {[llength $loads] >= $min_loads
                && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >= $min_span} {
                lappend found $net
                continue
            }
            foreach iterm $loads {
                set outputs {}
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend outputs [$pin getNet]
                    }
                }
                if {[llength $outputs] == 1} {
                    lappend next [lindex $outputs 0]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Synthesis buffers in the first few levels behind a port, past its input buffer
proc cone_buffers {port levels} {
    set block [ord::get_db_block]
    set found {}
    set frontier [list [[$block findBTerm $port] getNet]]
    for {set depth 0} {$depth < $levels && [llength $frontier] > 0} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend outputs [$pin getNet]
                    }
                }
                if {[llength $outputs] != 1} {
                    continue
                }
                if {$depth > 0 && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend found [$inst getName]
                }
                lappend next [lindex $outputs 0]
            }
        }
        set frontier [lsort -unique $next]
    }
    return [lsort -unique $found]
}

# Driver location of a net: its output pin's instance, or its port
proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [[$driver getInst] getLocation]
    }
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# Loads of a chain node in runs of nearby ones along the strip, each run behind a rib buffer of its own,
# whose net repair may then buffer further
proc ribs {node_net loads name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set limit [setting FISHBONE_RIB_LOADS 24]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set count 0
    for {set start 0} {$start < [llength $sorted]} {incr start $limit} {
        set run [lrange $sorted $start [expr {$start + $limit - 1}]]
        set sum_x 0
        set sum_y 0
        foreach pair $run {
            lassign [[[lindex $pair 1] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set rib [odb::dbInst_create $block [[ord::get_db] findMaster [setting FISHBONE_RIB_BUFFER BUFx8_ASAP7_75t_R]] \
            ${name}_rib_$count]
        $rib setLocation [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}]
        $rib setPlacementStatus PLACED
        [$rib findITerm A] connect $node_net
        set output [odb::dbNet_create $block ${name}_rib_${count}_net]
        [$rib findITerm Y] connect $output
        foreach pair $run {
            set iterm [lindex $pair 1]
            $iterm disconnect
            $iterm connect $output
        }
        incr count
    }
    return $count
}

# A chain up and a chain down from the driver, one buffer a step, each feeding the loads within half a
# step of it through its ribs
proc fishbone {net master step_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($step_um * $dbu)}]
    lassign [driver_location $net] driver_x driver_y
    set loads {}
    set xs {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
            lappend xs [lindex [[$iterm getInst] getLocation] 0]
        }
    }
    set chain_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set chained {}
    set buffers 0
    foreach sign {1 -1} direction {up down} {
        set index 0
        set input $net
        while {1} {
            set node_y [expr {$driver_y + $sign * ($index + 1) * $step}]
            set node_loads {}
            set beyond 0
            foreach iterm $loads {
                set y [lindex [[$iterm getInst] getLocation] 1]
                set offset [expr {$sign * ($y - $node_y)}]
                if {$offset >= -$step / 2 && $offset < $step / 2} {
                    lappend node_loads $iterm
                } elseif {$offset >= $step / 2} {
                    set beyond 1
                }
            }
            if {[llength $node_loads] == 0 && !$beyond} {
                break
            }
            set name "[$net getName]_${direction}_$index"
            regsub -all {[^A-Za-z0-9_]} $name _ name
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            $inst setLocation $chain_x $node_y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm Y] connect $output
            incr buffers [ribs $output $node_loads $name]
            lappend chained $output
            set input $output
            incr index
            incr buffers
        }
    }
    # the loads left near the driver
    set name [$net getName]
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set near {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string first ${name}_ [[$iterm getInst] getName]] != 0} {
            lappend near $iterm
        }
    }
    incr buffers [ribs $net $near ${name}_near]
    lappend chained $net
    foreach chained_net $chained {
        $chained_net setDoNotTouch 1
        lappend ::fishbone_nets $chained_net
    }
    return $buffers
}

set ::fishbone_nets {}
foreach port [setting FISHBONE_PORTS {st_ready ld_valid}] {
    set buffers [cone_buffers $port 4]
    if {[llength $buffers] > 0} {
        remove_buffers {*}$buffers
        puts "fishbone: [llength $buffers] synthesis buffers removed behind $port"
    }
    foreach net [broadcast_nets $port 12 [expr {150.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]] {
        set buffers [fishbone $net [setting FISHBONE_BUFFER BUFx16f_ASAP7_75t_R] [setting FISHBONE_STEP 110.0]]
        puts "fishbone: [$net getName] from $port, $buffers buffers"
    }
}
