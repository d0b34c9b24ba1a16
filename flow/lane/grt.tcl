# Lane global route, repair on its parasitics at SS and FF, and the antenna check
source $::env(FLOW_DIR)/common.tcl
source [setting FLOW_DIR]/corners.tcl

load_design_corners [setting INPUT]
set ::clock_tree_built 1
source [setting SDC_FILE]
set_parasitics
unset_case_analysis [get_ports scan_en]

# Route
# global_route stops with an error while any overflow is left, so a database from here has none.
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTING_ADJUSTMENT]
pin_access
global_route -congestion_iterations 100 -congestion_report_file [report_file grt_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_corners grt_pre_repair

# Repair on the routed estimate, with scan_en free as in the tree stage
# Slew and load are repaired 20% inside their limits, because the scan enable's long nets came out up
# to a third slower once extracted than the routed estimate had them.
repair_design -slew_margin [setting SLEW_MARGIN 20] -cap_margin [setting CAP_MARGIN 20]
repair_timing -setup -setup_margin [setting SETUP_MARGIN 0] -skip_pin_swap
repair_timing -hold -hold_margin [setting HOLD_MARGIN 0]
# Hold repair hangs delay buffers on the scan enable's branches, which can leave one slow, so the slew
# is repaired once more.
repair_design -slew_margin [setting SLEW_MARGIN 20] -cap_margin [setting CAP_MARGIN 20]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [report_file grt_congestion_repair.rpt]
check_placement -verbose

# ASAP7's technology LEF gives no antenna rules and the kit no diode, so this only confirms a clean result.
check_antennas -report_file [report_file grt_antennas.txt]

# Reports in the functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_corners grt
report_clock_tree grt

write_db [setting OUTPUT]
