# barrow_vpu last closing stage on the routed database, timed through the lanes' measured views
# Every stage before this one times the lanes through their budget views, which make each lane-boundary
# path as strict as the lane SDC's budget, so that repair keeps the top inside its share of the budgets.
# Those paths then read up to 48 ps short (top run 10b), and the ECO rounds' repair spent its passes on
# them: the top-level paths that sign-off times against the measured views (ctl_imm_q into the
# dispatcher's permutation selects, ld_valid into the load queue, the host read-back) were left 1.4 to
# 7.2 ps short. On run 10b's final database this stage's timing read the same four misses as sign-off,
# to 0.2 ps, and the same transition miss, to 0.01 ps.
# OpenROAD's repair on a routed database re-estimates every net that it touches from wire load models
# (EST-0027), that is with no wire: in a trial of repair_timing on run 10b's final database its
# estimate read +6.7 ps where the routed and extracted result was -16.6 ps, on paths whose delay is
# mostly wire. So this stage makes edits whose effect its timer reads on the extracted wires, or that
# shorten a wire, and reads the result again on a fresh extraction of its own at the end. Against the
# extraction of the launching-flop ECO, in the functional mode at SS and in sign-off's terms:
#  - delay buffers of the useful-skew stage whose registers are short of twice the setup margin, of
#    hold or of the port window: each gets the drive, from BUFx2 to BUFx6f in RVT or LVT, that gives its
#    registers the most setup slack on their inputs and outputs while every port register stays inside
#    the port window and no hold slack at FF goes below zero (the stage counts a 35 ps step on the
#    placement estimate; extracted, its BUFx4 steps were 36 to 61 ps, and two of them put 15 port
#    registers past the window in run 10b);
#  - a transition miss within the margin of its limit: the weak buffer or inverter that drives it is
#    sized up, or a strip-end buffer moves to the strip edge at the height of its wire, as in the
#    closing rounds;
#  - weak drivers on the worst paths of endpoints under the setup margin are sized up, where the timer,
#    on the same extracted wires, reads a gain and no worse worst setup or hold slack;
#  - a register still under the setup margin that is not a port register and has the slack on its
#    outputs and in hold gets a delay buffer beside it;
#  - a setup endpoint still under the margin: each net on its worst path whose wire takes more than
#    MEASURED_WIRE_DELAY ps over more than MEASURED_WIRE_LENGTH um, or that reaches a register's data
#    pin with more than MEASURED_SINK_SLEW ps of transition, gets a repeater halfway from its driver to
#    that load;
# and only the nets that change are routed again.
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/corners.tcl

# The slow and fast corners, and the typical one for the port-skew report: sign-off judges port skew at
# SS, TT and FF.
read_db [setting INPUT]
define_corners ss ff tt
foreach {corner files} [list ss [setting SLOW_LIB_FILES] ff [setting FAST_LIB_FILES] tt [setting TYPICAL_LIB_FILES]] {
    foreach lib $files {
        read_liberty -corner $corner $lib
    }
}
apply_dont_use
set_parasitics
# Parasitics before the SDC, so that the port budgets' reference register is chosen on extracted wires
foreach corner {ss ff tt} {
    read_spef -corner $corner [setting SPEF]
}
set ::clock_tree_built 1
source [setting TOP_SDC]
set_case_analysis 0 [get_ports scan_en]
report_corners measured_before

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set log [open [report_file measured_changes.txt] w]
proc note {text} {
    puts "measured: $text"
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

# Port registers, as the useful-skew stage finds them: the vclk registers on paths from the data inputs
# or to the outputs
set vclk_registers [dict create]
foreach cell [all_registers -clock vclk -cells] {
    dict set vclk_registers [get_full_name $cell] 1
}
set port_registers [dict create]
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $vclk_registers $name]} {
            dict set port_registers $name 1
        }
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 100000 -unique_paths_to_endpoint] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $vclk_registers $name]} {
            dict set port_registers $name 1
        }
    }
}
set port_clock_pins {}
foreach name [lsort [dict keys $port_registers]] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
        lappend port_clock_pins $pin
    }
}
if {[llength $port_clock_pins] == 0} {
    error "measured: no port registers found"
}

