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

# Broadcasts from the north region to the lanes
# The op and twiddle broadcasts (ctl_*, tw_*) and the lane reset leave their flops in the north region
# and reach the lanes' inner-edge pins, two lanes a row, down to row 0 about 350 um away. The lane's
# SDC gives the top 600 ps from the lanes' mean clock edge for that wire. Repair built the first trees
# for these nets against the lane's measured arcs, which have more room, as chains of small buffers
# with fanouts of 6 to 14 (about 2.1 ps/um, 870 ps at row 0). Each such net gets a chain of strong
# buffers down the spine instead, one a row at the rows' pin height, each driving its row's lane pins
# and the next buffer; the loads outside the lanes stay on the driver's net.

# The buffers between a lane pin and the first gate or flop behind it
proc lane_pin_buffers {iterm} {
    set found {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        lappend found [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    return [list $found $net]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {round($x)}] [expr {round($y)}]]
}

proc lane_chain {net lanes master} {
    set block [ord::get_db_block]
    lassign [driver_location $net] driver_x driver_y
    # the spine's centre line, between the inner edges of the two lane columns
    set west_edge 0
    set east_edge 1e12
    foreach lane $lanes {
        set box [[$block findInst $lane] getBBox]
        if {[$box xMin] < [[$block getDieArea] dx] / 2} {
            set west_edge [expr {max($west_edge, [$box xMax])}]
        } else {
            set east_edge [expr {min($east_edge, [$box xMin])}]
        }
    }
    set spine_x [expr {round(($west_edge + $east_edge) / 2.0)}]
    # lane pins on this net by row, keyed by the lane's bottom edge; every row from the driver down to
    # the farthest one with a load gets a buffer, so that a net to one lane is a repeater chain
    set rows {}
    set all_rows {}
    foreach lane $lanes {
        lappend all_rows [[[$block findInst $lane] getBBox] yMin]
    }
    set offset 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] ni $lanes || ![$iterm isInputSignal]} {
            continue
        }
        set row_y [[$inst getBBox] yMin]
        dict lappend rows $row_y $iterm
        set offset [expr {[lindex [pin_xy $iterm] 1] - $row_y}]
    }
    if {[dict size $rows] == 0} {
        return 0
    }
    set lowest [tcl::mathfunc::min {*}[dict keys $rows]]
    set chained {}
    set input $net
    set count 0
    foreach row_y [lsort -integer -decreasing -unique $all_rows] {
        if {$row_y < $lowest} {
            continue
        }
        set pins [expr {[dict exists $rows $row_y] ? [dict get $rows $row_y] : {}}]
        set node_y [expr {$row_y + $offset}]
        if {[llength $pins] > 0} {
            set sum_y 0
            foreach iterm $pins {
                incr sum_y [lindex [pin_xy $iterm] 1]
            }
            set node_y [expr {$sum_y / [llength $pins]}]
        }
        if {$node_y > $driver_y && [llength $pins] == 0} {
            continue
        }
        set name "[$net getName]_lanes_$count"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setLocation $spine_x $node_y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $output
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        lappend chained $output
        set input $output
        incr count
    }
    foreach chained_net $chained {
        $chained_net setDoNotTouch 1
        lappend ::fishbone_nets $chained_net
    }
    return $count
}

set lane_patterns [setting FISHBONE_LANE_PINS]
if {[llength $lane_patterns] > 0} {
    set block [ord::get_db_block]
    set fb_lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "vpu_lane"} {
            lappend fb_lanes [$inst getName]
        }
    }
    set fb_lanes [lsort $fb_lanes]
    set first [$block findInst [lindex $fb_lanes 0]]
    set chains 0
    set chain_buffers 0
    set removed 0
    foreach iterm [$first getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set matched 0
        foreach pattern $lane_patterns {
            if {[string match $pattern $pin_name]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        # the buffers in front of this pin on every lane, and the nets they start from
        set buffers {}
        set roots {}
        foreach fb_lane $fb_lanes {
            set lane_iterm [[$block findInst $fb_lane] findITerm $pin_name]
            lassign [lane_pin_buffers $lane_iterm] found root
            lappend buffers {*}$found
            lappend roots [$root getName]
        }
        set buffers [lsort -unique $buffers]
        if {[llength $buffers] > 0} {
            remove_buffers {*}$buffers
            incr removed [llength $buffers]
        }
        set nets [lsort -unique [lmap fb_lane $fb_lanes {[[[$block findInst $fb_lane] findITerm $pin_name] getNet] getName}]]
        foreach net_name $nets {
            incr chain_buffers [lane_chain [$block findNet $net_name] $fb_lanes \
                [setting FISHBONE_LANE_BUFFER BUFx16f_ASAP7_75t_R]]
            incr chains
        }
    }
    puts "fishbone: $chains lane broadcast chains, $chain_buffers buffers, $removed synthesis buffers removed"
}
