# ECO 1 patch on Release 1.2's routed top
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/eco/eco.tcl
package require json

eco_load_corners [setting INPUT]
set_parasitics
eco_read_timing [setting SPEF] [setting TOP_SDC]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
eco_record_start $block

# The incremental global route starts before any edit, so that it gives every net that an edit touches
# its guides. The route stage then only routes in detail.
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTING_ADJUSTMENT 0.25]
global_route -start_incremental
set prefix [setting ECO_PREFIX eco1]
set log [open [report_file apply_changes.txt] w]
proc note {text} {
    puts "apply: $text"
    puts $::log $text
}

# Patch
set handle [open [setting PATCH]]
set patch [json::json2dict [read $handle]]
close $handle
foreach key [dict keys $patch] {
    if {$key ni {changed_registers new_registers cells reconnect}} {
        error "apply: unknown key '$key' in [setting PATCH]"
    }
}
set new_registers [expr {[dict exists $patch new_registers] ? [dict get $patch new_registers] : {}}]
set changed_registers [expr {[dict exists $patch changed_registers] ? [dict get $patch changed_registers] : {}}]
foreach name $changed_registers {
    if {[eco_find_inst $name] eq "NULL"} {
        error "apply: changed register $name is not in the database"
    }
}

# Sources
set new_nets [dict create]
set ties 0
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        if {[eco_find_net $name] ne "NULL"} {
            error "apply: new net $name is already in the database"
        }
        dict set ::new_nets $name [odb::dbNet_create $::block [eco_escape $name]]
    }
    return [dict get $::new_nets $name]
}

proc iterm_of {inst_name pin} {
    set inst [eco_find_inst $inst_name]
    if {$inst eq "NULL"} {
        error "apply: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "apply: $inst_name ([[$inst getMaster] getName]) has no pin $pin"
    }
    return $iterm
}

# A port means the net behind its input buffer, and a register or macro pin the net on that pin.
proc source_net {source {load ""}} {
    set keys [lsort [dict keys $source]]
    switch -- $keys {
        new {
            return [new_net [dict get $source new]]
        }
        {pin register} - {macro pin} {
            set owner [expr {[dict exists $source register] ? [dict get $source register] : [dict get $source macro]}]
            set iterm [iterm_of $owner [dict get $source pin]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "apply: $owner/[dict get $source pin] drives no net"
            }
            return $net
        }
        port {
            set name [dict get $source port]
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
                error "apply: no input port $name"
            }
            set buffers {}
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                    lappend buffers [$iterm getInst]
                }
            }
            if {[llength $buffers] != 1 || [llength [[$bterm getNet] getITerms]] != 1} {
                error "apply: port $name has no single input buffer"
            }
            return [[[lindex $buffers 0] findITerm Y] getNet]
        }
        net {
            set net [eco_find_net [dict get $source net]]
            if {$net eq "NULL"} {
                error "apply: no net [dict get $source net]"
            }
            return $net
        }
        const {
            # one tie cell for each pin, placed beside it with the new cells
            set value [dict get $source const]
            set master [$::db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
            set tie [odb::dbInst_create $::block $master ${::prefix}_tie_$::ties]
            set net [odb::dbNet_create $::block ${::prefix}_tie_${::ties}_net]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
            lappend ::new_cells $tie
            incr ::ties
            return $net
        }
        default {
            error "apply: unknown source {$source}"
        }
    }
}

