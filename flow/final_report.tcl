# Before the final report (PRE_FINAL_REPORT_TCL): resistance of the top
# straps, which the platform leaves at 0 and the grid analysis refuses
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
