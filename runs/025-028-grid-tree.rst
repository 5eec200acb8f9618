Runs 025 to 028: power grid, clock tree and the last route faults
=================================================================

Run 024 left three sign-off misses (setup at SS in func, one slew, static IR
drop) and a clock tree 120 to 160 ps over its insertion limit. Runs 025 to 027
keep the RTL of commit ``1208f14`` and change only the grid, the pin order on
the east edge, the clock tree, the gap between back-to-back memories and the
ECO stage. Each was built with ``make final`` at 8 threads. Runs 025 and 025b
were stopped in detailed routing once their clock-tree figures were read.

IR drop
-------

Sign-off put the worst drop of run 024 at a reference bank (48.2 mV). The
reference grid had M7 straps at the two macro edges but no vias from the M8
straps down to them, so each bank's 3 mW came over the M6 straps from outside
the array. We rebuilt the grid on the run-024 layout and ran OpenROAD's
static analysis with the specification's memory powers, fed on the M8 straps
(``flow/ir_estimate.tcl`` is the same analysis on a DEF):

.. list-table::
   :header-rows: 1

   * - grid
     - worst drop on VDD
   * - run 024
     - 6.86% (43.2 mV), at a reference bank
   * - M8 vias to the bank-edge M7 straps
     - 3.65%, at a bank and between the ring and the vector store
   * - and wider bank-edge M5 and M7 straps
     - 3.55%
   * - and M8 every 10.8 um (was 21.6)
     - 3.06%
   * - and core M5 at 0.216 um (was 0.12)
     - 2.42% with three-cut rail vias (run 026 onward)

Wider M6 straps (0.576 um) gave 2.01%, but run 025 showed the cost: the
wider straps and six-cut rail vias cut M3 and M6 capacity, and the global
route overflowed on 1,498 tracks (338 in run 024). Run 026 keeps M6 at
0.288 um and three-cut rail vias. Sign-off's IR check on run 026 reads 2.25%
on VDD (14.2 mV) and 2.13% on VSS, both at a reference bank, against 3%.

Clock tree and the head-gate enable
-----------------------------------

The setup miss of run 024 ran from ``enc_win_ready`` to the enable of one of
the output head's clock-gate copies, whose clock pin was 190 ps ahead of its
registers. Two changes act on it:

- the window handshake pins moved from the top end to the middle of the
  window data pins (run 025), nearer the gate copies, which span about 250 um
  of the east side;
- the clock gates are copied for every 64 registers (was 192), so that each
  gated branch needs one buffer level behind its gate, and the tree and the
  gates are SLVT (run 025b). The tree builder had picked RVT buffers by itself.

.. list-table::
   :header-rows: 1

   * - figure
     - run 024
     - run 025
     - run 025b
     - run 027
   * - clk latency at the tree builder
     - 502 to 542 ps
     - 492 to 529 ps
     - 379 to 406 ps
     - 368 to 394 ps, skew 26 ps
   * - hold buffers at the clock tree
     - 10,431
     - 13,089
     - 4,158
     - 4,394
   * - WNS after the tree's repair (flow's estimate)
     - -134.0 ps, head-gate enable
     - -107.4 ps, head-gate enable
     - -73.6 ps, refill counter
     - -97.9 ps, scheduler
   * - clock-gate copies
     - 118
     - 118
     - 493
     - 493

The project's clock report on run 027 (``make clock-report
CLOCK_STAGE=6_final`` with sign-off's SS parasitics and the constraints'
derates) reads 369.3 to 410.5 ps of insertion and 41.2 ps of skew over 30,823
register clock pins. Skew is within its 60 ps, and insertion is still over the
specification's 380 ps. Its latest path spends 128 ps in the trunk and its
tap, 133 ps in four levels to the leaf, 21 ps in a gate and 73 ps in two
levels behind a lane gate whose registers spread wider than one cluster.

Tree-only trials on run 027's placement did not bring the tree builder's
latest register under 380 ps: a cluster diameter of 100 um gave 379 to
409 ps, 40 um 355 to 387 ps, 30 um 369 to 401 ps, 40 um with clusters of 32
registers 362 to 390 ps, and BUFx24 trunk buffers 381 to 415 ps. Run 027's
settings stay, and the insertion delay stays open.

