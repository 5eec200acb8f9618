# Wire parasitics for estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires as extracted
# Run 028's SS parasitics from sign-off give 45.8 ohm/um and 0.140 fF/um over
# the 77.6 mm of tree wire of clk and dec_clk, the trunk left out (each net's
# resistance and capacitance in the SPEF over its routed length in the DEF). The
# tree is routed on M2 to M7, and pin access and vias put its resistance near
# the platform's clock figure, more than twice the M5 value used up to run 028,
# with which the tree builder saw its wires as too fast.
set_wire_rc -clock -resistance 4.58E-02 -capacitance 1.40E-01
