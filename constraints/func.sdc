# Mode func: functional operation
source /opt/signoff/sdc.tcl
source constraints/clocks_func.sdc

# Test controls off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/ports_enc.sdc
source constraints/ports_north.sdc
source constraints/ports_decoder.sdc
source constraints/ports_test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
