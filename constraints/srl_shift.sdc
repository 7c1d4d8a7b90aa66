# =============================================================================
# srl_shift.sdc : scan shift mode constraints of srl
# =============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set shift_period  10000
set port_delay    [expr {$shift_period / 2}]

create_clock -name clk  -period $shift_period -waveform [list 0 $port_delay] [get_ports clk]
create_clock -name aclk -period $shift_period -waveform [list 0 $port_delay] [get_ports aclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan flops take their scan inputs.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The RAM macros have a typical view only, so they take twice the margin.
set ram_cells [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $ram_cells
set_timing_derate -late  1.10 -cell_delay $ram_cells

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set core_inputs   [get_ports {ret0_* ret1_* ld0_req_* ld1_req_* drn_ready ckpt_take_* ckpt_commit_valid rwd_* rst_n scan_en scan_in*}]
set core_outputs  [get_ports {ret_ready ld0_rsp_* ld1_rsp_* drn_valid drn_addr* drn_data* drn_mask* ckpt_req perr_* scan_out*}]

set_input_delay  {*}$core_clock -max $port_delay $core_inputs
set_input_delay  {*}$core_clock -min 0           $core_inputs
set_output_delay {*}$core_clock -max $port_delay $core_outputs
set_output_delay {*}$core_clock -min 0           $core_outputs

# -----------------------------------------------------------------------------
# Control clock ports
# -----------------------------------------------------------------------------

set control_clock [at_mean_arrival aclk]

set control_inputs   [get_ports {s_axi_* aresetn} -filter "direction == input"]
set control_outputs  [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$control_clock -max $port_delay $control_inputs
set_input_delay  {*}$control_clock -min 0           $control_inputs
set_output_delay {*}$control_clock -max $port_delay $control_outputs
set_output_delay {*}$control_clock -min 0           $control_outputs
