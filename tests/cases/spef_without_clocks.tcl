# Bad input for the clock report: a SPEF estimated with ideal clocks, which leaves the clock nets out
# LAYOUT_DEF=tree.def BAD_SPEF=bad.spef openroad -no_init -exit tests/cases/spef_without_clocks.tcl
source flow/layout_views.tcl
layout_views::read_slow_liberty
layout_views::read_layout $::env(LAYOUT_DEF)
read_sdc constraints/func.sdc
set ::env(PLATFORM_DIR) $layout_views::platform
source flow/set_rc.tcl
estimate_parasitics -placement -spef_file $::env(BAD_SPEF)