# New cells
# Outputs first, so that a register reference to a new cell finds its net. A new flop takes the kit's
# scan flop of its drive; its scan pins are connected with the chains below.
set new_cells {}
set clock_pins {}
set cells [dict get $patch cells]
foreach cell $cells {
    set name [dict get $cell name]
    if {[eco_find_inst $name] ne "NULL"} {
        error "apply: new cell $name is already in the database"
    }
    set master_name [dict get $cell master]
    set register [expr {[lsearch -exact $new_registers $name] >= 0 || [dict exists $cell register]}]
    if {$register} {
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            set master_name SDFHx${drive}_ASAP7_75t_$flavour
        } elseif {![string match SDFH* $master_name]} {
            error "apply: new register $name is a $master_name, which has no scan twin"
        }
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "apply: no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master [eco_escape $name]]
    lappend new_cells $inst
    dict set cell_register $name $register
    dict for {pin source} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "apply: $master_name has no pin $pin ($name)"
        }
        if {[$iterm isOutputSignal]} {
            if {[lsort [dict keys $source]] ne "new"} {
                error "apply: output $name/$pin must drive a new net, not {$source}"
            }
            $iterm connect [new_net [dict get $source new]]
        }
    }
}
foreach cell $cells {
    set name [dict get $cell name]
    set inst [eco_find_inst $name]
    dict for {pin source} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {[$iterm isOutputSignal]} continue
        if {$pin in {SE SI} && [dict get $cell_register $name]} {
            note "$name/$pin of the patch left to the scan chain"
            continue
        }
        if {[dict keys $source] eq "clock"} {
            lappend clock_pins [list $iterm [dict get $source clock]]
            continue
        }
        $iterm connect [source_net $source]
    }
}
note "[llength $new_cells] new cells, [dict size $new_nets] new nets"

# Register pins
set lost {}
set reconnected 0
foreach entry [expr {[dict exists $patch reconnect] ? [dict get $patch reconnect] : {}}] {
    set name [dict get $entry instance]
    set pin [dict get $entry pin]
    set iterm [iterm_of $name $pin]
    if {[lsearch -exact $changed_registers $name] < 0} {
        note "warning: $name is reconnected but not listed as a changed register"
    }
    set net [source_net [dict get $entry net]]
    set old [$iterm getNet]
    if {$old eq $net} continue
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend lost [$old getName]
    }
    $iterm connect $net
    note "reconnected $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
    incr reconnected
}

# Every new net has one driver and some load
dict for {name net} $new_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1} {
        error "apply: new net $name has $drivers drivers"
    }
    if {$loads == 0} {
        note "warning: new net $name has no load"
        lappend lost [$net getName]
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] ni {SE SI CLK}} {
            error "apply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}

# Dead gates
# Only nets that lost a load here are followed, so logic that was already unread at the start stays. A
# gate goes once none of its outputs has a load; flip-flops, macros, taps and the clock tree stay and are
# reported.
proc has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}
set swept {}
set kept_dead {}
set pending $lost
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_load $net]} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [$inst getMaster]
        set outputs {}
        set inputs {}
        set dead 1
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {![eco_signal_net $other]} continue
            if {[$iterm isOutputSignal]} {
                lappend outputs [$other getName]
                if {[has_load $other] || [$other getSigType] eq "CLOCK"} {
                    set dead 0
                }
            } elseif {[$iterm isInputSignal]} {
                lappend inputs [$other getName]
            }
        }
        if {!$dead} continue
        if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
                || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
                || [regexp {^(ICG|TAPCELL|FILLER)} [$master getName]]} {
            lappend kept_dead "[$inst getName] [$master getName]"
            continue
        }
        lappend swept "[$inst getName] [$master getName]"
        set index [lsearch -exact $new_cells $inst]
        if {$index >= 0} {
            set new_cells [lreplace $new_cells $index $index]
        }
        odb::dbInst_destroy $inst
        foreach name $outputs {
            set out [$block findNet $name]
            if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
                odb::dbNet_destroy $out
            }
        }
        lappend pending {*}$inputs
    }
}
foreach entry $swept {
    note "removed $entry"
}
foreach entry [lsort -unique $kept_dead] {
    note "warning: $entry drives nothing now and is kept"
}
note "[llength $swept] dead cells removed"

