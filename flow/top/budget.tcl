# barrow_vpu lane-budget ECO on the routed database, after the launching-flop ECO
# Flat timing of top run 10e met setup and hold at SS and FF in both modes, but its lane budget table was
# over in 9, 1, 9 and 1 rows (func SS, func FF, shift SS, shift FF), each for a cause read from that
# layout (doc/plan.rst, "The budgets as built"):
#  - xbo_data out of lanes 0, 2, 3 and 7 (703.5 to 714.4 ps against 700): the tree stage balanced the
#    crossbar's clock gates to 640.8 ps on placement estimates, and routed, the sample registers of the
#    groups of lanes 0 and 1 were clocked about 33 ps before those lanes' own registers, so the lanes'
#    outputs had that much less of the cycle;
#  - ctl_ into lanes 0, 1 and 2 (601.1 to 644.7 ps against 600): the broadcast of ctl_imm[0] left the
#    dispatcher's register through the inverter that also feeds the permutation selects, which placement
#    had put 94 um east of the register among those loads, so the broadcast ran east and back west to the
#    head of its spine chain;
#  - st_data slew at u_lane0/st_data[16] and u_lane4/st_data[6] (85.3 and 86.3 ps against 84.7 and 84.5):
#    the two most loaded lane outputs, 18.4 and 18.2 fF against the 20 fF budget, one behind a BUFx12f
#    at the channel's mouth, the other running 97 um to its strip buffer with no buffer at the mouth.
# Trials on run 10e's routed database (runs/top_trials_10.rst) showed that delay buffers ahead of the
# crossbar gates close every xbo_data row, and that moving the broadcast registers' clock cannot close
# ctl_ (they are port registers, bounded by the port window). So this stage, on the extraction of the
# launching-flop ECO and timed through the lanes' budget views:
#  1. brings each crossbar clock gate's registers to the register latency of its lane (the lane clock
#     pin's midway arrival plus the lane view's mean register latency and the in-place offset below) with
#     BUFx4 delay buffers ahead of the gate, one for each whole step;
#  2. splits each lane broadcast under the setup margin from the top's own loads: the buffers and
#     inverters between the launching register and the head of the broadcast's spine chain that also
#     feed other logic get twins, in the same order, spread along the route from the register to the
#     chain head and fed from the register's output, which drive the chain alone, and each hop of the
#     chain whose wire takes more than BROADCAST_HOP_DELAY gets a repeater of the hop's drive halfway;
#  3. gives each lane output whose load exceeds LANE_OUTPUT_LOAD_FRACTION of the lane SDC's 20 fF a
#     lighter load: a buffer at the channel's mouth where its only receiver lies further along the strip,
#     or else the receiver at the mouth replaced by the lightest buffer of its flavour that drives it;
# then legalizes the changed cells and routes only the changed nets. The following stage reads the
# result on a fresh extraction, and flat timing judges the budgets.
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/corners.tcl

load_design_corners [setting INPUT]
set_parasitics
foreach corner {ss ff} {
    read_spef -corner $corner [setting SPEF]
}
set ::clock_tree_built 1
source [setting TOP_SDC]
set_case_analysis 0 [get_ports scan_en]
report_corners budget_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open [report_file budget_changes.txt] w]
proc note {text} {
    puts "budget: $text"
    puts $::log $text
}

proc signature {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}
set signatures [dict create]
foreach inst [$block getInsts] {
    dict set signatures [$inst getName] [signature $inst]
}
global_route -start_incremental

# Rising clock latency of a clock pin at SS, in ps: midway between the earliest early arrival and the
# latest late arrival over the pin's timing paths at that corner, as sign-off takes it
proc clock_arrival {pin {scene ss}} {
    set times {}
    foreach side {min max} {
        set iterator [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$iterator has_next]} {
            set path [$iterator next]
            if {[lindex [$path tag] 1] eq $scene} {
                set arrival [expr {[$path arrival] * 1e12}]
                if {abs($arrival) < 1e20} {
                    lappend times $arrival
                }
            }
        }
        $iterator finish
    }
    if {[llength $times] == 0} {
        error "budget: no clock arrival at [get_full_name $pin] at $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc db_name {inst} {
    return [string map {"\\" ""} [$inst getName]]
}

