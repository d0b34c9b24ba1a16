# barrow_vpu scan shift mode (ps, fF)

# Clocks from the tester, 100 MHz on both pins
create_clock -name vclk -period 10000 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
# scan_en high puts every scan flop on its scan input and opens every clock gate by its test pin.
set_case_analysis 1 [get_ports scan_en]
# scan_mode high bypasses the reset synchronizers, so the tester drives both resets directly.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads, west edge then north edge
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {ops_ready st_valid st_data*}]
set_load 10 [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]

source /opt/signoff/sdc.tcl
set vclk_outside [at_mean_arrival vclk]
set hclk_outside [at_mean_arrival hclk]

# Scan chains
# The lane chains come first and the top's hclk chain is the last, so every other chain is on vclk.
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

# Functional ports keep their functional budgets, which the slow tester clock meets with room.
set vclk_inputs [get_ports {ops_valid ops_data* ld_valid ld_data* st_ready}]
set_input_delay {*}$vclk_outside -max 510 $vclk_inputs
set_input_delay {*}$vclk_outside -min 0 $vclk_inputs
set vclk_outputs [get_ports {ops_ready st_valid st_data*}]
set_output_delay {*}$vclk_outside -max 510 $vclk_outputs
set_output_delay {*}$vclk_outside -min 0 $vclk_outputs
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot*
    ahb_hmastlock ahb_hready ahb_hwdata*}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_outside -max 2000 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 2000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# Resets
# With the synchronizers bypassed the tester's resets reach the reset logic of their domain directly.
# They are still asynchronous to the other clock, so we keep the functional bound from the pin.
set_max_delay 1017 -ignore_clock_latency -from [get_ports vrst_n]
# The reset pin is not timed for hold against a shift clock.
set_false_path -hold -from [get_ports vrst_n]
# Bound on the hclk reset pin, as for vrst_n
set_max_delay 1017 -ignore_clock_latency -from [get_ports hrst_n]
# No hold check on the hclk reset pin, as for vrst_n
set_false_path -hold -from [get_ports hrst_n]

# Host crossing
# The two tester clocks are still unrelated, and the functional crossing paths keep their bound of
# one vclk period with no hold check, as in functional mode.
set request_launch [get_cells {u_cdc.req$* u_cdc.req_write$* u_cdc.req_offset* u_cdc.req_wdata*}]
set request_capture [get_cells {u_cdc.u_req_sync.first_stage$* u_cdc.host_req_write$* u_cdc.host_req_offset*
    u_cdc.host_req_wdata*}]
# Request and bundle into vclk, bounded by one vclk period
set_max_delay 1017 -ignore_clock_latency -from $request_launch -to $request_capture
# No hold relation between the unrelated clocks
set_false_path -hold -from $request_launch -to $request_capture
set response_launch [get_cells {u_cdc.ack$* u_cdc.in_reset$* u_cdc.resp_rdata* u_cdc.resp_error$*}]
set response_capture [get_cells {u_cdc.u_ack_sync.first_stage$* u_cdc.u_in_reset_sync.first_stage$*
    u_cdc.taken_rdata* u_cdc.taken_error$*}]
# ack, reset indication and response into hclk, bounded by one vclk period
set_max_delay 1017 -ignore_clock_latency -from $response_launch -to $response_capture
# No hold relation between the unrelated clocks
set_false_path -hold -from $response_launch -to $response_capture

# Twiddle read-back, lanes to dispatcher (vclk)
# The functional read-back has two cycles, as in functional mode; the lane's tw_rdata budget counts
# them in both modes.
set twiddle_read_pins [get_pins {u_lane*/tw_rdata*}]
set twiddle_read_capture [get_pins {u_dispatch.host_resp_rdata_q*/D}]
set_multicycle_path -setup 2 -through $twiddle_read_pins -to $twiddle_read_capture
set_multicycle_path -hold 1 -through $twiddle_read_pins -to $twiddle_read_capture