# Placement
# Each new cell aims at the median of what it connects to: the driver of an existing net it reads, the
# existing pins it drives, and the other new cells, which move together until they settle. A register
# pin that a new cell drives counts three times, so that the last gate of a patched path sits beside
# its flop. The mean that we used first put the read path's last two gates 20 um east of their flop,
# pulled there by one input from the far end of the dispatcher.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] $inst
}
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set anchors [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    dict set anchors $name {}
    dict set neighbours $name {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![eco_signal_net $net]} continue
        set output [$iterm isOutputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[dict exists $new_names [$other_inst getName]]} {
                dict lappend neighbours $name [$other_inst getName]
            } elseif {$output || [$other isOutputSignal]} {
                set weight 1
                set other_master [$other_inst getMaster]
                if {$output && ([$other_master isSequential] || [regexp {^(SDF|DFF)} [$other_master getName]])} {
                    set weight 3
                }
                for {set copy 0} {$copy < $weight} {incr copy} {
                    dict lappend anchors $name [center $other_inst]
                }
            }
        }
        if {!$output} {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                dict lappend anchors $name [list [$box xMin] [$box yMin]]
            }
        }
    }
}
set all_anchors [concat {*}[dict values $anchors]]
if {[llength $all_anchors] == 0} {
    error "apply: the new cells connect to nothing in the database"
}
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}
proc median_point {points} {
    return [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}
set position [dict create]
set middle [median_point $all_anchors]
foreach name [dict keys $new_names] {
    set points [dict get $anchors $name]
    dict set position $name [expr {[llength $points] ? [median_point $points] : $middle}]
}
for {set iteration 0} {$iteration < 50} {incr iteration} {
    foreach name [dict keys $new_names] {
        set points [dict get $anchors $name]
        foreach other [dict get $neighbours $name] {
            lappend points [dict get $position $other]
        }
        if {[llength $points]} {
            dict set position $name [median_point $points]
        }
    }
}
set targets {}
dict for {name inst} $new_names {
    lassign [dict get $position $name] x y
    lappend targets [list $inst [expr {round($x)}] [expr {round($y)}]]
}
set removed_fillers [eco_place_cells $targets]
note "[llength $removed_fillers] fillers removed under new cells: [lsort $removed_fillers]"

# Isolation buffers
# New cells that read an existing net add their pins and wire to paths that the start timed without
# them. In the trials the read multiplexer's AO221 gate carried 17.8 fF, and an AND4 of the host
# offset decode went from 6 loads to 16, which cost the pattern table's clock gate enables and the
# holding register up to 63 ps, although neither changed. So where the driver's output has under 60 ps
# of setup slack at the start, the new loads get a buffer beside the driver, which the existing loads
# see as one small pin.
set isolation_slack [setting ISOLATION_SLACK 60]
set isolation_nets [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {![eco_signal_net $net]} continue
        dict lappend isolation_nets [$net getName] $iterm
    }
}
set isolation_count 0
set isolation_targets {}
dict for {net_name loads} $isolation_nets {
    set net [$block findNet $net_name]
    set driver ""
    set start_loads 0
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[lsearch -exact $new_cells $other] >= 0} continue
        if {[$iterm isOutputSignal]} {
            set driver $other
            set driver_iterm $iterm
        } elseif {[$iterm isInputSignal]} {
            incr start_loads
        }
    }
    if {$driver eq "" || $start_loads == 0} continue
    set driver_pin [get_pins -quiet "[$driver getName]/[[$driver_iterm getMTerm] getName]"]
    if {$driver_pin eq ""} {
        error "apply: no timing pin for [$driver getName]/[[$driver_iterm getMTerm] getName]"
    }
    if {[eco_pin_slack $driver_pin max] >= $isolation_slack} continue
    lassign [center $driver] dx dy
    set moved [lmap iterm $loads {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    set moved_iterms $loads
    set isolation_buffer [expr {[llength $loads] > 3 ? "BUFx4_ASAP7_75t_R" : "BUFx2_ASAP7_75t_R"}]
    set buffer ${prefix}_isolation_$isolation_count
    insert_buffer -buffer_cell $isolation_buffer -load_pins $moved -location [list [expr {$dx / $dbu}] [expr {$dy / $dbu}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    # the buffer's own name may carry a number that insert_buffer appends, so it is found by its net
    set buffer_inst ""
    foreach iterm [[[lindex $moved_iterms 0] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer_inst [$iterm getInst]
        }
    }
    if {$buffer_inst eq "" || [[$buffer_inst getMaster] getName] ne $isolation_buffer} {
        error "apply: isolation buffer on $net_name not found"
    }
    lappend new_cells $buffer_inst
    lappend isolation_targets [list $buffer_inst [expr {round($dx)}] [expr {round($dy)}]]
    note "isolation: [$buffer_inst getName] beside [$driver getName] on $net_name for [join $moved { }]"
    incr isolation_count
}
if {[llength $isolation_targets]} {
    set removed_fillers [concat $removed_fillers [eco_place_cells $isolation_targets]]
}
note "isolation: $isolation_count buffers"
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    note [format "placed %s (%s) at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock roots
# The port behind a clock pin through buffers, inverters and clock gates, with the inversions and
# whether a gate was passed
proc clock_root {net} {
    set inversions 0
    set gated 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $inversions $gated]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            incr inversions
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $inversions $gated]
}

# Scan chains
# Each chain is walked from its scan_in port, through buffer and inverter trees, to its scan_out port.
# A step gives the cell that drives the next scan input and the flop that it feeds.
proc chain_next {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
                return [list $driver $inst]
            }
        }
        if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
            return [list $driver [[lindex [$net getBTerms] 0] getName]]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return ""
}
proc chain_walk {port} {
    set links {}
    set net [[$::block findBTerm $port] getNet]
    for {set count 0} {$count <= 100000} {incr count} {
        set step [chain_next $net]
        if {$step eq ""} {
            error "apply: the chain from $port breaks after $count flops"
        }
        lassign $step driver load
        if {[string match scan_out* $load]} {
            return [list $load $count $links]
        }
        if {$driver ne "NULL"} {
            lappend links [list $driver $load]
        }
        set net [[$load findITerm QN] getNet]
    }
    error "apply: the chain from $port does not end"
}

