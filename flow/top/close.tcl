# barrow_vpu closing ECO on the routed database: the last transition and load misses, then setup and hold,
# against the extraction of the useful-skew stage, routing only the nets that change
# The ECO rounds' repair_design works on its own wire estimate (EST-0027), not on the extracted wires, and
# left the same 10 transition and 6 load misses that sign-off found in top run 6s. Each miss here is
# mended where it arises:
#  - a lane output whose net is over the lane view's load limit gets a buffer beside the pin, as the
#    read-back pins got at placement (repair's buffer on xbo_data had been legalized up to 70 um away);
#  - a weak buffer or inverter that drives a net into a transition miss is sized up;
#  - a strip-end buffer whose input is over the limit after that moves to the strip's east edge at the
#    height of the wire that feeds it, so that the channel wire ends at its input and the buffer itself
#    drives the run down the strip (the channel has no rows for a repeater);
#  - a lane input still over its limit gets a buffer beside the pin.
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/corners.tcl

load_design_corners [setting INPUT]
set_parasitics
# Parasitics before the SDC, so that the port budgets' reference register is chosen on extracted wires
foreach corner {ss ff} {
    read_spef -corner $corner [setting SPEF]
}
set ::clock_tree_built 1
source [setting TOP_SDC]
report_corners close_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {1.0 - [setting CLOSE_MARGIN 10] / 100.0}]
set lane_cap [expr {[setting LANE_PIN_MAX_CAPACITANCE 20] * 1e-15}]
set lane_slew [setting LANE_PIN_MAX_TRANSITION 100]
set cell_slew [setting CELL_MAX_TRANSITION 320]
set strip_edge [setting WEST_STRIP 13.5]
set log [open [report_file close_changes.txt] w]
proc note {text} {
    puts "close: $text"
    puts $::log $text
}

# Each cell's master, place and the nets on its pins, so that resized, moved and pin-swapped cells and
# the loads moved onto a new buffer's net are all found afterwards (a pin swap alone left wires on the
# old pins: DRT-0206 in the first trial)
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
# The incremental global route starts before any edit, so that it routes every net that an edit touches
# (started after the strip buffers had moved, it kept their old guides and the router followed them).
global_route -start_incremental

