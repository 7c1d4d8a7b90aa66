# =============================================================================
# srl_func.sdc : functional mode constraints of srl
# =============================================================================

# Times in ps, capacitances in fF
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period     1111
set control_period  2222

create_clock -name clk  -period $core_period    -waveform [list 0 [expr {$core_period / 2.0}]]    [get_ports clk]
create_clock -name aclk -period $control_period -waveform [list 0 [expr {$control_period / 2.0}]] [get_ports aclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift is off in functional mode. The flow sets SCAN_EN_FREE to leave
# scan_en free, so that its repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The Liberty views are written with SRL_VIEWS set and leave drivers and
# loads to the level that reads them, since write_timing_model would count
# the driver into every arc.
if {![info exists ::env(SRL_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 4 [all_outputs]
}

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
# Core clock interfaces
# -----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# Retire and load, north
set retire_inputs  [get_ports {ret0_* ret1_*}]
set load_inputs    [get_ports {ld0_req_* ld1_req_*}]
set load_outputs   [get_ports {ld0_rsp_* ld1_rsp_* ret_ready}]

set_input_delay  {*}$core_clock -max 450 $retire_inputs
set_input_delay  {*}$core_clock -min 0   $retire_inputs
set_input_delay  {*}$core_clock -max 450 $load_inputs
set_input_delay  {*}$core_clock -min 0   $load_inputs
set_output_delay {*}$core_clock -max 560 $load_outputs
set_output_delay {*}$core_clock -min 0   $load_outputs

# Drain, south
set drain_inputs   [get_ports drn_ready]
set drain_outputs  [get_ports {drn_valid drn_addr* drn_data* drn_mask*}]

set_input_delay  {*}$core_clock -max 400 $drain_inputs
set_input_delay  {*}$core_clock -min 0   $drain_inputs
set_output_delay {*}$core_clock -max 390 $drain_outputs
set_output_delay {*}$core_clock -min 0   $drain_outputs

# Checkpoint, rewind and parity error, west
set checkpoint_inputs   [get_ports {ckpt_take_* ckpt_commit_valid rwd_*}]
set checkpoint_outputs  [get_ports {ckpt_req perr_*}]

set_input_delay  {*}$core_clock -max 500 $checkpoint_inputs
set_input_delay  {*}$core_clock -min 0   $checkpoint_inputs
set_output_delay {*}$core_clock -max 500 $checkpoint_outputs
set_output_delay {*}$core_clock -min 0   $checkpoint_outputs

# Core reset and scan, east
set test_inputs   [get_ports {rst_n scan_en scan_in*}]
set test_outputs  [get_ports scan_out*]

set_input_delay  {*}$core_clock -max 500 $test_inputs
set_input_delay  {*}$core_clock -min 0   $test_inputs
set_output_delay {*}$core_clock -max 500 $test_outputs
set_output_delay {*}$core_clock -min 0   $test_outputs

# -----------------------------------------------------------------------------
# Control clock interfaces
# -----------------------------------------------------------------------------

set control_clock [at_mean_arrival aclk]

# AXI4-Lite slave and its reset, east
set control_inputs   [get_ports {s_axi_* aresetn} -filter "direction == input"]
set control_outputs  [get_ports s_axi_* -filter "direction == output"]

set_input_delay  {*}$control_clock -max 1100 $control_inputs
set_input_delay  {*}$control_clock -min 0    $control_inputs
set_output_delay {*}$control_clock -max 1100 $control_outputs
set_output_delay {*}$control_clock -min 0    $control_outputs