# Each new flop goes into the link of a chain of its clock where it adds the least wire, one flop after
# another, while the chain stays within the flow's limit (the top's vclk chains are stitched close to
# it). Like every top flop it shifts through QN alone, so the chain gains one inversion per new flop
# and nothing else changes.
set scan_flops {}
foreach inst $new_cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops $inst
    }
}
set chain_limit [setting SCAN_CHAIN_LIMIT 1600]
set links {}
set room [dict create]
if {[llength $scan_flops]} {
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        if {![string match scan_in* $port]} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [chain_next $net] eq ""} continue
        lassign [chain_walk $port] end count chain_links
        if {$count == 0} continue
        lassign [clock_root [[[lindex $chain_links 0 1] findITerm CLK] getNet]] root inversions gated
        if {$root ne [setting SCAN_CLOCK vclk] || $inversions % 2} continue
        dict set room $port [expr {$chain_limit - $count}]
        dict set chain_end $port $end
        foreach link $chain_links {
            lappend links [concat $link $port]
        }
        note "scan: chain from $port to $end has $count flops"
    }
    if {[llength $links] == 0} {
        error "apply: no [setting SCAN_CLOCK vclk] scan chain found"
    }
}
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
foreach flop $scan_flops {
    set best ""
    set best_cost ""
    set index 0
    foreach link $links {
        lassign $link driver load port
        if {[dict get $room $port] > 0} {
            set cost [expr {[distance $driver $flop] + [distance $flop $load] - [distance $driver $load]}]
            if {$best eq "" || $cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "apply: no scan chain has room for [$flop getName] within $chain_limit flops"
    }
    lassign [lindex $links $best] driver load port
    set load_input [$load findITerm SI]
    set net [$load_input getNet]
    $load_input disconnect
    [$flop findITerm SI] connect $net
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${prefix}_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]_scan]
        [$flop findITerm QN] connect $output
    }
    $load_input connect $output
    [$flop findITerm SE] connect [[$load findITerm SE] getNet]
    set links [lreplace $links $best $best [list $driver $flop $port] [list $flop $load $port]]
    dict incr room $port -1
    note [format "scan: %s between %s and %s in the chain from %s, %.1f um more chain" [$flop getName] \
        [$driver getName] [$load getName] $port [expr {$best_cost / $dbu}]]
}
set added_per_chain {}
dict for {port left} $room {
    note "scan: chain from $port to [dict get $chain_end $port] now has [expr {$chain_limit - $left}] flops"
}
foreach flop $scan_flops {
    foreach link $links {
        if {[lindex $link 1] eq $flop} {
            regexp {\[(\d+)\]} [lindex $link 2] -> chain
            dict incr added_per_chain $chain
        }
    }
}
note "scan: new flops by chain [join [lmap {chain count} $added_per_chain {string cat $chain : $count}]]"

