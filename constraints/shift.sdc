# Mode shift: scan shift at 250 MHz
source /opt/signoff/sdc.tcl
source constraints/clocks_shift.sdc

# Shift with the reset synchronizers bypassed. scan_en is left free, so that its
# paths to every scan flop and clock-gate test enable are timed here against the
# test clock with its port budget.
set_case_analysis 1 [get_ports test_mode]

source constraints/electrical.sdc
source constraints/ports_shift.sdc
set test_port_delay 1000
source constraints/ports_test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