proc is_lane_pin {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc net_cap {net} {
    set worst 0.0
    foreach name {ss ff} {
        set worst [expr {max($worst, [sta::Net_capacitance $net [sta::find_scene $name] max])}]
    }
    return $worst
}

# A buffer beside a lane pin, just outside the lane edge nearest to it
proc pin_buffer {pin master} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set lane_box [$inst getBBox]
    set box [[$inst findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gaps [list [expr {[$box xMin] - [$lane_box xMin]}] [expr {[$lane_box xMax] - [$box xMax]}] \
                  [expr {[$box yMin] - [$lane_box yMin]}] [expr {[$lane_box yMax] - [$box yMax]}]]
    set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
    # Pins on the north and south edges face the cell-free row channels: no buffer can stand beside them.
    switch $side {
        0 { set x [expr {[$lane_box xMin] / double($dbu) - 1.5}] }
        1 { set x [expr {[$lane_box xMax] / double($dbu) + 1.0}] }
        default {
            note "no row beside [get_full_name $pin] (channel edge), left as it is"
            return 0
        }
    }
    regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _ name
    if {[get_property $pin direction] eq "input"} {
        set loads [list $pin]
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
        -buffer_name close_$name -net_name close_${name}_net
    note [format "pin buffer %s at (%.2f, %.2f) for %s" $master $x $y [get_full_name $pin]]
    return 1
}

# Pins whose worst transition is over the fraction of their limit: cell inputs and outputs, and lane inputs
proc slew_misses {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} continue
        set lane [is_lane_pin $pin]
        if {$lane && $direction eq "output"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} continue
        set limit [expr {$lane ? $::lane_slew : $::cell_slew}]
        if {$slew > $::margin * $limit} {
            lappend found [list $pin $slew $limit]
        }
    }
    return $found
}

# Lane outputs over the load limit
# The margin on load is wider than on transition: on top run 9 a lane output that the flow's extraction
# put under 90% of the 20 fF limit read 20.24 fF in sign-off's. The check runs again after the sizing
# below, which can upsize a lane output's first load.
set cap_margin [expr {1.0 - [setting CLOSE_CAP_MARGIN 20] / 100.0}]
proc lane_output_buffers {} {
    set count 0
    for {set index 0} {$index < 8} {incr index} {
        foreach pin [get_pins u_lane$index/* -filter "direction == output"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set cap [net_cap $net]
            if {$cap > $::cap_margin * $::lane_cap} {
                note [format "%s drives %.1f fF" [get_full_name $pin] [expr {$cap * 1e15}]]
                incr count [pin_buffer $pin [setting LANE_OUTPUT_BUFFER BUFx4f_ASAP7_75t_R]]
            }
        }
    }
    return $count
}
set pin_buffers [lane_output_buffers]

# Transition misses: size up weak drivers first
set strong [dict create BUF [setting STRONG_BUFFER BUFx8_ASAP7_75t_R] INV [setting STRONG_INVERTER INVx8_ASAP7_75t_R]]
set resized 0
set misses [slew_misses]
note "[llength $misses] transition misses over [setting CLOSE_MARGIN 10]% inside their limits before"
foreach miss $misses {
    lassign $miss pin slew limit
    note [format "  %s %.1f ps (limit %.0f ps)" [get_full_name $pin] $slew $limit]
}
foreach miss $misses {
    lassign $miss pin slew limit
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$driver eq "" || [is_lane_pin $driver]} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_([RLS]+)$} $master -> kind drive vt]} continue
    set target [dict get $strong $kind]
    regexp {x(\d+)} $target -> target_drive
    if {$drive >= $target_drive} continue
    set target [regsub {_([RLS]+)$} $target _$vt]
    replace_cell $cell $target
    note "sized $master [get_full_name $cell] to $target"
    incr resized
}

# Then strip-end buffers whose input is still over, and lane inputs still over
set moved 0
set lane_input_buffers 0
foreach miss [slew_misses] {
    lassign $miss pin slew limit
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[get_property $pin direction] eq "input" && [string match strip_* $name]} {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
        set inst [sta::sta_to_db_inst $cell]
        set x [expr {int(($strip_edge - 1.0) * $dbu) - [[$inst getMaster] getWidth]}]
        $inst setLocation $x $dy
        $inst setPlacementStatus PLACED
        replace_cell $cell [regsub {_([RLS]+)$} [setting STRONG_BUFFER BUFx8_ASAP7_75t_R] _R]
        note [format "moved %s (input %.1f ps) to the strip edge at y %.2f um" $name $slew [expr {$dy / double($dbu)}]]
        incr moved
    } elseif {[is_lane_pin $pin]} {
        incr lane_input_buffers [pin_buffer $pin [setting LANE_INPUT_BUFFER BUFx4f_ASAP7_75t_R]]
    }
}
note "$pin_buffers lane output buffers, $resized drivers sized up, $moved strip buffers moved, $lane_input_buffers lane input buffers"

# Setup by sizing and hold, with scan_en free
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0] -sequence "sizeup,swap,vt_swap"
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0] -max_buffer_percent [setting HOLD_BUFFER_PERCENT 30]
note "[lane_output_buffers] lane output buffers after sizing"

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

# Route again only the nets that changed: the nets of every cell that is new, resized, moved or connected anew
set changed_nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $signatures $name] && [dict get $signatures $name] eq [signature $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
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
note "[dict size $changed_nets] nets to route again, $destroyed wires destroyed"
close $log
global_route -end_incremental -allow_congestion -congestion_report_file [report_file close_congestion.rpt]
# On top run 10 the router stopped with DRT-1231 (a pin without access point) on a crossbar flop's scan
# input that the stage had not touched. Then every signal wire is destroyed and the router works from the
# guides, which the incremental global route kept, as the ECO stage does.
if {[catch {detailed_route -output_drc [report_file close_drc.rpt] -drc_report_iter_step 5 -verbose 1} message]} {
    puts "close: detailed_route stopped ($message), every signal wire is routed again from its guides"
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "close: wires of $destroyed nets destroyed, guides kept"
    detailed_route -output_drc [report_file close_drc.rpt] -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file [report_file close_antennas.txt]

write_db [setting OUTPUT]

# Reports in the functional mode, on the placement estimate for the new nets
set_case_analysis 0 [get_ports scan_en]
report_corners close
report_clock_tree close
