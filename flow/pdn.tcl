# Power grid (PDN_TCL); the flow's drop analysis needs set_layer_rc -layer M8 -resistance 8.4e-3 in PRE_FINAL_REPORT_TCL (PSM-0021)
# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, block pins on M8
# M5 straps at 0.216 um and M8 at half the M7 pitch: with 0.12 um and 21.6 um
# the cells between the source ring and the vector store dropped about 17 mV
# at SS, most of it along the M5 straps. The rail vias keep three cuts, as on
# the narrower straps, because six-cut stacks took M3 tracks that the router
# needed (overflow 338 to 1,498 at global route with wider M5 and M6 straps).
# The M8 pair keeps 1 um apart, as the rules ask of wires this long.
define_pdn_grid -name core -voltage_domains CORE -pins M8
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 3
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule at sign-off
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# Source ring and vector store: the core M5 straps cross them and reach
# their M4 supply stripes
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x256 fakeram_256x128} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# Reference banks: M5 and M7 straps only along the two vertical edges of
# each macro, so the crossbar keeps M5 and M7 above both bank columns. A
# layer of this grid takes the place of the core straps over the macro.
define_pdn_grid -name reference -voltage_domains CORE -macro \
  -cells {fakeram7_64x256} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
set bank_width [[[ord::get_db] findMaster fakeram7_64x256] getWidth]
set bank_width [expr {double($bank_width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set edge_offset 0.5
set pair_width [expr {2 * 0.312 + 0.072}]
add_pdn_stripe -grid reference -layer M5 -width 0.312 -spacing 0.072 \
  -pitch [expr {$bank_width - 2 * $edge_offset - $pair_width}] -offset $edge_offset
set pair_width [expr {2 * 0.544 + 0.128}]
add_pdn_stripe -grid reference -layer M7 -width 0.544 -spacing 0.128 \
  -pitch [expr {$bank_width - 2 * $edge_offset - $pair_width}] -offset $edge_offset
add_pdn_connect -grid reference -layers {M4 M5}
add_pdn_connect -grid reference -layers {M5 M6}
add_pdn_connect -grid reference -layers {M6 M7} -cut_pitch {0.078 0.078}

# Without vias from M8 to the edge M7 straps each bank drew its current over
# the M6 straps from outside the array, 48 mV at SS
add_pdn_connect -grid reference -layers {M7 M8}
