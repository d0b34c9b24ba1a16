# barrow_vpu functional mode (ps, fF)

# vclk
create_clock -name vclk -period 1017.25 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# hclk
create_clock -name hclk -period 4069 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# scan_en low keeps every scan multiplexer and clock-gate test pin on its functional input.
set_case_analysis 0 [get_ports scan_en]
# scan_mode low selects the synchronized resets over their scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads, west edge then north edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {ops_ready st_valid st_data*}]
set_load 10 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]
set hclk_outside [at_mean_arrival hclk]

# Ops interface (vclk)
set ops_inputs [get_ports {ops_valid ops_data*}]
set_input_delay {*}$vclk_outside -max 410 $ops_inputs
set_input_delay {*}$vclk_outside -min 0 $ops_inputs
set_output_delay {*}$vclk_outside -max 410 [get_ports ops_ready]
set_output_delay {*}$vclk_outside -min 0 [get_ports ops_ready]

# Load interface (vclk)
set load_inputs [get_ports {ld_valid ld_data*}]
set_input_delay {*}$vclk_outside -max 510 $load_inputs
set_input_delay {*}$vclk_outside -min 0 $load_inputs

# Store interface (vclk)
set_input_delay {*}$vclk_outside -max 510 [get_ports st_ready]
set_input_delay {*}$vclk_outside -min 0 [get_ports st_ready]
set store_outputs [get_ports {st_valid st_data*}]
set_output_delay {*}$vclk_outside -max 510 $store_outputs
set_output_delay {*}$vclk_outside -min 0 $store_outputs

# AHB-Lite interface (hclk)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
    ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Resets
# vrst_n and hrst_n are asynchronous to both clocks and enter only through the first flop of their
# reset synchronizer, so we bound the wire to it.
set_max_delay 1017 -ignore_clock_latency -from [get_ports vrst_n]
# An asynchronous reset pin has no hold relation to the clock it is synchronized to.
set_false_path -hold -from [get_ports vrst_n]
# Bound on the hclk reset pin to its synchronizer, as for vrst_n
set_max_delay 1017 -ignore_clock_latency -from [get_ports hrst_n]
# No hold relation, as for vrst_n
set_false_path -hold -from [get_ports hrst_n]

# Host crossing, hclk to vclk
set request_launch [get_cells {u_cdc.req$* u_cdc.req_write$* u_cdc.req_offset* u_cdc.req_wdata*}]
set request_capture [get_cells {u_cdc.u_req_sync.first_stage$* u_cdc.host_req_write$* u_cdc.host_req_offset*
    u_cdc.host_req_wdata*}]
# req crosses into its synchronizer, and the held bundle is read two vclk edges after req is seen,
# so one vclk period bounds the bundle's skew against req.
set_max_delay 1017 -ignore_clock_latency -from $request_launch -to $request_capture
# hclk and vclk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from $request_launch -to $request_capture

# Host crossing, vclk to hclk
set response_launch [get_cells {u_cdc.ack$* u_cdc.in_reset$* u_cdc.resp_rdata* u_cdc.resp_error$*}]
set response_capture [get_cells {u_cdc.u_ack_sync.first_stage$* u_cdc.u_in_reset_sync.first_stage$*
    u_cdc.taken_rdata* u_cdc.taken_error$*}]
# ack and the vclk reset indication cross into their synchronizers, and the held response is read two
# hclk edges after ack is seen. One vclk period bounds them as on the request side.
set_max_delay 1017 -ignore_clock_latency -from $response_launch -to $response_capture
# No hold relation between the asynchronous clocks
set_false_path -hold -from $response_launch -to $response_capture

# Twiddle read-back, lanes to dispatcher (vclk)
set twiddle_read_pins [get_pins {u_lane*/tw_rdata*}]
set twiddle_read_capture [get_pins {u_dispatch.host_resp_rdata_q*/D}]
# A lane loads tw_rdata only for a host read and holds it until the next one, and the dispatcher
# takes it two edges after the lane loads it, so the wire up the spine has two cycles.
set_multicycle_path -setup 2 -through $twiddle_read_pins -to $twiddle_read_capture
# Hold stays at the launch edge, as for a one-cycle path
set_multicycle_path -hold 1 -through $twiddle_read_pins -to $twiddle_read_capture

# Scan ports
# The tester's timing of shift mode, so that every port has its delay. The last chain holds the hclk
# flops and is timed against hclk.
set hclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set hclk_scan_in [get_ports [format {scan_in[%d]} $hclk_chain]]
set hclk_scan_out [get_ports [format {scan_out[%d]} $hclk_chain]]
set vclk_scan_in {}
set vclk_scan_out {}
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
    lappend vclk_scan_in [get_ports [format {scan_in[%d]} $chain]]
    lappend vclk_scan_out [get_ports [format {scan_out[%d]} $chain]]
}
set_input_delay {*}$vclk_outside -max 2000 $vclk_scan_in
set_input_delay {*}$vclk_outside -min 0 $vclk_scan_in
set_output_delay {*}$vclk_outside -max 2000 $vclk_scan_out
set_output_delay {*}$vclk_outside -min 0 $vclk_scan_out
set_input_delay {*}$hclk_outside -max 2000 $hclk_scan_in
set_input_delay {*}$hclk_outside -min 0 $hclk_scan_in
set_output_delay {*}$hclk_outside -max 2000 $hclk_scan_out
set_output_delay {*}$hclk_outside -min 0 $hclk_scan_out
# Scan data moves only in shift mode, which times these ports, and scan_en is held low here. Hold is
# kept, so that the flow, which leaves scan_en free, repairs the scan inputs' hold as shift needs it.
set_false_path -setup -from [get_ports scan_in*]
# Scan outputs carry no functional data, as for scan_in
set_false_path -to [get_ports scan_out*]