# Clock
# Each new clock pin joins an ungated leaf of its clock's tree near it, one whose registers stay inside
# the port window at every corner (the new flops capture from the ops port, so they count for it) and
# that carries no more than a few new pins, so that the registers already on it keep their arrival.
# The north region's leaves run 28 to 40 ps after the mean at FF, so the limit sits 9 ps inside the
# window of 50.9 ps. Leaves of one or two registers are the useful-skew stages' delay buffers and are
# left alone.
set reach [expr {[setting CLOCK_LEAF_REACH 60] * $dbu}]
set deviation_limit [setting CLOCK_LEAF_DEVIATION 42]
set slew_limit [setting CLOCK_LEAF_SLEW 60]
set min_sinks [setting CLOCK_LEAF_MIN_SINKS 4]
set max_sinks [setting CLOCK_LEAF_MAX_SINKS 24]
set max_new [setting CLOCK_LEAF_MAX_NEW 2]
set max_new_share [setting CLOCK_LEAF_MAX_NEW_SHARE 0.25]
# A new flop 33 um from its leaf's nearest register came out 12 ps later than the leaf at FF.
set stub_delay [setting CLOCK_LEAF_STUB_DELAY 0.4]
set leaves [dict create]
foreach clock [lsort -unique [lmap entry $clock_pins {lindex $entry 1}]] {
    set sinks [eco_register_clock_pins $clock]
    set means [dict create]
    foreach scene {ss tt ff} {
        dict set means $scene [eco_clock_mean $sinks $scene]
    }
    set by_net [dict create]
    foreach pin $sinks {
        set iterm [sta::sta_to_db_pin $pin]
        if {[lsearch -exact $new_cells [$iterm getInst]] >= 0} continue
        dict lappend by_net [[$iterm getNet] getName] [list $pin $iterm]
    }
    dict for {name entries} $by_net {
        set net [$block findNet $name]
        if {[llength $entries] < $min_sinks || [llength $entries] > $max_sinks} continue
        lassign [clock_root $net] root inversions gated
        if {$root ne $clock || $inversions % 2 || $gated} continue
        set worst 0.0
        set slew 0.0
        set points {}
        foreach entry $entries {
            lassign $entry pin iterm
            foreach scene {ss tt ff} {
                set arrival [eco_clock_arrival $pin $scene]
                if {$arrival eq ""} continue
                set worst [expr {max($worst, abs($arrival - [dict get $means $scene]))}]
            }
            set value [get_property $pin slew_max]
            if {[string is double -strict $value]} {
                set slew [expr {max($slew, $value)}]
            }
            lappend points [center [$iterm getInst]]
        }
        if {$worst > $deviation_limit || $slew > $slew_limit} continue
        dict set leaves $name [list $clock $net $points $worst $slew [llength $entries]]
    }
    note [format "clock %s: %d leaves usable, means %.1f / %.1f / %.1f ps at SS / TT / FF" $clock [dict size $leaves] \
        [dict get $means ss] [dict get $means tt] [dict get $means ff]]
}
# Among the usable leaves nearest by distance and arrival, a flop takes the one that leaves its data
# input the most setup slack once its hold is mended, each tried on the timer: the new flops capture from
# the ops port, whose paths span 410 ps between their earliest and latest arrival, so a few picoseconds
# of clock decide them.
set setup_margin [expr {[setting SETUP_MARGIN 0] + 0.0}]
set hold_margin [expr {[setting HOLD_MARGIN 0] + 0.0}]
set trials [setting CLOCK_LEAF_TRIALS 8]
# A hold buffer's delay at SS, which setup pays, is about twice what it gives hold at FF (BUFx2, lightly
# loaded: 24.4 against 12.8 ps in the kit's tables).
set hold_weight [setting CLOCK_LEAF_HOLD_WEIGHT 2]
set added_to [dict create]
foreach entry $clock_pins {
    lassign $entry iterm clock
    set inst [$iterm getInst]
    lassign [center $inst] fx fy
    set candidates {}
    dict for {name leaf} $leaves {
        lassign $leaf leaf_clock net points worst slew count
        if {$leaf_clock ne $clock} continue
        # two new pins on a leaf, or a quarter of its registers where that is more
        set allowed [expr {max($max_new, int($count * $max_new_share))}]
        if {[dict exists $added_to $name] && [dict get $added_to $name] >= $allowed} continue
        set near 1e30
        foreach point $points {
            lassign $point px py
            set near [expr {min($near, abs($px - $fx) + abs($py - $fy))}]
        }
        if {$near > $reach} continue
        # the new pin's own wire delays it further, so the leaf must leave room for it in the window
        if {$worst + $stub_delay * $near / $dbu > $deviation_limit} continue
        # a micron of clock wire is worth a picosecond of distance from the mean
        lappend candidates [list $name [expr {$near / $dbu + $worst}] [expr {$near / $dbu}]]
    }
    if {[llength $candidates] == 0} {
        error "apply: no $clock leaf within [expr {$reach / $dbu}] um of [$inst getName]"
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 [expr {$trials - 1}]]
    set data [get_pins -quiet "[$inst getName]/D"]
    set best [lindex $candidates 0]
    set best_score ""
    if {$data ne ""} {
        foreach candidate $candidates {
            $iterm connect [lindex [dict get $leaves [lindex $candidate 0]] 1]
            set setup [eco_pin_slack $data max]
            set hold [eco_pin_slack $data min]
            $iterm disconnect
            set score [expr {$setup - $setup_margin + $hold_weight * min(0.0, $hold - $hold_margin)}]
            if {$best_score eq "" || $score > $best_score + 0.5} {
                set best $candidate
                set best_score $score
                set best_slacks [list $setup $hold]
            }
        }
    }
    lassign $best name cost distance
    lassign [dict get $leaves $name] leaf_clock net points worst slew count
    $iterm connect $net
    dict incr added_to $name
    set text [format "clock: %s/%s on %s (%d registers, %.1f ps from the mean at worst, slew %.1f ps, %.1f um away)" \
        [$inst getName] [[$iterm getMTerm] getName] $name $count $worst $slew $distance]
    if {$best_score ne ""} {
        append text [format ", D setup %+.1f ps and hold %+.1f ps of %d leaves tried" {*}$best_slacks [llength $candidates]]
    }
    note $text
}