# Sign-off takes a register's clock latency midway between its early and late arrival at each corner
# (the port-budget helper that the SDC sources says so, and sign-off's TT figures of run 10d agree with
# it to 0.01 ps: load_count_q[15] at 482.27 ps, the mean's reference register at 431.08 ps). Through
# run 10d this stage divided the late arrival by the late derate: at SS that matched sign-off's
# deviations within 0.5 ps, but at TT and FF it read the delayed registers 5 to 7 ps further out, as
# their early and late arrivals differ by more than the derate there. With the midway latency the
# window is judged at every corner that sign-off judges, with a small margin.
set period [get_property [get_clocks vclk] period]
set window [expr {0.05 * $period - [setting PORT_SKEW_MARGIN 1.0]}]
set port_scenes [setting PORT_SKEW_SCENES {ss tt ff}]
# Rising clock latency of a register's clock pin at one corner, in ps: midway between the earliest
# early arrival and the latest late arrival over the pin's timing paths at that corner, as the timer
# tags them (a pin property gives only the worst over the corners)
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
        error "measured: no clock arrival at [get_full_name $pin] at $scene"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}
# Sign-off's port window is centred on the mean latency of all the clock's register clock pins, not
# of the port registers alone (the same run's TT and FF means of the port registers lay 5 and 6.5 ps
# below sign-off's)
set sink_clock_pins {}
foreach name [lsort [dict keys $vclk_registers]] {
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne ""} {
        lappend sink_clock_pins $pin
    }
}
if {[llength $sink_clock_pins] < [llength $port_clock_pins]} {
    error "measured: [llength $sink_clock_pins] register clock pins for [llength $port_clock_pins] port registers"
}
proc port_mean {{scene ss}} {
    set sum 0.0
    foreach pin $::sink_clock_pins {
        set sum [expr {$sum + [clock_arrival $pin $scene]}]
    }
    return [expr {$sum / [llength $::sink_clock_pins]}]
}
proc port_means {} {
    set means [dict create]
    foreach scene $::port_scenes {
        dict set means $scene [port_mean $scene]
    }
    return $means
}
# How far the latest of these port registers lies past the window at its worst corner (ps, above zero
# outside)
proc port_excess {pins means} {
    set excess -1e30
    foreach scene $::port_scenes {
        set mean [dict get $means $scene]
        foreach pin $pins {
            set excess [expr {max($excess, [clock_arrival $pin $scene] - $mean - $::window)}]
        }
    }
    return $excess
}
# Port registers outside the window at some corner, as {pin arrival scene} lists
proc port_misses {} {
    set found {}
    foreach scene $::port_scenes {
        set mean [port_mean $scene]
        foreach pin $::port_clock_pins {
            set arrival [clock_arrival $pin $scene]
            if {abs($arrival - $mean) > $::window} {
                lappend found [list $pin $arrival $scene]
            }
        }
    }
    return $found
}
proc port_skew_line {stage} {
    foreach scene {ss tt ff} {
        set mean [port_mean $scene]
        set worst 0.0
        set worst_name ""
        foreach pin $::port_clock_pins {
            set deviation [expr {abs([clock_arrival $pin $scene] - $mean)}]
            if {$deviation > $worst} {
                set worst $deviation
                set worst_name [get_full_name $pin]
            }
        }
        note [format "%s: port skew at %s %.1f ps at %s, mean %.1f ps over %d register clock pins, against %.1f ps (window %.1f ps); %d port registers" \
            $stage [string toupper $scene] $worst $worst_name $mean [llength $::sink_clock_pins] [expr {0.05 * $::period}] $::window \
            [llength $::port_clock_pins]]
    }
}
port_skew_line before

