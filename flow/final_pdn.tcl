# Final revision: the base's grid is read with its floorplan DEF (PDN_TCL)
# Only the cells are connected here; with no grid defined, the grid generator
# that runs after this script leaves the supply wires as they are.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
