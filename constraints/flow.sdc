# Flow constraints: functional clocks with scan_en left free, so that placement
# and repair also see the scan shift paths (hold is the same at any period)
source /opt/signoff/sdc.tcl
source constraints/clocks_func.sdc

# test_mode is static in every mode. With it at 1 the reset pins reach every
# register and port through the synchronizer bypass, paths that only the shift
# period times, so the flow holds it at 0.
set_case_analysis 0 [get_ports test_mode]
source constraints/electrical.sdc
source constraints/ports_enc.sdc
source constraints/ports_north.sdc
source constraints/ports_decoder.sdc
source constraints/ports_test.sdc
source constraints/resets.sdc
source constraints/crossings.sdc

# scan_en changes only in shift, and is held at 0 in the functional mode. The
# shift mode times it against the 4 ns test clock with a 1 ns budget. The flow
# bounds its paths to 2.5 ns instead of the functional period, so that repair
# builds its fan-out to every scan flop and clock-gate test enable within the
# shift budget and does not chase a 709 ps budget that no mode has.
set_max_delay 2500 -from [get_ports scan_en]