# Worst setup slack of a register's data inputs and outputs, and worst hold slack of its data inputs
# (the scan input's hold included: the edits below are made with scan_en free)
proc register_slacks {cell} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects $cell] {
        set name [get_property $pin name]
        if {$name in {CLK SE}} continue
        set direction [get_property $pin direction]
        foreach edge {rise fall} {
            set value [get_property $pin slack_max_$edge]
            if {$name ne "SI" && $value ne "INF" && [string is double $value] && $value < $setup} {
                set setup $value
            }
            if {$direction eq "input"} {
                set value [get_property $pin slack_min_$edge]
                if {$value ne "INF" && [string is double $value] && $value < $hold} {
                    set hold $value
                }
            }
        }
    }
    return [list $setup $hold]
}

# One delay buffer's registers: the worst setup and hold slack, and how far its port registers lie past
# the port window at their worst corner
proc delay_buffer_state {buffer} {
    set net [get_nets -of_objects [get_pins $buffer/Y]]
    set setup 1e30
    set hold 1e30
    set ports {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        lassign [register_slacks [get_cells -of_objects $load]] load_setup load_hold
        set setup [expr {min($setup, $load_setup)}]
        set hold [expr {min($hold, $load_hold)}]
        if {[lsearch -exact $::port_clock_pins $load] >= 0} {
            lappend ports $load
        }
    }
    set excess [expr {[llength $ports] ? [port_excess $ports [port_means]] : -1e30}]
    return [list $setup $hold $excess]
}

unset_case_analysis [get_ports scan_en]
set drives [setting DELAY_BUFFERS {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}]
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match skew_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
set resized_delays 0
foreach buffer [lsort $delay_buffers] {
    set cell [get_cells $buffer]
    set original [get_property $cell ref_name]
    lassign [delay_buffer_state $buffer] setup hold excess
    set best $original
    set best_setup $setup
    set best_ok [expr {$excess <= 0 && $hold >= 0}]
    set best_state [list $setup $hold $excess]
    # only buffers whose registers are short of setup, hold or the port window are looked at
    set candidates [expr {(!$best_ok || $setup < 2 * [setting SETUP_MARGIN 0]) ? $drives : {}}]
    foreach master $candidates {
        if {$master eq $original} continue
        replace_cell $cell $master
        lassign [delay_buffer_state $buffer] setup hold excess
        set ok [expr {$excess <= 0 && $hold >= 0}]
        # inside the window, the most setup slack; while none is inside, the least excess
        if {($ok && !$best_ok) || ($ok && $best_ok && $setup > $best_setup + 0.5)
            || (!$ok && !$best_ok && $excess < [lindex $best_state 2] - 0.1)} {
            set best $master
            set best_setup $setup
            set best_ok $ok
            set best_state [list $setup $hold $excess]
        }
    }
    replace_cell $cell $best
    lassign $best_state setup hold excess
    set text [format "setup %+.1f ps, hold %+.1f ps" $setup $hold]
    if {$excess > -1e29} {
        append text [format ", port registers %.1f ps inside the window at their worst corner" [expr {-$excess}]]
    }
    if {!$best_ok} {
        append text ", no drive keeps it inside"
    }
    if {$best ne $original} {
        note "delay buffer $buffer $original to $best: $text"
        incr resized_delays
    } else {
        note "delay buffer $buffer kept as $original: $text"
    }
}
note "$resized_delays of [llength $delay_buffers] delay buffers resized"
port_skew_line "after the delay buffers"
foreach miss [port_misses] {
    lassign $miss pin arrival scene
    note [format "  port register %s at %.1f ps at %s, outside the window" [get_full_name $pin] $arrival \
        [string toupper $scene]]
}