# 1. Crossbar groups at their lanes' register latency
# The lane's slow view states its register latency at the clock-pin transition of the lane budget
# (30 ps). In place, behind a pin buffer that gives about 22 ps, flat timing of run 10e read the lane
# registers' mean 12.1 ps below the view's 282.4 ps (270.3 ps behind the pin's midway arrival), so the
# target counts that offset; a trial with that target on run 10e closed every xbo_data row.
set view_text [exec cat [setting LANE_LIB_SS]]
if {![regexp {register clock latency at this corner: min ([-0-9.]+), max ([-0-9.]+), mean ([-0-9.]+) ps} \
        $view_text -> view_min view_max view_mean]} {
    error "budget: no register clock latency in [setting LANE_LIB_SS]"
}
set lane_latency [expr {$view_mean + [setting LANE_LATENCY_OFFSET -12.1]}]
set step [setting CROSSBAR_DELAY_STEP 35.0]
set delay_master [setting CROSSBAR_DELAY_BUFFER BUFx4_ASAP7_75t_R]
note [format "lane register latency %.1f ps behind the lane clock pin (view mean %.1f ps at SS, offset %+.1f ps); one %s step counted as %.1f ps" \
    $lane_latency $view_mean [setting LANE_LATENCY_OFFSET -12.1] $delay_master $step]
set gates {}
foreach inst [$block getInsts] {
    if {[string match u_crossbar.* [db_name $inst]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "budget: no crossbar clock gates found"
}
set crossbar_delays 0
foreach inst [lsort -command {apply {{a b} {string compare [db_name $a] [db_name $b]}}} $gates] {
    set name [db_name $inst]
    if {![regexp {^u_crossbar\.g_lane\[(\d)\]} $name -> lane]} {
        error "budget: crossbar clock gate $name belongs to no lane group"
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks [get_pins "[db_name [$iterm getInst]]/CLK"]
        }
    }
    if {[llength $sinks] == 0} continue
    set sum 0.0
    foreach pin $sinks {
        set sum [expr {$sum + [clock_arrival $pin]}]
    }
    set mean [expr {$sum / [llength $sinks]}]
    set target [expr {[clock_arrival [get_pins u_lane$lane/vclk]] + $lane_latency}]
    set count [expr {max(0, int(round(($target - $mean) / $step)))}]
    note [format "%s: %d registers at %.1f ps, lane %d registers at %.1f ps, %d delay buffers" \
        $name [llength $sinks] $mean $lane $target $count]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $delay_master -load_pins [list $name/CLK] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name budget_xbar_$crossbar_delays -net_name budget_xbar_${crossbar_delays}_net
        incr crossbar_delays
    }
}
note "$crossbar_delays delay buffers ahead of [llength $gates] crossbar clock gates"

