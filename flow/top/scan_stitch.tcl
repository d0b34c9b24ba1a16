# barrow_vpu scan chains on the placed top, then repair and legalization
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/scan_stitch.tcl

load_design [setting INPUT]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock domain of a register: the port behind its clock pin, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Synchronizers
# Their flops leave the scan set altogether: each becomes the plain flop of its drive and flavour, so no chain
# passes through a synchronizer and none of its stages has a scan path from another register.
set synchronizers {u_cdc.u_req_sync. u_cdc.u_ack_sync. u_cdc.u_in_reset_sync. u_vclk_reset_sync. u_hclk_reset_sync.}
set plain 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} continue
    foreach prefix $synchronizers {
        if {[string first $prefix $name] != 0} continue
        regsub {^SDFHx} $master {DFFHQNx} plain_name
        set plain_master [[ord::get_db] findMaster $plain_name]
        if {$plain_master eq "NULL"} {
            error "scan stitch: no plain flop $plain_name for $name"
        }
        set connections {}
        foreach pin {D CLK QN} {
            lappend connections $pin [[$inst findITerm $pin] getNet]
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $plain_master $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        $flop setOrient $orient
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr plain
    }
}
puts "scan stitch: $plain synchronizer flops made plain"

# Scan flops by clock
set vclk_flops {}
set hclk_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port $inst] {
        vclk {lappend vclk_flops $inst}
        hclk {lappend hclk_flops $inst}
        default {error "scan stitch: [$inst getName] is clocked by neither vclk nor hclk"}
    }
}

# Areas of the floorplan, from the lanes
foreach name {u_lane0 u_lane1 u_lane6} {
    set box($name) [[$block findInst $name] getBBox]
}
set strip_east [$box(u_lane0) xMin]
set north_south [$box(u_lane6) yMax]
set spine_middle [expr {([$box(u_lane0) xMax] + [$box(u_lane1) xMin]) / 2}]

set north {}
set strip {}
set spine {}
foreach inst $vclk_flops {
    lassign [$inst getLocation] x y
    if {$y >= $north_south} {
        lappend north $inst
    } elseif {$x < $strip_east} {
        lappend strip $inst
    } else {
        lappend spine $inst
    }
}

# Chain plan
# The vclk flops are shared evenly by chains 16 to 19. Chain 17 takes the crossbar and the east part of the
# north region, chain 16 the rest of the north region and the north end of the strip, and chains 18 and 19
# the rest of the strip, split by height.
set chain_limit [setting SCAN_CHAIN_LIMIT 1600]
set share [expr {([llength $vclk_flops] + 3) / 4}]
set by_height {apply {{a b} {expr {[lindex [$b getLocation] 1] - [lindex [$a getLocation] 1]}}}}
set by_east {apply {{a b} {expr {[lindex [$b getLocation] 0] - [lindex [$a getLocation] 0]}}}}
set north [lsort -integer -command $by_east $north]
set north_east_count [expr {max(0, $share - [llength $spine])}]
set north_east [lrange $north 0 [expr {$north_east_count - 1}]]
set north_west [lrange $north $north_east_count end]
set strip [lsort -integer -command $by_height $strip]
set strip_first [expr {max(0, $share - [llength $north_west])}]
set strip_middle [expr {$strip_first + ([llength $strip] - $strip_first + 1) / 2}]
set strip_north [lrange $strip 0 [expr {$strip_first - 1}]]
set strip_centre [lrange $strip $strip_first [expr {$strip_middle - 1}]]
set strip_south [lrange $strip $strip_middle end]

# Orders
# A strip piece is walked as a U in two columns, south down its east half and north up its west half.
# The spine goes south through the west crossbar groups and back north through the east ones.
set column [setting SCAN_COLUMN 3.0]
set strip_column [setting SCAN_STRIP_COLUMN 4.4]
proc strip_order {flops column} {
    set top [lindex [[lindex $flops 0] getLocation] 1]
    return [scan_order_columns $flops $column west $top]
}
set spine_west {}
set spine_east {}
foreach inst $spine {
    if {[lindex [$inst getLocation] 0] < $spine_middle} {
        lappend spine_west $inst
    } else {
        lappend spine_east $inst
    }
}
set spine_column [setting SCAN_SPINE_COLUMN 5.4]
set pin_y [[[$block findBTerm "scan_in\[16\]"] getBBox] yMin]
set spine_order [scan_order_columns $spine_west $spine_column east $pin_y]
set turn_y [lindex [[lindex $spine_order end] getLocation] 1]
set spine_order [concat $spine_order [scan_order_columns $spine_east $spine_column east $turn_y]]
set turn_y [lindex [[lindex $spine_order end] getLocation] 1]

set chains [list \
    16 [concat [scan_order_columns $north_west $column west $pin_y] [strip_order $strip_north $strip_column]] \
    17 [concat $spine_order [scan_order_columns $north_east $column east $turn_y]] \
    18 [strip_order $strip_centre $strip_column] \
    19 [strip_order $strip_south $strip_column] \
    20 [scan_order_half $hclk_flops $column $pin_y]]

set handle [open [report_file scan_chains.txt] w]
set buffer [setting SCAN_BUFFER BUFx2_ASAP7_75t_R]
foreach {chain order} $chains {
    if {[llength $order] > $chain_limit} {
        error "scan stitch: chain $chain has [llength $order] flops, over $chain_limit"
    }
    scan_connect_chain "scan_in\[$chain\]" "scan_out\[$chain\]" $order $buffer
    set line [format "chain %d: %d flops, %.1f um flop to flop, first %s, last %s" $chain [llength $order] \
        [scan_chain_length $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts $line
    puts $handle $line
}
puts $handle "chains 0 to 15 run inside the lanes; every top flop is SDFH with QN alone, so each chain inverts at every stage"
close $handle
puts "scan stitch: [scan_remove_unused_ties] unused tie cells removed"

# Fences
# The regions kept each unit in its area during global placement. From here on only new cells are placed,
# and each belongs beside the cells it serves, so the regions are dropped.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Slew and load repair on the chain nets, with scan_en free as in placement
read_sdc [setting TOP_SDC]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set_parasitics
estimate_parasitics -placement
repair_design -slew_margin [setting SLEW_MARGIN 10] -cap_margin [setting CAP_MARGIN 10]
# A repair buffer that landed on a lane can be far from a free site, so the legalizer may move a cell
# up to 108 um.
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose

# Setup at SS after the stitch, in the functional mode
read_sdc [setting TOP_SDC]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > [report_file scan_stitch_wns.txt]
report_tns -digits 1 >> [report_file scan_stitch_wns.txt]
puts "scan stitch: [string trim [exec cat [report_file scan_stitch_wns.txt]]]"

write_db [setting OUTPUT]
