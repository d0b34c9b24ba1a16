# barrow_vpu clock tree from the plan, then setup and hold repair at SS and FF
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/corners.tcl
source [setting FLOW_DIR]/clock_balance.tcl
source [setting FLOW_DIR]/top/clock_targets.tcl

load_design_corners [setting INPUT]
source [setting TOP_SDC]
set_parasitics
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A clock buffer at x, y (um) from the input net, with a new output net
proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# Lane register latency from its slow view
# The tree builder never sees the lane clock pins, which hang on the trunk, so we read the view ourselves.
# The view gives the latency of the lane's registers at the clock-pin transition of the lane budget.
proc lane_latency {lib} {
    set text [exec cat $lib]
    if {![regexp {register clock latency at this corner: min ([-0-9.]+), max ([-0-9.]+), mean ([-0-9.]+) ps} \
            $text -> low high mean]} {
        error "cts: no register clock latency in $lib"
    }
    return [dict create min $low max $high mean $mean]
}
set insertion [lane_latency [setting LANE_LIB_SS]]
puts "lane register latency at SS (ps): $insertion"

# A chain of trunk buffers from a net through the given points (um); returns the last output net
proc clock_chain {prefix master input points} {
    set net $input
    set index 0
    foreach {x y} $points {
        set net [clock_buffer ${prefix}_$index $master $net $x $y]
        incr index
    }
    return $net
}

# Floorplan landmarks
for {set index 0} {$index < 8} {incr index} {
    set lane($index) [[$block findInst u_lane$index] getBBox]
}
set strip_east [$lane(0) xMin]
set north_south [$lane(6) yMax]
set spine_x [expr {([$lane(0) xMax] + [$lane(1) xMin]) / 2.0 / $dbu}]
set vclk_pin [[$block findBTerm vclk] getBBox]
set pin_y [expr {([$vclk_pin yMin] + [$vclk_pin yMax]) / 2.0 / $dbu}]
set lane_pin_y [expr {[[[[$block findInst u_lane0] findITerm vclk] getBBox] yMin] - [$lane(0) yMin]}]
for {set row 0} {$row < 4} {incr row} {
    set tap_y($row) [expr {([$lane([expr {2 * $row}]) yMin] + $lane_pin_y) / double($dbu)}]
}

# Area of a point: the west strip, the north region, or the spine beside one row
proc area_of {x y} {
    global strip_east north_south lane
    if {$y >= $north_south} {
        return north
    }
    if {$x < $strip_east} {
        return strip
    }
    set row [expr {min(3, max(0, int(($y - [$lane(0) yMin]) / ([$lane(2) yMin] - [$lane(0) yMin]))))}]
    return row$row
}

# Clock gates
# A gate is cloned until each copy clocks at most 20 registers within one area and 30 um, so that no gated
# tree spans the spine. Each copy then drives its registers itself as the largest gate, within the kit's
# 60 ps clock transition at TT, and is clocked only its own delay ahead of them; st_ready and ld_valid, which reach the gate enables along
# the strip, keep their time that way.
set direct_gate [setting DIRECT_GATE_MASTER ICGx8DC_ASAP7_75t_R]
set direct_limit [setting DIRECT_GATE_SINKS 20]
set clone_reach [um [setting DIRECT_GATE_REACH 30.0]]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}

# Sinks split into slices of about equal count along the longer side of their box
proc slice_sinks {sinks limit reach} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [expr {max(int(ceil([llength $sinks] / double($limit))), int(ceil(max($width, $height) / double($reach))))}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted [lsort -integer -index 0 $keyed]
    set slices {}
    set size [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set start 0} {$start < [llength $sorted]} {incr start $size} {
        set slice {}
        foreach pair [lrange $sorted $start [expr {$start + $size - 1}]] {
            lappend slice [lindex $pair 1]
        }
        lappend slices $slice
    }
    return $slices
}

