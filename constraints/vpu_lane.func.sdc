# vpu_lane functional mode (ps, fF)

# Clock
create_clock -name vclk -period 1017.25 [get_ports vclk]
set_clock_uncertainty -setup 30 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan is off in functional mode, so scan_en holds the clock gates' test pins and the scan muxes at 0.
set_case_analysis 0 [get_ports scan_en]

# Port loads and drivers
# Each output drives at most 20 fF of top wire to its first repeater, the worst of the eight placements.
set_load 20 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean clock arrival at the registers
# Inputs change no earlier than 20 ps after that edge, the clock-to-Q of the top's fastest flop at FF.
source /opt/signoff/sdc.tcl
set vclk_edge [at_mean_arrival vclk]

# Op broadcast and reset from the spine
set control_inputs [get_ports {rst_n ctl_*}]
set_input_delay {*}$vclk_edge -max 600 $control_inputs
set_input_delay {*}$vclk_edge -min 20 $control_inputs

# Twiddle bank access
set twiddle_inputs [get_ports {tw_wr_en tw_rd_en tw_bank tw_row[*] tw_wdata[*]}]
set_input_delay {*}$vclk_edge -max 600 $twiddle_inputs
set_input_delay {*}$vclk_edge -min 20 $twiddle_inputs
set_output_delay {*}$vclk_edge -max 600 [get_ports {tw_rdata[*]}]
set_output_delay {*}$vclk_edge -min 0 [get_ports {tw_rdata[*]}]

# Crossbar
set_output_delay {*}$vclk_edge -max 700 [get_ports {xbo_data[*]}]
set_output_delay {*}$vclk_edge -min 0 [get_ports {xbo_data[*]}]
set_input_delay {*}$vclk_edge -max 600 [get_ports {xbi_data[*]}]
set_input_delay {*}$vclk_edge -min 20 [get_ports {xbi_data[*]}]

# Load and store
set_input_delay {*}$vclk_edge -max 600 [get_ports {ld_data[*]}]
set_input_delay {*}$vclk_edge -min 20 [get_ports {ld_data[*]}]
set_output_delay {*}$vclk_edge -max 600 [get_ports {st_data[*]}]
set_output_delay {*}$vclk_edge -min 0 [get_ports {st_data[*]}]

# Scan chain ends, which carry no functional data but stay timed
set_input_delay {*}$vclk_edge -max 600 [get_ports {scan_in[*]}]
set_input_delay {*}$vclk_edge -min 20 [get_ports {scan_in[*]}]
set_output_delay {*}$vclk_edge -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$vclk_edge -min 0 [get_ports {scan_out[*]}]
