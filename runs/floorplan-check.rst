Floorplan scripts and the layout check, first run on the netlist
================================================================

The synthesized netlist that the flow had left in its build folder (LANES = 5)
was taken through the floorplan scripts of commit f876a4a in a plain OpenROAD
session: the outline
of the flow configuration, the scan swap, pins, macro placement, taps, power
grid, then global placement at a density of 0.66 without timing and detailed
placement. The layout check then read the placed DEF, with the DEF after the
scan swap for the utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flops swapped for scan flops
     - 27,929 (all DFFHQN, no inverter needed)
   * - flops kept out (reset synchronizers)
     - 6, two in each of ``u_core_rst``, ``u_dec_rst``, ``u_core_rst_dec``
   * - utilization, netlist after scan
     - 59.48% (16,142 um2 of cells, 49,428 um2 of macros, core 110,242 um2)
   * - crossbar channel, east strip
     - 60.0 um, 40.0 um
   * - pin channels west of the array
     - 6.9 um (no rows, no cells)
   * - placed cells in keep-outs
     - 0
   * - layout check
     - all checks passed (exit 0)

The same check was run on a copy of that DEF made by
``tests/cases/bad_layout.tcl``, which turns one reference bank to R90 and
moves ``luma_tvalid`` to the east edge. It exited 1 with these lines::

  check_layout: FAIL u_win_sched.g_row_bank[0].g_col_bank[0].u_bank.u_macro is R90, macros go in R0 or MY only
  check_layout: FAIL u_win_sched.g_row_bank[0].g_col_bank[0].u_bank.u_macro at 102.010 313.200 is off the placement grid
  check_layout: FAIL u_win_sched.g_row_bank[0].g_col_bank[0].u_bank.u_macro at 102.010 313.200 R90 is not a planned place
  check_layout: FAIL u_src_ring.g_ring[6].u_ring.u_macro overlaps u_win_sched.g_row_bank[0].g_col_bank[0].u_bank.u_macro
  check_layout: FAIL luma_tvalid is on the east edge, planned west
  check_layout: 5 failures

An earlier placement of the flow, made before the channels lost their rows,
also failed the check: 1,802 cells lay in the 6.9 um pin channels, and the
stacked macros above the first of each column were off the row grid.

Not run here: timing, the clock tree, routing and the drop analysis. The
placement above is for the check only and was not timing driven.