set clones 0
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set groups [dict create]
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [area_of $x $y] $iterm
    }
    set slices {}
    dict for {area sinks} $groups {
        foreach slice [slice_sinks $sinks $direct_limit $clone_reach] {
            lappend slices $area $slice
        }
    }
    if {[llength $slices] <= 2} {
        # An uncloned gate also moves to the middle of its registers: placement leaves it beside its
        # enable logic, and an hclk gate of the AHB slave drove its 16 registers over 87 um of wire
        # from there (100.8 ps clock-pin slew at TT, top run 5).
        set sinks [lindex $slices 1]
        if {[llength $sinks]} {
            set sum_x 0.0
            set sum_y 0.0
            foreach iterm $sinks {
                lassign [[$iterm getInst] getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
        }
        continue
    }
    # the gate keeps the first slice, and a clone takes each other one
    set index 0
    foreach {area sinks} [lrange $slices 2 end] {
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set name "[$inst getName]_clone_$index"
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] $name]
        $clone setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
        $clone setPlacementStatus PLACED
        foreach pin {CLK ENA SE} {
            [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        [$clone findITerm GCLK] connect $output
        move_sinks $sinks $output
        lappend gates $clone
        incr clones
    }
    # and moves to the middle of its own slice
    set sinks [lindex $slices 1]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $sinks])}] [expr {round($sum_y / [llength $sinks])}]
}
set gated_tree_nets {}
set direct_gates 0
foreach inst $gates {
    set gated [[$inst findITerm GCLK] getNet]
    set sinks [expr {[llength [$gated getITerms]] - 1}]
    if {$sinks <= $direct_limit} {
        $inst swapMaster [[ord::get_db] findMaster $direct_gate]
        incr direct_gates
    } else {
        lappend gated_tree_nets [$gated getName]
    }
}
detailed_placement
puts "clock gates: $clones clones, $direct_gates drive their registers directly as $direct_gate,\
    [llength $gated_tree_nets] get a tree"

# vclk sinks by area: lane pins by row, the west strip, the north region and the spine beside each row
set vclk_net [$block findNet vclk]
set strip_sinks {}
set north_sinks {}
for {set row 0} {$row < 4} {incr row} {
    set lane_sinks($row) {}
    set crossbar_sinks($row) {}
}
foreach iterm [$vclk_net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^u_lane(\d)$} [$inst getName] -> index]} {
        lappend lane_sinks([expr {$index / 2}]) $iterm
        continue
    }
    lassign [$inst getLocation] x y
    set area [area_of $x $y]
    if {$area eq "north"} {
        lappend north_sinks $iterm
    } elseif {$area eq "strip"} {
        lappend strip_sinks $iterm
    } else {
        lappend crossbar_sinks([string range $area 3 end]) $iterm
    }
}

set trunk_buffer [setting TRUNK_BUFFER]
set root_buffer [setting CTS_ROOT_BUFFER]
set strip_x [expr {[$lane(0) xMin] / double($dbu) - 6.0}]

# Root beside the vclk pin, in the middle of the west edge
# One buffer takes the pin, so the port's driver sees a single small load.
set root_net [clock_buffer clock_root [setting CLOCK_ROOT_MASTER BUFx16f_ASAP7_75t_R] $vclk_net \
    [expr {$strip_x - 2.0}] $pin_y]

# A spot in the spine beside a lane's clock pin
proc clock_pin_spot {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set lane [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin xMin] - [$lane xMin] > [$lane xMax] - [$pin xMax]} {
        return [list [expr {[$lane xMax] / double($dbu) + 2.0}] $y]
    }
    return [list [expr {[$lane xMin] / double($dbu) - 4.0}] $y]
}

# Trunk to the spine and an H across the rows
# The root drives the channel above row 1 east to the middle of the spine. From there one branch runs up
# and one down by a row pitch, each ending between two rows and feeding the taps of both, half a pitch
# away. Every lane clock pin thus sits behind the same buffers and the same length of wire, whatever its
# row. A buffer stage costs about 50 ps at SS whatever its wire up to a row pitch, so the H has no
# repeaters. Each lane clock pin has a buffer of its own beside it, so that its transition stays within
# the one the lane's view was written for.
set pitch [expr {$tap_y(1) - $tap_y(0)}]
set centre_y [expr {($tap_y(1) + $tap_y(2)) / 2.0}]
set centre_net [clock_buffer clock_spine_centre [setting CLOCK_ROOT_MASTER BUFx16f_ASAP7_75t_R] $root_net \
    $spine_x $centre_y]
set crossbar_nets {}
foreach {half rows sign} {upper {3 2} 1 lower {1 0} -1} {
    set split_net [clock_buffer clock_spine_${half} $trunk_buffer $centre_net $spine_x [expr {$centre_y + $sign * $pitch}]]
    foreach row $rows {
        set tap [clock_buffer clock_trunk_tap_$row $trunk_buffer $split_net $spine_x $tap_y($row)]
        set lane_pin_buffers($row) {}
        foreach iterm $lane_sinks($row) {
            lassign [clock_pin_spot $iterm] x y
            set pin_net [clock_buffer clock_lane_pin_[[$iterm getInst] getName] [setting LANE_PIN_BUFFER BUFx12_ASAP7_75t_R] $tap $x $y]
            move_sinks [list $iterm] $pin_net
            lappend lane_pin_buffers($row) "clock_lane_pin_[[$iterm getInst] getName]/A"
        }
        if {[llength $crossbar_sinks($row)] == 0} {
            continue
        }
        set crossbar [clock_buffer clock_crossbar_root_$row $root_buffer $tap [expr {$spine_x + 1.5}] \
            [expr {$tap_y($row) - 1.0}]]
        move_sinks $crossbar_sinks($row) $crossbar
        lappend crossbar_nets [$crossbar getName]
    }
}

