# =============================================================================
# estimate_rc.tcl : wire resistance and capacitance on the global routes
# =============================================================================

# Platform values (setRC.tcl) of M3 to M7, scaled by SRL_GRT_RC_SCALE
# (config.mk). M2 keeps the platform's values, which its extraction matches.
# The clock nets take the scaled values too, so the clock reads about 65 ps
# later than routed at SS, and launch against capture about 16 ps wider.
set scale $::env(SRL_GRT_RC_SCALE)
foreach {layer resistance capacitance} {
  M3  3.63251e-02  1.53955e-01
  M4  2.03083e-02  1.89434e-01
  M5  1.93005e-02  1.71593e-01
  M6  1.18619e-02  1.76146e-01
  M7  1.25311e-02  1.47030e-01
} {
  set_layer_rc -layer $layer -resistance [expr {$scale * $resistance}] \
    -capacitance [expr {$scale * $capacitance}]
}
puts "srl routing: M3 to M7 at $scale times the platform's wire resistance and capacitance"