Route faults and slew
---------------------

Run 026 routed with 50 faults, all Metal Spacing: 37 between the VDD and VSS
M8 straps, which at 10.8 um pitch stood 0.4 um apart where wires of their
length need 1 um, and 13 between back-to-back memories, whose edge
obstructions on M1 to M4 stood 14 nm apart. Run 027 sets the M8 pair 1 um
apart and leaves 0.2 um between back-to-back memories, and routes with none.

Run 024's slew miss was a hold cell (HB1xp67) driving 14.5 fF; run 026's
(324 ps) was a load buffer's input. The ECO stage now repairs slew with a 10%
margin behind its hold repair. In run 027 it resized six cells and added one
buffer, and seven nets were routed again. The stage's own figures before and
after that small change disagree (WNS +25.8 to -6.5 ps, hold -28.0 to
+4.1 ps) by more than seven nets can account for, as in run 024, so sign-off's
extraction is the one we read.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - run 024 (whole run)
     - run 026 (``--only``)
     - run 027 (``--only``)
   * - setup, SS func
     - -71.9 ps, 361 ends
     - -5.3 ps, 6 ends
     - met
   * - setup and hold elsewhere
     - met
     - met (hold at FF +1.9 ps)
     - met
   * - slew over 320 ps
     - 1 pin, 335 ps
     - 1 pin, 324 ps
     - none
   * - static IR drop at SS
     - 7.65% VDD, 7.31% VSS
     - 2.25% VDD, 2.13% VSS
     - 2.28% VDD, 2.14% VSS (whole run)
   * - LVS, parasitics
     - pass
     - pass
     - pass
   * - DRC on 252 windows
     - pass (whole run)
     - not run
     - 30 markers of M7.W.2 (whole run)

The whole run of run 027 (``runs/signoff-027/whole.txt``, 53 minutes at
``-j 8``, with ``--record``) passes 27 groups. Setup is met by 17.8 ps at SS,
hold by 6.7 ps at FF, the port registers lie within 14.2 ps of the mean clock
arrival, and the workload draws 271.8 mW at SS. DRC fails on one rule, M7.W.2
(M7 no wider than 640 nm): the grid's M7 straps along the reference banks'
edges were widened to 1.088 um for this run. The width gained little (3.65%
to 3.55% in the estimate above, with the M5 edge straps), so run 028 puts them
back to 0.544 um; the estimate on the run-024 layout reads 2.46% with that
grid.

Placed timing with ideal clocks is worse than in run 024 (WNS -49.2 ps
against +15.9 ps, on the refill counters), with the new pin order, grid and
memory gaps. It is listed as ``rse_placed_wns``; the routed layout meets setup.

Run 028
-------

Run 028 differs from run 027 only in the M7 edge straps (0.544 um), built
from commit ``cfcb03a``. The tree builder reads 353 to 391 ps of latency and
38.5 ps of skew, with 3,584 hold buffers at the tree. The global route
overflows on 415 tracks, and the detailed route ends with no violation. The
ECO stage found three slew violations, resized 13 cells, added 6 buffers,
and routed 22 nets again, with no violation. Placed WNS with ideal clocks is
-56.6 ps (listed as ``rse_placed_wns``), the SLVT share 10.68%, and the clock
report 360.6 to 399.9 ps of insertion with 39.4 ps of skew.

Its whole sign-off run (``runs/signoff-028/whole.txt``, 55 minutes at
``-j 8``, with ``--record``) ends in SIGNOFF PASS, with 28 groups passing.
DRC has no marker outside the rules that stock blocks break. Setup is met by
18.9 ps at SS, hold by 5.5 ps at FF, the worst slew is 284.4 ps, static drop
is 2.39% on VDD and 2.12% on VSS, the port registers lie within 19.9 ps of
the mean clock arrival, and the workload draws 271.8 mW at SS. Its figures
stand in ``runs/signoff.csv``.

Not checked here: DRC reads 252 of the die's 1,260 windows (sign-off's
sample), and the memories are black boxes in the GDS, judged at their LEF
pins.
