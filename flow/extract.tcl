# Extraction of a saved routed stage in the router's session (env LAYOUT_ODB,
# SPEF_OUT), as the ECO stage extracts, for the routed timing in OpenROAD's
# timer: on run 048's final revision the ECO stage's extraction read setup at
# SS 2.3 ps better than sign-off's (-5.9 against -8.2 ps), OpenROAD's own
# 12.9 ps better (+4.7 ps)
read_db $::env(LAYOUT_ODB)
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules} message]} {
  error "extraction failed: $message"
}
write_spef $::env(SPEF_OUT)
