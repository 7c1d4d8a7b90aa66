# =============================================================================
# aclk_delay.tcl : aclk delayed at its pin to the mean arrival of clk
# =============================================================================

# Port budgets count from each clock's mean arrival, and the two clocks
# are timed together, so aclk is delayed at its pin to the mean of clk.
# Means are read at the slow corner, as the sign-off SDC procedures find
# them. The tree stage (cts.tcl) and the ECO on the routed layout (eco.tcl)
# both call srl_delay_aclk; each names its cells apart and logs its own
# message numbers.
source /opt/signoff/sdc.tcl

proc srl_delay_aclk {prefix first_id last_id label} {
  set block        [ord::get_db_block]
  set delay_cell   $::env(SRL_CLOCK_DELAY_CELL)
  set control_port [$block findBTerm aclk]
  set port_box     [$control_port getBBox]
  set delay_x      [ord::dbu_to_microns [expr {[[$block getCoreArea] xMax] - 2000}]]
  set delay_y      [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  set core_mean    [mean_clock_arrival clk slow]
  set control_mean [mean_clock_arrival aclk slow]
  set gap          [expr {$core_mean - $control_mean}]
  set stage_delay  0.0
  set stages       0
  utl::info FLW $first_id [format "%smean arrival at the slow corner: clk %.1f, aclk %.1f ps" \
    $label $core_mean $control_mean]

  while {$stages < $::env(SRL_CLOCK_DELAY_LIMIT) && ($stages == 0 ? $gap > 0 : $gap > $stage_delay / 2)} {
    incr stages
    set port_net [$control_port getNet]
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $delay_cell -location [list $delay_x $delay_y] \
      -buffer_name ${prefix}_${stages}_ -net_name ${prefix}_${stages}_]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK

    set control_mean [mean_clock_arrival aclk slow]
    set stage_delay  [expr {$gap - ($core_mean - $control_mean)}]
    set gap          [expr {$core_mean - $control_mean}]
  }
  utl::info FLW $last_id [format "%saclk delayed by %d %s, mean arrival %.1f ps against %.1f for clk" \
    $label $stages $delay_cell $control_mean $core_mean]
}
