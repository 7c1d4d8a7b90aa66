# =============================================================================
# aclk_delay.tcl : aclk delayed at its pin to the mean arrival of clk
# =============================================================================

# Port budgets count from each clock's mean arrival, and the two clocks
# are timed together, so aclk is delayed at its pin to the mean of clk.
# A stage is added while it brings the worse of the corners' gaps closer.
# The clk tree's arrival is mostly wire and scales less between corners
# than a buffer's, so a chain balanced at SS came 60 ps early at FF: with
# 17 BUFx2 the chain left aclk 21.2 and 59.8 ps before clk at SS and FF
# on att9's placed wires. Built again there with BUFx12, whose delay scales
# less, 17 stages left it 20.2 ps after and 16.6 ps before. The tree stage (cts.tcl) and the ECO on the
# routed layout (eco.tcl) both call srl_delay_aclk; each names its cells
# apart and logs its own message numbers.
source /opt/signoff/sdc.tcl

# aclk's mean arrival ahead of clk's at each corner, in ps
proc srl_aclk_gaps {} {
  set core    [lindex [::clock_arrival::measure clk] 2]
  set control [lindex [::clock_arrival::measure aclk] 2]
  set gaps [dict create]
  dict for {corner time} $core {
    dict set gaps $corner [sta::time_sta_ui [expr {$time - [dict get $control $corner]}]]
  }
  return $gaps
}

proc srl_worst_gap {gaps} {
  set worst 0.0
  dict for {corner gap} $gaps {
    set worst [expr {max($worst, abs($gap))}]
  }
  return $worst
}

proc srl_format_gaps {gaps} {
  set words {}
  dict for {corner gap} $gaps {
    lappend words [format "%s %.1f" $corner $gap]
  }
  return [join $words ", "]
}

proc srl_delay_aclk {prefix first_id last_id label} {
  set block        [ord::get_db_block]
  set delay_cell   $::env(SRL_CLOCK_DELAY_CELL)
  set control_port [$block findBTerm aclk]
  set port_box     [$control_port getBBox]
  set delay_x      [ord::dbu_to_microns [expr {[[$block getCoreArea] xMax] - 2000}]]
  set delay_y      [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  set gaps   [srl_aclk_gaps]
  set steps  {}
  set stages 0
  utl::info FLW $first_id "${label}aclk ahead of clk's mean arrival (ps): [srl_format_gaps $gaps]"

  while {$stages < $::env(SRL_CLOCK_DELAY_LIMIT)} {
    if {$stages == 0} {
      set early 0
      dict for {corner gap} $gaps {
        if {$gap > 0} { set early 1 }
      }
      if {!$early} break
    } else {
      set next [dict map {corner gap} $gaps { expr {$gap - [dict get $steps $corner]} }]
      if {[srl_worst_gap $next] >= [srl_worst_gap $gaps]} break
    }

    incr stages
    set port_net [$control_port getNet]
    set buffer [insert_buffer -net [$port_net getName] -buffer_cell $delay_cell -location [list $delay_x $delay_y] \
      -buffer_name ${prefix}_${stages}_ -net_name ${prefix}_${stages}_]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK

    set new   [srl_aclk_gaps]
    set steps [dict map {corner gap} $gaps { expr {$gap - [dict get $new $corner]} }]
    set gaps  $new
  }
  utl::info FLW $last_id "${label}aclk delayed by $stages $delay_cell, ahead of clk's mean arrival (ps): [srl_format_gaps $gaps]"
}
