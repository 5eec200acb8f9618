# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M4 and above, where the platform's per-um figure
# for clock nets (about 51 ohm/um) is more than twice M5's.
set_wire_rc -clock -layer M5
