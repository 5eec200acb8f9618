Run 024: the reference array 10 um east, and the route that closes
==================================================================

Run 023's route left 7,055 violations, 229 shorts and 6 open nets in the
crossbar between the reference columns. A study of its global route
(``runs/congestion-study.rst``) found that the source ring's 1,152 capture
registers sat in the crossbar, because the ring's pins face channels of about
10 um without rows, and that their read and write wires crossed the west
reference column. Run 024 moves the reference array 10 um east (east strip
30 um in place of 40), which gives the gap west of the array 19.94 um and
rows; the capture registers are placed there. RTL ``1208f14``, flow and
constraints of commit ``f84a397``, ``make final`` with 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 023
     - run 024
   * - placed WNS at SS, ideal clocks
     - -140.1 ps (run 020, same floorplan)
     - +15.9 ps, TNS 0
   * - clk latency from the tree builder
     - 378 to 413 ps
     - 502 to 542 ps
   * - hold buffers at the clock tree
     - 5,689
     - 10,431
   * - global route: die over capacity, worst, overflow
     - 16%, 143%, 23,800 tracks
     - none reported over, 338 tracks on 334 gcell edges
   * - detailed route
     - 7,055 violations, open nets, 19 min 20 s
     - 32 violations, all nets routed, 44 s
   * - ECO
     - not run (open nets)
     - hold repair: 288 buffers, 846 nets routed again; extracted WNS -16.2
       to -117.9 ps and hold -40.1 to +7.5 ps by the stage's own figures
   * - LVS (opens and shorts), parasitics
     - 229 shorts, 6 opens
     - pass
   * - setup after routing, sign-off
     - -119.7 ps at SS (376 ends)
     - -71.9 ps at SS in func (361 ends, 3.3 ns); TT, FF and shift met
   * - hold after routing, sign-off
     - -12.5 ps (3 ends)
     - met everywhere
   * - slew over 320 ps
     - 20 pins
     - 1 pin (335 ps)

The ECO stage first repaired setup as well; it resized and buffered on wires
that the router then laid longer, and took the stage's extracted WNS from
-16.2 to -101.5 ps, so the ECO now repairs hold only. Sign-off's own
extraction of the final layout reads -71.9 ps. The worst path
(``runs/signoff-024/setup-func-ss-worst.txt``) runs from ``enc_win_ready``,
with its 285 ps budget after the mean clock arrival of 529 ps, to the enable
of the output head's clock gate, whose clock pin sits upstream of the leaf
tree at 316 ps; the gate's 68 ps setup finishes it. The fix is in the RTL or
the tree: load the head register without the port's outcome in its gate
enable, or clock the gate later.

The clock tree is slower than in run 023 (502 to 542 ps against 380): its tap
follows the geometry, and the tree is still to be rebalanced for the new
array position. The pictures ``doc/layout_final.png`` and
``doc/congestion_final.png`` were of this run up to commit ``63c4d48``; run 027
replaced them.

A whole sign-off run of this layout completed later (3,536 s at ``-j 8``,
``runs/signoff-024/whole.txt``). DRC on 252 windows, the routing check (no
router violation, open or short on signal nets) and the goals pass, as do all
groups named above; setup at SS in func, the one slew and the IR drop fail
with the figures above.