# Strip
# The strip's registers and gates fall into segments of about half a row each. A chain runs up the strip
# from the root and one down, with a node at the middle of each segment that feeds the segment's root; the
# segments are then delayed to the common target below.
set segment_count [setting STRIP_SEGMENTS 8]
set strip_low 1e30
set strip_high -1e30
foreach iterm $strip_sinks {
    set y [lindex [[$iterm getInst] getLocation] 1]
    set strip_low [expr {min($strip_low, $y)}]
    set strip_high [expr {max($strip_high, $y)}]
}
set segment_h [expr {($strip_high - $strip_low + 1) / double($segment_count)}]
for {set segment 0} {$segment < $segment_count} {incr segment} {
    set segment_sinks($segment) {}
    set segment_sum($segment) 0.0
}
foreach iterm $strip_sinks {
    set y [lindex [[$iterm getInst] getLocation] 1]
    set segment [expr {min($segment_count - 1, int(($y - $strip_low) / $segment_h))}]
    lappend segment_sinks($segment) $iterm
    set segment_sum($segment) [expr {$segment_sum($segment) + $y}]
}
set upper_segments {}
set lower_segments {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
    if {[llength $segment_sinks($segment)] == 0} {
        continue
    }
    set segment_y($segment) [expr {$segment_sum($segment) / [llength $segment_sinks($segment)] / $dbu}]
    if {$segment_y($segment) >= $pin_y} {
        lappend upper_segments $segment
    } else {
        set lower_segments [linsert $lower_segments 0 $segment]
    }
}
set strip_nets {}
foreach {direction segments} [list up $upper_segments down $lower_segments] {
    set chain $root_net
    foreach segment $segments {
        set chain [clock_buffer clock_strip_${direction}_$segment $trunk_buffer $chain $strip_x $segment_y($segment)]
        set segment_net [clock_buffer clock_strip_root_$segment $root_buffer $chain [expr {$strip_x - 2.5}] \
            $segment_y($segment)]
        move_sinks $segment_sinks($segment) $segment_net
        lappend strip_nets [$segment_net getName]
    }
}

# North region
set north_x 0.0
set north_y 0.0
foreach iterm $north_sinks {
    lassign [[$iterm getInst] getLocation] x y
    set north_x [expr {$north_x + $x}]
    set north_y [expr {$north_y + $y}]
}
set north_x [expr {$north_x / [llength $north_sinks] / $dbu}]
set north_y [expr {$north_y / [llength $north_sinks] / $dbu}]
# Its own chain from the root, up the strip and east along the north region, one buffer a row pitch,
# because a buffer stage costs about the same at SS whatever its wire up to that length.
set north_step [setting NORTH_STEP 110.0]
set points {}
for {set y [expr {$pin_y + $north_step}]} {$y < $north_y} {set y [expr {$y + $north_step}]} {
    lappend points $strip_x $y
}
if {$north_y - [lindex $points end] > $north_step / 2.0} {
    lappend points $strip_x $north_y
}
for {set x [expr {$strip_x + $north_step}]} {$x < $north_x - $north_step / 2.0} {set x [expr {$x + $north_step}]} {
    lappend points $x $north_y
}
set north_net [clock_chain clock_north $trunk_buffer $root_net $points]
set north_net [clock_buffer clock_north_root $root_buffer $north_net $north_x $north_y]
move_sinks $north_sinks $north_net
puts [format "clock branches: %d strip sinks in %d segments, %d north, lane taps %.1f um apart, centre at %.1f um" \
    [llength $strip_sinks] [llength $strip_nets] [llength $north_sinks] $pitch $centre_y]

# Tree builder below each branch root, on hclk and on the gates with a tree
set clock_nets [list {*}$strip_nets [$north_net getName] {*}$crossbar_nets hclk {*}$gated_tree_nets]
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $root_buffer -buf_list [setting CTS_BUFFERS] \
    -sink_clustering_enable -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
    -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] -apply_ndr none \
    -dont_use_dummy_load
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_built

