# =============================================================================
# eco_slew.tcl : a buffer beside each driver whose routed slew is too slow
# =============================================================================
#
# repair_design judges a net by its placement estimate, and so leaves a net
# that detailed routing detoured with its slew. This procedure reads the
# slew of every output pin as the session times it (the routed layout's
# parasitics), and inserts a buffer of the given cell at the driver of every
# signal net whose driver stands over the limit (ps), driving all of the
# net's loads. Clock nets are left to the clock steps. The new cells are
# legalized with the ECO's other new cells.

proc srl_slew_buffers {limit cell} {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  if {$lib_cell eq ""} {
    utl::error FLW 950 "ECO slew buffers: no cell $cell"
  }
  set block [ord::get_db_block]
  set u [$block getDbUnitsPerMicron]
  set over {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set dbnet [$iterm getNet]
    if {$dbnet eq "NULL" || [$dbnet getSigType] ne "SIGNAL"} continue
    set clock 0
    foreach load [$dbnet getITerms] {
      if {[$load getSigType] eq "CLOCK" || [[$load getMTerm] getName] in {CLK rclk wclk clk}} {
        set clock 1
        break
      }
    }
    if {$clock} continue
    lappend over [list $slew $pin $net $iterm]
  }
  set n 0
  set failed 0
  foreach item [lsort -real -decreasing -index 0 $over] {
    lassign $item slew pin net iterm
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set location [list [expr {$x / double($u)}] [expr {$y / double($u)}]]
    if {[catch {insert_buffer -net $net -buffer_cell $lib_cell -buffer_name eco_slew_$n \
                  -net_name eco_slew_net_$n -location $location} message]} {
      utl::warn FLW 952 "ECO slew buffers: no buffer at [get_full_name $pin] ($message)"
      incr failed
      continue
    }
    incr n
  }
  utl::info FLW 951 "ECO slew buffers: [llength $over] driver pins over $limit ps,\
    $n buffered with $cell, $failed left."
}
