# =============================================================================
# views_driven_inputs.sdc : functional constraints with driven inputs
# =============================================================================

# Bad input of views-check-selftest: the timing view must refuse
# constraints that drive its inputs.
source [file join [file dirname [file normalize [info script]]] .. .. constraints srl_func.sdc]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