# Common target
# The lanes' registers sit at the mean arrival at their clock pins plus their mean register latency from
# the slow view. Every top branch is brought to that; if a top branch is later by nature, the lanes are
# delayed at their taps instead, all rows alike.
set delay_buffer [setting CLOCK_DELAY_BUFFER]
set step [setting CLOCK_DELAY_STEP]
set passes [setting CLOCK_BALANCE_PASSES 12]
set report [report_file cts_balance.txt]
close [open $report w]
set lane_pins {}
for {set row 0} {$row < 4} {incr row} {
    lappend lane_pins {*}$lane_sinks($row)
}
set lane_mean_insertion [dict get $insertion mean]
set top_nets [list {*}$strip_nets [$north_net getName] {*}$crossbar_nets]
set top_latest 0.0
set handle [open $report a]
set empty_nets {}
foreach name $top_nets {
    if {[llength [top_branches [$block findNet $name]]] == 0} {
        puts $handle "$name: no branch below it"
        lappend empty_nets $name
        continue
    }
    set latest [latest_below [$block findNet $name]]
    puts $handle [format "%s: built, mean %.1f ps, latest branch %.1f ps" $name [mean_below [$block findNet $name]] $latest]
    set top_latest [expr {max($top_latest, $latest)}]
}
close $handle
set lane_target [expr {[mean_arrival $lane_pins] + $lane_mean_insertion}]
# The bare tree, before any balancing, for looking at branch latencies
if {[setting STOP_AFTER_BUILD 0]} {
    write_db [setting OUTPUT]
    exit
}
if {[llength $empty_nets] > 0} {
    error "clock nets with no register below them: $empty_nets"
}
set lane_delays 0
while {$top_latest - $lane_target > $step / 2.0 && $lane_delays < $passes} {
    set count [expr {max(1, int(($top_latest - $lane_target) / $step))}]
    for {set index 0} {$index < $count} {incr index} {
        for {set row 0} {$row < 4} {incr row} {
            insert_buffer -buffer_cell $delay_buffer -load_pins $lane_pin_buffers($row) -location [list $spine_x $tap_y($row)] \
                -buffer_name clock_delay_lanes_${lane_delays}_$row -net_name clock_delay_lanes_${lane_delays}_${row}_net
        }
        incr lane_delays
    }
    estimate_parasitics -placement
    set lane_target [expr {[mean_arrival $lane_pins] + $lane_mean_insertion}]
}
set target $lane_target
set handle [open $report a]
puts $handle [format "lane pins %.1f ps + insertion %.1f ps = target %.1f ps; latest top branch %.1f ps; %d lane delays" \
    [mean_arrival $lane_pins] $lane_mean_insertion $target $top_latest $lane_delays]
close $handle

# Coarse: delay each branch root until its latest branch is within a step of the target.
proc delay_root {net buffer_name step passes target prefix report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set added 0
    for {set round 0} {$round < $passes} {incr round} {
        set count [expr {int(($target - [latest_below $net] - $step / 2.0) / $step)}]
        if {$count <= 0} {
            break
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $buffer_name -load_pins [list "[$driver getName]/A"] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name ${prefix}_$added -net_name ${prefix}_${added}_net
            incr added
        }
        estimate_parasitics -placement
    }
    set handle [open $report a]
    puts $handle [format "%s: %d root delays, latest branch %.1f ps" [$net getName] $added [latest_below $net]]
    close $handle
}
foreach name $top_nets {
    delay_root [$block findNet $name] $delay_buffer $step 4 $target clock_root_delay_$name $report
}
# Fine: level every branch to the target.
foreach name $top_nets {
    balance_to_target [$block findNet $name] $delay_buffer $step $passes $target clock_delay_$name $report
}
puts [format "clock target at SS: %.1f ps" $target]
balance_to_target [$block findNet hclk] $delay_buffer $step $passes "" clock_delay_hclk $report

detailed_placement

# Timing with the built tree: port budgets now count from the propagated mean arrival.
set ::clock_tree_built 1
source [setting TOP_SDC]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_corners cts_pre_repair
report_clock_tree cts_pre_repair

# Repair with scan_en free, so that shift paths get hold repair too
# The gate clones share their enable nets, which placement's repair never saw.
repair_design -slew_margin [setting SLEW_MARGIN 10] -cap_margin [setting CAP_MARGIN 10]
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0] -skip_pin_swap
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0] -max_buffer_percent [setting HOLD_BUFFER_PERCENT 30]
# A repair buffer that landed on a lane can be far from a free site, so the legalizer may move a cell
# up to 108 um.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_corners cts
report_clock_tree cts
report_cell_usage -file [report_file cts_cells.txt]

write_db [setting OUTPUT]
