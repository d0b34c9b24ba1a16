# barrow_vpu placement: regions, timing-driven global placement, repair, detailed placement
source $::env(FLOW_DIR)/common.tcl
load_design [setting INPUT]
read_sdc [setting TOP_SDC]
set_parasitics
source [setting FLOW_DIR]/top/regions.tcl

# global placement
# The placer counts every placement blockage into each region's fixed area, wherever it lies,
# which drives the regions' density below zero and the placer to diverge (GPL-0305). We lift
# the blockages while it runs. The floorplan left no rows under them, so the placer still sees
# those areas as taken.
set block [ord::get_db_block]
set blockage_boxes {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] -skip_io
foreach box $blockage_boxes {
    odb::dbBlockage_create $block {*}$box
}

# repair
# Repair passes over nets under case analysis, so the scan enable and the scan mode, each with
# thousands of loads, get their trees with the case analysis lifted, and the SDC puts it back.
estimate_parasitics -placement
buffer_ports -inputs -outputs
source [setting FLOW_DIR]/top/fishbone.tcl

# Channel repeaters
# The load and store bits run through the cell-free channel above each row, those of an east lane across
# the west lane's channel and the spine as well, up to 250 um. Repair's buffers on them would land in the
# channels and be moved far off. Each bit of an east lane, and each store bit of a west lane whose pin
# lies nearer the spine than the strip, gets a repeater of its own in the spine where its channel crosses
# it, so that the lane pin sees only the wire along its own channel. Repair keeps off that wire until it
# has run. The strip itself has no room for repeaters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::channel_nets {}
set repeaters 0
proc channel_repeater {pin master x y} {
    regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _ name
    if {[get_property $pin direction] eq "input"} {
        set loads [list $pin]
    } else {
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    }
    insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
        -buffer_name channel_$name -net_name channel_${name}_net
    lappend ::channel_nets [get_nets -of_objects $pin]
}
for {set index 0} {$index < 8} {incr index} {
    set lane_box [[$block findInst u_lane$index] getBBox]
    set y [expr {[$lane_box yMax] / double($dbu) + [setting CHANNEL 11.88] / 2.0}]
    if {$index % 2} {
        set x [expr {[$lane_box xMin] / double($dbu) - 4.0}]
        foreach pin [get_pins u_lane$index/ld_data*] {
            channel_repeater $pin [setting CHANNEL_LOAD_BUFFER BUFx6f_ASAP7_75t_R] $x $y
            incr repeaters
        }
        foreach pin [get_pins u_lane$index/st_data*] {
            channel_repeater $pin [setting CHANNEL_STORE_BUFFER BUFx8_ASAP7_75t_R] $x $y
            incr repeaters
        }
    } else {
        set x [expr {[$lane_box xMax] / double($dbu) + 2.0}]
        set middle [expr {([$lane_box xMin] + [$lane_box xMax]) / 2}]
        foreach pin [get_pins u_lane$index/st_data*] {
            set box [[[$block findInst u_lane$index] findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
            if {[$box xMin] > $middle} {
                channel_repeater $pin [setting CHANNEL_STORE_BUFFER BUFx8_ASAP7_75t_R] $x $y
                incr repeaters
            }
        }
    }
}
# Strip-end repeaters
# Each store bit fans out to its slice's five entries and head refill along the strip. Driven from the
# far end of its channel wire, those pins saw up to 0.44 ns of transition at SS (327 pins over 0.32 ns,
# top run 5), so each bit gets a buffer of its own in the middle of its loads, and the wire before it is
# kept from repair like the channel's.
set strip_repeaters 0
for {set index 0} {$index < 8} {incr index} {
    foreach pin [get_pins u_lane$index/st_data*] {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] == 1 && [string match channel_* [get_full_name [get_cells -of_objects $loads]]]} {
            set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $loads] -filter "direction == output"]]
            set loads [get_pins -of_objects $net -filter "direction == input"]
        }
        set sum_x 0.0
        set sum_y 0.0
        foreach load $loads {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {$sum_x / [llength $loads] / $dbu}]
        set y [expr {$sum_y / [llength $loads] / $dbu}]
        regsub -all {[^A-Za-z0-9]+} [get_full_name $pin] _ name
        insert_buffer -buffer_cell [setting STRIP_STORE_BUFFER BUFx4f_ASAP7_75t_R] -load_pins $loads \
            -location [list $x $y] -buffer_name strip_$name -net_name strip_${name}_net
        lappend ::channel_nets $net
        incr strip_repeaters
    }
}
puts "strip-end repeaters: $strip_repeaters"

# Pin buffers on the lanes' read-back outputs
# tw_rdata leaves each lane's inner edge for the dispatcher's read multiplexer. Repair's buffers on it
# were legalized up to 70 um along the crowded spine, which loaded the pins with up to 26 fF against the
# lanes' 20 fF budget (top run 5). Each bit gets a buffer beside its pin, and the pin's own net is kept.
set pin_buffers 0
for {set index 0} {$index < 8} {incr index} {
    set lane_inst [$block findInst u_lane$index]
    set lane_box [$lane_inst getBBox]
    foreach pin [get_pins u_lane$index/tw_rdata*] {
        set box [[$lane_inst findITerm [lindex [split [get_full_name $pin] /] end]] getBBox]
        if {[$box xMax] >= [$lane_box xMax]} {
            set x [expr {[$lane_box xMax] / double($dbu) + 1.0}]
        } else {
            set x [expr {[$lane_box xMin] / double($dbu) - 1.5}]
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        channel_repeater $pin [setting LANE_READ_BUFFER BUFx4f_ASAP7_75t_R] $x $y
        incr pin_buffers
    }
}
puts "read-back pin buffers: $pin_buffers"

foreach net $::channel_nets {
    set_dont_touch $net
}
puts "channel repeaters: $repeaters"
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
# Repair aims 10% inside every limit, or the lane pins' transition and load limits are met only just.
repair_design -slew_margin [setting SLEW_MARGIN 10] -cap_margin [setting CAP_MARGIN 10]
# repair_timing's unbuffering stops on a kept net (ODB-0372), so the chains are free from here on.
foreach net $::fishbone_nets {
    $net setDoNotTouch 0
}
foreach net $::channel_nets {
    unset_dont_touch $net
}
read_sdc [setting TOP_SDC]
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H

# New cells join a group, and those left on the lanes, in the channels or outside their area move
adopt_new_cells
move_to_open_areas

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# timing at SS after repair_design
estimate_parasitics -placement
set report [report_file place_timing_design.txt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
puts "after repair_design and detailed placement:"
report_worst_slack -max
report_tns

# timing repair
if {[setting REPAIR_TIMING 1]} {
    repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
    adopt_new_cells
    move_to_open_areas
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# final timing at SS
set report [report_file place_timing.txt]
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final placement:"
report_worst_slack -max
report_tns
report_design_area

write_db [setting OUTPUT]
