# Placement regions of the top: the west port in the west strip, each crossbar group beside its
# destination lane in the spine, the dispatcher and host port in the north region.

# Synthesis is flat, so only registers and clock gates keep their unit's name, with generate
# indices as escaped brackets. We name members by prefix and then give each group the logic that
# feeds only its own members. The placer treats every region as a fence, so the middle of the
# spine stays outside all regions for the shared logic and the broadcast buffers.

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    return [expr {![regexp {^(SDF|DFF|ICG|TAPCELL|TIE)} [$master getName]]}]
}

proc add_region {name box prefixes} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach prefix $prefixes {
            if {[string first $prefix [$inst getName]] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "regions: $name matches no instance ($prefixes)"
    }
    set logic [expr {[add_fanin_logic $group] + [add_fanout_logic $group]}]
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    lassign $box x0 y0 x1 y1
    set fill [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "region %-16s %5d registers %6d logic  %7.1f um2  %5.1f%% of %s" $name $count $logic \
        [expr {$area / $dbu / $dbu}] $fill [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]]
}

# Logic whose every load is a member joins the group, level by level back from its registers.
proc add_fanin_logic {group} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members $inst 1
    }
    set frontier [$group getInsts]
    set added 0
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set candidate [$driver getInst]
                    if {[dict exists $members $candidate] || [$candidate getGroup] ne "NULL"} continue
                    if {![is_logic $candidate] || ![only_feeds $candidate $members]} continue
                    $group addInst $candidate
                    dict set members $candidate 1
                    lappend next $candidate
                    incr added
                }
            }
        }
        set frontier $next
    }
    return $added
}

# Logic fed only by members joins too, such as the inverters behind the flops' QN on the way to a
# port or a lane pin.
proc add_fanout_logic {group} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members $inst 1
    }
    set frontier [$group getInsts]
    set added 0
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                if {[$net getSigType] ne "SIGNAL"} continue
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set candidate [$load getInst]
                    if {[dict exists $members $candidate] || [$candidate getGroup] ne "NULL"} continue
                    if {![is_logic $candidate] || ![only_fed_by $candidate $members]} continue
                    $group addInst $candidate
                    dict set members $candidate 1
                    lappend next $candidate
                    incr added
                }
            }
        }
        set frontier $next
    }
    return $added
}

proc only_fed_by {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![dict exists $members [$driver getInst]]} {
                return 0
            }
        }
        if {[llength [$net getBTerms]]} {
            return 0
        }
    }
    return 1
}

proc only_feeds {inst members} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![dict exists $members [$load getInst]]} {
                return 0
            }
        }
    }
    return 1
}

# Cells added since the regions were made (port and repair buffers) join the group that takes all
# their loads, level by level up a buffer tree, and the rest join the region they stand in.
proc adopt_new_cells {} {
    set block [ord::get_db_block]
    # A buffer far from its loads' region stays free, or a whole repeater chain would follow it.
    set reach [expr {10 * [$block getDbUnitsPerMicron]}]
    set by_load 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![is_logic $inst]} continue
            set groups {}
            set whole 1
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
                if {[llength [$net getBTerms]]} {
                    set whole 0
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set group [[$load getInst] getGroup]
                    if {$group eq "NULL"} {
                        set whole 0
                    } else {
                        dict set groups [$group getName] $group
                    }
                }
            }
            if {$whole && [dict size $groups] == 1} {
                set group [lindex [dict values $groups] 0]
                lassign [$inst getLocation] x y
                if {[lindex [nearest_point $x $y [region_boxes $group]] 0] <= $reach} {
                    $group addInst $inst
                    incr by_load
                    set changed 1
                }
            }
        }
    }

    set boxes {}
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set core [$block getCoreArea]
    set by_place 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        # port buffers stand on the pins, outside the core
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        foreach entry $boxes {
            lassign $entry group x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr by_place
                break
            }
        }
    }
    puts "regions: new cells joined a group, $by_load by their loads and $by_place by their place"
}