# Transition misses within the margin: weak drivers sized up, then strip-end buffers moved to the strip
# edge at the height of the wire that feeds them, as in the closing rounds
set slew_fraction [expr {1.0 - [setting SLEW_MARGIN 10] / 100.0}]
set cell_slew [setting CELL_MAX_TRANSITION 320]
set strip_edge [setting WEST_STRIP 13.5]
proc cell_slew_misses {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || ![string is double $slew]} continue
        if {$slew > $::slew_fraction * $::cell_slew} {
            lappend found [list $pin $slew]
        }
    }
    return $found
}
set strong [dict create BUF [setting STRONG_BUFFER BUFx8_ASAP7_75t_R] INV [setting STRONG_INVERTER INVx8_ASAP7_75t_R]]
set slew_sized 0
set slew_moved 0
foreach miss [cell_slew_misses] {
    lassign $miss pin slew
    note [format "transition %.1f ps at %s" $slew [get_full_name $pin]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} continue
    set dcell [get_cells -of_objects $driver]
    if {[[[sta::sta_to_db_inst $dcell] getMaster] isBlock]} continue
    set master [get_property $dcell ref_name]
    if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_([RLS]+)$} $master -> kind drive vt]} continue
    set target [dict get $strong $kind]
    regexp {x(\d+)} $target -> target_drive
    if {$drive >= $target_drive} continue
    set target [regsub {_([RLS]+)$} $target _$vt]
    replace_cell $dcell $target
    note "  sized $master [get_full_name $dcell] to $target"
    incr slew_sized
}
foreach miss [cell_slew_misses] {
    lassign $miss pin slew
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {![string match strip_* $name]} {
        note [format "  %s still at %.1f ps" [get_full_name $pin] $slew]
        continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] dx dy
    set inst [sta::sta_to_db_inst $cell]
    set x [expr {int(($strip_edge - 1.0) * $dbu) - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $dy
    $inst setPlacementStatus PLACED
    replace_cell $cell [regsub {_([RLS]+)$} [setting STRONG_BUFFER BUFx8_ASAP7_75t_R] _R]
    note [format "  moved %s (input %.1f ps) to the strip edge at y %.2f um" $name $slew [expr {$dy / double($dbu)}]]
    incr slew_moved
}
note "transitions: $slew_sized drivers sized up, $slew_moved strip buffers moved"

# Weak drivers on the worst paths of the endpoints under the margin, sized up
# replace_cell keeps the extracted wires, so the timer reads a size on the same wire as sign-off does
# (the delay buffers' drives above came out within 0.7 ps of the extracted result, and a BUFx2 driving a
# 7 fF net, sized to BUFx12f, kept the net's extracted 7.04 fF and 2.8 ps of wire). Along each worst
# path, cells are sized until the endpoint reaches the margin; a size is kept where it gains its
# endpoint at least 0.3 ps and neither the worst setup slack at SS nor the worst hold slack at either
# corner gets worse. Only cells of the kit's drive and threshold families that the flow may use are
# tried.
set dont_use [setting DONT_USE]
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)_ASAP7_75t_([RL])$} $name -> function drive flavour]} continue
        set skip 0
        foreach pattern $dont_use {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {!$skip} {
            dict lappend families $function $name
        }
    }
}
proc scene_worst {name side} {
    return [expr {[sta::worst_slack_scene [sta::find_scene $name] $side] * 1e12}]
}
proc hold_worst {} {
    return [expr {min([scene_worst ss min], [scene_worst ff min])}]
}
proc pin_worst_setup {pin} {
    set worst 1e30
    foreach edge {rise fall} {
        set value [get_property $pin slack_max_$edge]
        if {$value ne "INF" && [string is double $value]} {
            set worst [expr {min($worst, $value)}]
        }
    }
    return $worst
}
set setup_margin [setting SETUP_MARGIN 0]
set sized_up 0
set tried 0
for {set pass 0} {$pass < [setting SIZING_PASSES 2]} {incr pass} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $setup_margin -sort_by_slack] {
        lappend ends [get_property $path endpoint]
    }
    set pass_sized 0
    foreach end $ends {
        set path [lindex [find_timing_paths -to $end -path_delay max -corner ss] 0]
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            if {[regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} continue
            lappend cells $cell
        }
        foreach cell $cells {
            if {[pin_worst_setup $end] >= $setup_margin} break
            set master [get_property $cell ref_name]
            if {![regexp {^([A-Za-z0-9]+?)(x[0-9p]+[a-z]*)_ASAP7_75t_([RL])$} $master -> function drive flavour]} continue
            if {![dict exists $families $function]} continue
            set before [pin_worst_setup $end]
            set setup_before [scene_worst ss max]
            set hold_before [hold_worst]
            set best $master
            set best_slack $before
            foreach candidate [dict get $families $function] {
                if {$candidate eq $master} continue
                replace_cell $cell $candidate
                incr tried
                set slack [pin_worst_setup $end]
                if {$slack > $best_slack + 0.3 && [scene_worst ss max] >= min($setup_before, $slack) - 0.05
                    && [hold_worst] >= min(0.0, $hold_before)} {
                    set best $candidate
                    set best_slack $slack
                }
            }
            replace_cell $cell $best
            if {$best ne $master} {
                note [format "sized %s %s to %s: %s %+.1f to %+.1f ps" $master [get_full_name $cell] $best \
                    [get_full_name $end] $before $best_slack]
                incr sized_up
                incr pass_sized
            }
        }
    }
    note [format "sizing pass %d: %d endpoints under %.1f ps, %d cells sized" $pass [llength $ends] $setup_margin $pass_sized]
    if {$pass_sized == 0} break
}
note [format "%d cells sized up (%d sizes tried); worst setup at SS %+.1f ps, worst hold %+.1f ps" $sized_up $tried \
    [scene_worst ss max] [hold_worst]]