# 2. Lane broadcasts split from the top's own loads
set margin [setting SETUP_MARGIN 0]
set broadcast_pins {}
for {set index 0} {$index < 8} {incr index} {
    foreach pattern [setting BROADCAST_PINS {ctl_* tw_* rst_n}] {
        lappend broadcast_pins {*}[get_pins -quiet u_lane$index/$pattern -filter "direction == input"]
    }
}
if {[llength $broadcast_pins] == 0} {
    error "budget: no lane broadcast pins found"
}
proc is_lane {inst} {
    return [expr {[[$inst getMaster] getName] eq [setting LANE_CELL vpu_lane]}]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
# A buffer or inverter whose output reaches lane pins only, through buffers and inverters
set ::pure [dict create]
proc pure_cell {inst} {
    set name [$inst getName]
    if {[dict exists $::pure $name]} {
        return [dict get $::pure $name]
    }
    set result 0
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            set result 1
            foreach iterm [$out getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {![is_lane $load] && ![pure_cell $load]} {
                    set result 0
                    break
                }
            }
        }
    }
    dict set ::pure $name $result
    return $result
}
set short [find_timing_paths -to $broadcast_pins -path_delay max -corner ss -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $margin]
note "[llength $short] lane broadcast pins under [format %.1f $margin] ps of setup slack at SS"
proc location_um {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
# Every decision is taken on the netlist as it stands, before any edit. From each pin, the walk goes up
# the spine chain to its head (the first cell whose driver also feeds other logic), then up through the
# shared buffers and inverters to the cell that launches them (the register, or other logic).
set hop_limit [setting BROADCAST_HOP_DELAY 40.0]
set plans [dict create]
foreach path $short {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set head NULL
    set driver [driver_of $net]
    while {$driver ne "NULL" && [pure_cell [$driver getInst]]} {
        set head [$driver getInst]
        set net [[$head findITerm A] getNet]
        set driver [driver_of $net]
    }
    set shared {}
    while {$driver ne "NULL" && [regexp {^(BUF|INV)x} [[[$driver getInst] getMaster] getName]]} {
        set shared [linsert $shared 0 [$driver getInst]]
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$head eq "NULL" || $driver eq "NULL"} {
        note [format "%s (%.1f ps): no spine chain below a driving cell" [get_full_name $pin] $slack]
        continue
    }
    if {[llength $shared] == 0} {
        note [format "%s (%.1f ps): chain head %s hangs on %s (%s) itself, left as it is" [get_full_name $pin] $slack \
            [db_name $head] [db_name [$driver getInst]] [[[$driver getInst] getMaster] getName]]
        continue
    }
    set key [$head getName]
    if {[dict exists $plans $key]} {
        continue
    }
    # spine hops below the head whose wire takes more than the limit, from the same path
    set hops {}
    set previous ""
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "input"} {
            lassign $previous previous_pin previous_arrival
            set wire [expr {$arrival - $previous_arrival}]
            if {[get_property $previous_pin direction] eq "output" && $wire > $hop_limit} {
                set from [[sta::sta_to_db_pin $previous_pin] getInst]
                if {$from eq $head || [pure_cell $from]} {
                    lappend hops [list $from [sta::sta_to_db_pin $point_pin] $wire]
                }
            }
        }
        set previous [list $point_pin $arrival]
    }
    dict set plans $key [list $pin $slack $head $driver $shared $hops]
}
# Each planned chain head gets a path of its own: a twin of each shared buffer and inverter, in the same
# order (so the same polarity), fed from the launching cell's output net and spread along the L-shaped
# route from the launching cell to the chain head, first along the row, then down the spine.
set splits 0
set twins 0
set repeaters 0
dict for {key plan} $plans {
    lassign $plan pin slack head driver shared hops
    lassign [location_um [$driver getInst]] x0 y0
    lassign [location_um $head] x1 y1
    set along [expr {abs($x1 - $x0)}]
    set total [expr {$along + abs($y1 - $y0)}]
    set input [$driver getNet]
    set count [llength $shared]
    set names {}
    for {set index 0} {$index < $count} {incr index} {
        set original [lindex $shared $index]
        set distance [expr {$total * $index / double($count)}]
        if {$distance <= $along} {
            set x [expr {$x0 + ($x1 >= $x0 ? 1 : -1) * $distance}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 >= $y0 ? 1 : -1) * ($distance - $along)}]
        }
        set name budget_split_$twins
        set twin [odb::dbInst_create $block [$original getMaster] $name]
        $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect $input
        set output [odb::dbNet_create $block ${name}_net]
        [$twin findITerm Y] connect $output
        set input $output
        lappend names [format "%s (%s of %s) at (%.1f, %.1f)" $name [[$original getMaster] getName] \
            [db_name $original] $x $y]
        incr twins
    }
    set head_input [$head findITerm A]
    $head_input disconnect
    $head_input connect $input
    note [format "%s (%.1f ps): chain head %s at (%.1f, %.1f) um gets a path of its own from %s at (%.1f, %.1f) um: %s" \
        [get_full_name $pin] $slack [db_name $head] $x1 $y1 [db_name [$driver getInst]] $x0 $y0 [join $names ", "]]
    incr splits
    foreach hop $hops {
        lassign $hop from load wire
        lassign [location_um $from] fx fy
        lassign [location_um [$load getInst]] lx ly
        set name budget_hop_$repeaters
        set load_name "[db_name [$load getInst]]/[[$load getMTerm] getName]"
        insert_buffer -buffer_cell [[$from getMaster] getName] -load_pins [list $load_name] \
            -location [list [expr {($fx + $lx) / 2.0}] [expr {($fy + $ly) / 2.0}]] \
            -buffer_name $name -net_name ${name}_net
        note [format "  %s at (%.1f, %.1f) um, halfway from %s to %s (%.1f ps of wire)" $name [expr {($fx + $lx) / 2.0}] \
            [expr {($fy + $ly) / 2.0}] [db_name $from] $load_name $wire]
        incr repeaters
    }
}
note "$splits lane broadcasts given a path of their own, $twins twins, $repeaters repeaters on their spine hops"