# Repair puts buffers on the Steiner points of long nets, many of them on the lanes, in the
# channels or in a foreign region, often further than the legalizer searches. Each such cell
# moves to the nearest point of an area open to it, and the legalizer takes it from there.
proc nearest_point {x y boxes} {
    set best {}
    set best_distance {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {min(max($x, $x0), $x1 - 1)}]
        set py [expr {min(max($y, $y0), $y1 - 1)}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return [list $best_distance {*}$best]
}

proc region_boxes {group} {
    set boxes {}
    foreach box [[$group getRegion] getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc move_to_open_areas {} {
    set block [ord::get_db_block]
    set moved 0
    set far 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            set boxes $::top_level_boxes
        } else {
            set boxes [region_boxes $group]
        }
        lassign [$inst getLocation] x y
        lassign [nearest_point $x $y $boxes] distance px py
        if {$distance > 0} {
            $inst setLocation $px $py
            incr moved
            set far [expr {max($far, $distance)}]
        }
    }
    puts [format "regions: %d cells moved into an open area, at most %.1f um" $moved \
        [expr {$far / double([$block getDbUnitsPerMicron])}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(1.08 * $dbu)}]

# Lanes, the spine between the columns and the band over row 3
foreach inst [$block getInsts] {
    if {[regexp {^u_lane(\d)$} [$inst getName] -> index]} {
        set lane($index) [$inst getBBox]
    }
}
set strip_east [expr {[$lane(0) xMin] - $halo}]
set spine_west [expr {[$lane(0) xMax] + $halo}]
set spine_east [expr {[$lane(1) xMin] - $halo}]
set spine_open [expr {($spine_east - $spine_west) * 3 / 10}]
set north_south 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] == [$lane(6) yMax]} {
        set north_south [$box yMax]
    }
}
if {$north_south == 0} {
    error "regions: no cell-free band above row 3"
}

# West strip, less a column on its east side for the buffers of nets that cross the west lanes
set strip_open [expr {40 * [[[lindex [$block getRows] 0] getSite] getWidth]}]
add_region west_port [list [$core xMin] [$core yMin] [expr {$strip_east - $strip_open}] $north_south] {u_west_port.}

# Crossbar groups, each in the part of the spine next to its lane
set middle [expr {($spine_west + $spine_east) / 2}]
for {set index 0} {$index < 8} {incr index} {
    if {$index % 2 == 0} {
        set box [list $spine_west [$lane($index) yMin] [expr {$middle - $spine_open / 2}] [$lane($index) yMax]]
    } else {
        set box [list [expr {$middle + $spine_open / 2}] [$lane($index) yMin] $spine_east [$lane($index) yMax]]
    }
    add_region crossbar_lane$index $box [list "u_crossbar.g_lane\\\[$index\\\]."]
}

# North region, east of the ops pins' buffers and above a band of rows left for the logic that
# the north region shares with the spine and the strip
set north_open [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
add_region north [list [expr {$strip_east + $halo}] [expr {$north_south + $north_open}] [$core xMax] [$core yMax]] \
    {u_dispatch. u_ahb. u_cdc. u_vclk_reset_sync. u_hclk_reset_sync.}

# Free areas outside every region: the middle of the spine, the spine across the channels, the
# northwest corner beside the ops pins, the east column of the strip and the band in the north
set ::top_level_boxes [list \
    [list [expr {$middle - $spine_open / 2}] [$core yMin] [expr {$middle + $spine_open / 2}] $north_south] \
    [list [$core xMin] $north_south [expr {$strip_east + $halo}] [$core yMax]] \
    [list [expr {$strip_east - $strip_open}] [$core yMin] $strip_east $north_south] \
    [list [$core xMin] $north_south [$core xMax] [expr {$north_south + $north_open}]]]
for {set row 0} {$row < 4} {incr row} {
    set index [expr {2 * $row}]
    set top [expr {$row < 3 ? [$lane([expr {$index + 2}]) yMin] : $north_south}]
    lappend ::top_level_boxes [list $spine_west [$lane($index) yMax] $spine_east $top]
}