# A delay buffer for each register still under the setup margin that is not a port register and has the
# slack for it on its outputs and in hold (the host read-back register and the dispatcher's
# permutation selects in run 10b). It stands beside the register, where the useful-skew stage's steps
# with one load came out at 36 to 45 ps, so the timer's reading of its short new net holds.
set step [setting MEASURED_STEP 45]
set new_delays 0
set under {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin -sort_by_slack] {
    lappend under [get_property $path endpoint]
}
foreach end $under {
    if {[get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    # flip-flops only: a clock gate's clock pin would delay every register behind it, port registers too
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || [lsearch -exact $port_clock_pins $clock_pin] >= 0} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {$driver eq "" || [string match measured_delay_* [get_full_name [get_cells -of_objects $driver]]]} continue
    set outputs 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach edge {rise fall} {
            set value [get_property $pin slack_max_$edge]
            if {$value ne "INF" && [string is double $value]} {
                set outputs [expr {min($outputs, $value)}]
            }
        }
    }
    lassign [register_slacks $cell] setup hold
    if {$outputs < $step + $setup_margin || $hold < $step + [setting HOLD_MARGIN 0]} {
        note [format "%s left: %+.1f ps on its outputs, %+.1f ps of hold" [get_full_name $cell] $outputs $hold]
        continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [setting MEASURED_DELAY_BUFFER BUFx4_ASAP7_75t_R] -load_pins [list $clock_pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name measured_delay_$new_delays -net_name measured_delay_${new_delays}_net
    lassign [register_slacks $cell] after_setup after_hold
    note [format "%s one delay buffer later: setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps, outputs %+.1f ps before" \
        [get_full_name $cell] $setup $after_setup $hold $after_hold $outputs]
    incr new_delays
}
note "$new_delays registers one delay buffer later"

# Repeaters on the long wires of the setup endpoints under the margin
# The decisions are taken on the extracted wires before any repeater goes in, since the timer reads a
# new net with no wire.
set wire_delay [setting MEASURED_WIRE_DELAY 30]
set wire_length [setting MEASURED_WIRE_LENGTH 40]
set sink_slew [setting MEASURED_SINK_SLEW 100]
proc pin_xy {pin} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin name]]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [$inst getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set repeat [dict create]
set ends {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_margin -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
}
note "[llength $ends] setup endpoints under [format %.1f $setup_margin] ps"
foreach entry $ends {
    lassign $entry end slack
    if {[get_property $end is_port]} continue
    set path [lindex [find_timing_paths -to $end -path_delay max -corner ss] 0]
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [get_property $previous direction] eq "output" && [get_property $pin direction] eq "input"
            && ![get_property $pin is_port] && ![get_property $previous is_port]} {
            set delay [expr {[get_property $point arrival] - $previous_arrival}]
            set slew [get_property $pin slew_max]
            lassign [pin_xy $previous] x0 y0
            lassign [pin_xy $pin] x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set net [get_full_name [get_nets -of_objects $pin]]
            set data_pin [expr {[get_property $pin name] ni {CLK SI SE} && [llength [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]] > 0}]
            if {$length > $wire_length && ($delay > $wire_delay || ($data_pin && $slew > $sink_slew))
                && ![dict exists $repeat $net]} {
                dict set repeat $net [list $previous $pin $x0 $y0 $x1 $y1 $delay $slew $length]
                note [format "  %s: %.1f um from %s to %s, %.1f ps of wire, %.1f ps at the load (endpoint %s, %+.1f ps)" \
                    $net $length [get_full_name $previous] [get_full_name $pin] $delay $slew [get_full_name $end] $slack]
            }
        }
        set previous $pin
        set previous_arrival [get_property $point arrival]
    }
}
set repeaters 0
dict for {net entry} $repeat {
    lassign $entry driver sink x0 y0 x1 y1 delay slew length
    set mx [expr {($x0 + $x1) / 2.0}]
    set my [expr {($y0 + $y1) / 2.0}]
    # the loads past the halfway point go behind the repeater
    set loads {}
    foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lassign [pin_xy $load] lx ly
        if {abs($lx - $x0) + abs($ly - $y0) > $length / 2.0} {
            lappend loads $load
        }
    }
    if {[lsearch -exact $loads $sink] < 0} {
        lappend loads $sink
    }
    insert_buffer -buffer_cell [setting REPEATER_BUFFER BUFx12f_ASAP7_75t_R] -load_pins $loads -location [list $mx $my] \
        -buffer_name measured_repeater_$repeaters -net_name measured_repeater_${repeaters}_net
    note [format "repeater at (%.2f, %.2f) on %s for %d loads" $mx $my $net [llength $loads]]
    incr repeaters
}
note "$repeaters repeaters"

