# Lane placement: timing-driven global placement, port buffers, repair, legalization and reports at SS
source $::env(FLOW_DIR)/common.tcl

load_design [setting INPUT]
source [setting SDC_FILE]
set_parasitics

# The flow leaves scan_en free, so that its tree is buffered and repaired like any other net.
# The reports hold it at 0 again, as the functional mode does.
unset_case_analysis [get_ports scan_en]

# Global placement
global_placement -timing_driven -density [setting PLACE_DENSITY]

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs
# Each output drives up to the budget's 20 fF of top wire, which a BUFx2 takes 90 ps at SS to charge.
buffer_ports -outputs -buffer_cell [setting OUTPUT_PORT_BUFFER BUFx4_ASAP7_75t_R]
repair_design

# Legalization
detailed_placement

# Setup repair on the legal placement
if {[setting REPAIR_TIMING 1]} {
    estimate_parasitics -placement
    repair_timing -setup -skip_pin_swap
    detailed_placement
}
optimize_mirroring
check_placement -verbose

# Buffers added by repair need their supply pins joined to the grid
global_connect

# Reports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > [report_file place_wns.txt]
report_tns -max -digits 1 > [report_file place_tns.txt]
report_worst_slack -min -digits 1 > [report_file place_hold_wns.txt]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > [report_file place_paths.txt]
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format json \
    > [report_file place_paths.json]
check_setup -verbose > [report_file place_check_setup.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_electrical.txt]
set block [ord::get_db_block]
lassign [cell_area $block] cells macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
set handle [open [report_file place_area.txt] w]
puts $handle [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cells $macros $core_area [expr {100 * ($cells + $macros) / $core_area}]]
close $handle
report_cell_usage -file [report_file place_cells.txt]

puts "place: [string trim [exec cat [report_file place_wns.txt]]], [string trim [exec cat [report_file place_tns.txt]]]"

write_db [setting OUTPUT]