# Repair
# The new logic is repaired here already, on the start's extraction with the new nets unwired, which
# reads hold early and setup late. Setup is sized with a margin of its own for the wire still to come,
# so that the repair stages after routing have little left that needs routing again.
set touched [dict create]
foreach net [eco_touched_nets] {
    dict set touched [$net getName] 1
}
if {[setting SPEF] eq ""} {
    estimate_parasitics -placement
}
eco_repair $touched ${prefix}_apply [setting APPLY_SETUP_MARGIN 20] [setting SETUP_MARGIN 0]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

global_route -end_incremental -allow_congestion -verbose -congestion_report_file [report_file apply_congestion.rpt]

# Names for the frozen comparison's exceptions, as its report prints them: the removed gates (placement)
# and the new flops on the clock tree (clock_tree)
set handle [open [report_file apply_frozen_except.txt] w]
foreach entry $swept {
    puts $handle "removed [string map {"\\" ""} [lindex $entry 0]]"
}
foreach flop $scan_flops {
    puts $handle "clock_tree [string map {"\\" ""} [$flop getName]]"
}
close $handle

# Nets to route
set touched [eco_touched_nets]
note "[llength $touched] nets touched: [lsort [lmap net $touched {$net getName}]]"
eco_count_cells apply
close $log

write_db [setting OUTPUT]