set_case_analysis 0 [get_ports scan_en]

# No hold repair here: repair_timing -hold reads the repeaters' new nets with no wire, and in a trial on
# run 10b it put two hold buffers on the ld_valid input (-76.6 ps at SS once routed). The delay buffers'
# drives above keep every hold slack of their registers at zero or more, and the stage's own extraction
# at the end reports hold at both corners.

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
# connected anew (a lane whose pin got a buffer, a register put back on its clock net) only the nets of
# those pins, before and after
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
                # the pin's old net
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
global_route -end_incremental -allow_congestion -congestion_report_file [report_file measured_congestion.rpt]
# If the router stops with DRT-1231 (a pin without access point, on a net the stage did not touch: run
# 10d's first stage run, at u_dispatch.load_queue_q[4][2]/D), that pin's net loses its wire too and the
# router runs again, as the kit's notes advise; only after three such stops is every signal wire routed
# again from its guides, as in the closing rounds (which took 40 minutes and moved the extraction).
# The router names the pin only in its messages, which are teed into a string while it runs.
proc access_point_pin {text} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    return [string map {"\\" ""} [lindex $pins end]]
}
set routed 0
set retried [dict create]
for {set attempt 0} {$attempt <= [setting ACCESS_RETRIES 3]} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [report_file measured_drc.rpt] -drc_report_iter_step 5 -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        set routed 1
        break
    }
    set pin [access_point_pin $text]
    set slash [string last / $pin]
    set iterm "NULL"
    if {$slash > 0} {
        # the database may keep the name with its brackets escaped, as the router prints it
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
        puts "measured: detailed_route stopped ($message) at '$pin', which cannot be mended by its net alone"
        break
    }
    dict set retried $pin 1
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "measured: detailed_route stopped ($message) at $pin; the wire of [$net getName] destroyed, routing again"
}
if {!$routed} {
    puts "measured: every signal wire is routed again from its guides"
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "measured: wires of $destroyed nets destroyed, guides kept"
    detailed_route -output_drc [report_file measured_drc.rpt] -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file [report_file measured_antennas.txt]

write_db [setting OUTPUT]

# The result on a fresh extraction (the database is already written)
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [file rootname [setting OUTPUT]].check.spef
write_spef $spef
foreach corner {ss ff tt} {
    read_spef -corner $corner $spef
}
report_corners measured
report_clock_tree measured
set log [open [report_file measured_changes.txt] a]
port_skew_line "extracted"
close $log
