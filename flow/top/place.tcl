# barrow_vpu placement: regions, timing-driven global placement, repair, detailed placement
source $::env(FLOW_DIR)/common.tcl
load_design [setting INPUT]
read_sdc [setting TOP_SDC]
set_parasitics
source [setting FLOW_DIR]/top/regions.tcl

# Plain channel wiring
# The load and store bits run unbuffered through the cell-free channel above each row, so repair
# keeps off those nets, and the load registers that drive them get the strongest scan flop.
set channel_nets 0
foreach inst [get_cells u_lane*] {
    foreach pin [get_pins -of_objects $inst -filter "name =~ ld_data* || name =~ st_data*"] {
        set net [get_nets -of_objects $pin]
        set_dont_touch $net
        incr channel_nets
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[string match SDFHx* [get_property [get_lib_cells -of_objects $cell] name]]} {
                replace_cell $cell SDFHx4_ASAP7_75t_R
            }
        }
    }
}
puts "channel nets kept unbuffered: $channel_nets"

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
global_placement -timing_driven -density [setting PLACE_DENSITY] -skip_io
foreach box $blockage_boxes {
    odb::dbBlockage_create $block {*}$box
}

# repair
# Repair passes over nets under case analysis, so the scan enable and the scan mode, each with
# thousands of loads, get their trees with the case analysis lifted, and the SDC puts it back.
estimate_parasitics -placement
buffer_ports -inputs -outputs
source [setting FLOW_DIR]/top/fishbone.tcl
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_design
# repair_timing's unbuffering stops on a kept net (ODB-0372), so the chains are free from here on.
foreach net $::fishbone_nets {
    $net setDoNotTouch 0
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