# 3. Lane outputs near their load budget
set load_limit [expr {[setting LANE_OUTPUT_LOAD_FRACTION 0.85] * [setting LANE_OUTPUT_LOAD 20.0]}]
set strip_edge [expr {round([setting WEST_STRIP 13.5] * $dbu)}]
set mouth_reach [expr {round([setting MOUTH_REACH 10.0] * $dbu)}]
set light [setting LIGHT_BUFFER BUFx4f]
set lightened 0
foreach lane_pin [get_pins -quiet u_lane*/* -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $lane_pin]
    if {$net eq ""} continue
    set load [expr {[$net capacitance [sta::find_scene ss] max] * 1e15}]
    if {$load <= $load_limit} continue
    set iterm [sta::sta_to_db_pin $lane_pin]
    set db_net [$iterm getNet]
    set receivers {}
    foreach other [$db_net getITerms] {
        if {![$other isOutputSignal] && [$other getInst] ne [$iterm getInst]} {
            lappend receivers $other
        }
    }
    set text [format "%s: %.2f fF against %.2f fF" [get_full_name $lane_pin] $load $load_limit]
    if {[llength $receivers] != 1} {
        note "$text, [llength $receivers] receivers, left as it is"
        continue
    }
    set receiver [lindex $receivers 0]
    set rinst [$receiver getInst]
    set rmaster [[$rinst getMaster] getName]
    if {![regexp {^BUFx\d+[a-z]*_ASAP7_75t_([RLS]+)$} $rmaster -> flavour]} {
        note "$text, receiver $rmaster [db_name $rinst] is no buffer, left as it is"
        continue
    }
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} {
        set box [$iterm getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [$rinst getLocation] rx ry
    if {$rx < $strip_edge && abs($ry - $py) > $mouth_reach} {
        # the receiver lies along the strip: a buffer at the channel's mouth, at the pin's height
        set name budget_mouth_$lightened
        set mx [expr {($strip_edge - 2 * $dbu) / double($dbu)}]
        set my [expr {$py / double($dbu)}]
        insert_buffer -buffer_cell ${light}_ASAP7_75t_$flavour -load_pins [list "[db_name $rinst]/A"] \
            -location [list $mx $my] -buffer_name $name -net_name ${name}_net
        note [format "%s, receiver %s %s %.1f um along the strip: %s at the mouth (%.1f, %.1f) um" $text $rmaster \
            [db_name $rinst] [expr {abs($ry - $py) / double($dbu)}] $name $mx $my]
        incr lightened
    } elseif {![string match ${light}_* $rmaster] && ![string match BUFx2_* $rmaster]} {
        replace_cell [get_cells [db_name $rinst]] ${light}_ASAP7_75t_$flavour
        note "$text, receiver $rmaster [db_name $rinst] replaced by ${light}_ASAP7_75t_$flavour"
        incr lightened
    } else {
        note "$text, receiver $rmaster [db_name $rinst] already light, left as it is"
    }
}
note "$lightened lane outputs lightened"
report_corners budget_after_edit

# Legalize the new, resized and moved cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [expr {[dict exists $signatures $name] ? [dict get $signatures $name] : {}}]
    if {[lrange $before 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets of every cell that is new, resized or moved, and of a cell that only got a pin
# connected anew only the nets of those pins, before and after
set changed_nets [dict create]
set changed_cells 0
proc add_net {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set ::changed_nets [$net getName] $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [signature $inst]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq $now} {
        continue
    }
    incr changed_cells
    if {[dict exists $signatures $name] && [lrange [dict get $signatures $name] 0 1] eq [lrange $now 0 1]} {
        set before [lindex [dict get $signatures $name] 2]
        foreach iterm [$inst getITerms] {
            set entry [[$iterm getMTerm] getName]=[expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
            if {[lsearch -exact $before $entry] < 0} {
                add_net [$iterm getNet]
                foreach old $before {
                    if {[string first [[$iterm getMTerm] getName]= $old] == 0} {
                        set old_net [$block findNet [string range $old [string length [[$iterm getMTerm] getName]=] end]]
                        if {$old_net ne "NULL"} {
                            add_net $old_net
                        }
                    }
                }
            }
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        add_net [$iterm getNet]
    }
}
set destroyed 0
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
note "$changed_cells cells new, resized, moved or connected anew; [dict size $changed_nets] nets to route again, $destroyed wires destroyed"
close $log
global_route -end_incremental -allow_congestion -congestion_report_file [report_file budget_congestion.rpt]
# DRT-1231 (a pin without access point) as in the measured-view stage: the pin's net loses its wire and
# the router runs again; after three such stops every signal wire is routed again from its guides.
proc access_point_pin {text} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    return [string map {"\\" ""} [lindex $pins end]]
}
set routed 0
set retried [dict create]
for {set attempt 0} {$attempt <= [setting ACCESS_RETRIES 3]} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [report_file budget_drc.rpt] -drc_report_iter_step 5 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    set pin [access_point_pin $text]
    set slash [string last / $pin]
    set iterm "NULL"
    if {$slash > 0} {
        set name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
        }
        if {$inst ne "NULL"} {
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [dict exists $retried $pin]} {
        puts "budget: detailed_route stopped ($message) at '$pin', which cannot be mended by its net alone"
        break
    }
    dict set retried $pin 1
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "budget: detailed_route stopped ($message) at $pin; the wire of [$net getName] destroyed, routing again"
}
if {!$routed} {
    puts "budget: every signal wire is routed again from its guides"
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "budget: wires of $destroyed nets destroyed, guides kept"
    detailed_route -output_drc [report_file budget_drc.rpt] -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file [report_file budget_antennas.txt]

write_db [setting OUTPUT]

# Reports in the functional mode, on the placement estimate for the new nets; the next stage reads the
# result on a fresh extraction
report_corners budget
report_clock_tree budget
