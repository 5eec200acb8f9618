Run 048: standard-cell power, the final revision's setup, and the flow's timers
==============================================================================

Run 047 left two targets open on the present RTL: standard-cell power at SS
(about 71.0 mW in the base and 70.7 mW in the final revision, against 70 mW)
and the final revision's setup at SS (-47.6 ps in the flow, one port
register over 30 ps from the mean). Run 048 mends both in the flow, with no
change of RTL, and signs both revisions off again.

Every layout below was built with ``make final`` (8 threads) in a build
folder of its own; figures named "flow" are the ECO stage's own (router's
timer, ECO extraction), "OpenROAD" are ``flow/clock_paths.tcl`` on the same
DEF and SPEF, and "trial" are sign-off's groups run with ``--only`` on that
layout.

Power
-----

Sign-off's per-instance table (``power/instances.tsv``) of run 047's base
layout puts 8.38 mW in the 3,599 clock gates, 1.10 mW in the 225 matching
stages, 8.49 mW in the mid buffers and 4.36 mW in the leaf buffers. The gate
copies were SLVT ICGx4: each leaks about 0.28 uW at SS, six times the LVT
one, and spends more internal power.

- Gate copies of up to eight registers are LVT ICGx4 (``CLOCK_GATE_CELL``);
  busier ones stay SLVT (``CLOCK_GATE_BUSY_CELL``), because the LVT gate's
  delay grows more with its load (37.0 against 30.5 ps into 11.5 fF at
  SS). With every copy LVT the final revision's latest register reached
  385.7 ps at SS, over the 380 ps limit.
- Matching stages are BUFx2 (17 to 18 ps at SS, about half a BUFx4f's
  energy); a memory's last own stage, which drives the wire to its gate,
  stays a BUFx4f.
- Leaf buffers are LVT, so that the ungated registers keep their place
  against the gated ones; the mid buffers stay SLVT (an LVT trial added
  about 4 ps of insertion delay).

Trial power groups (standard cells = the table less the memories):

.. list-table::
   :header-rows: 1

   * - layout
     - standard cells
     - gates
     - matching stages
     - mid / leaf buffers
   * - run 047 base
     - 71.04 mW
     - 8.38
     - 1.10
     - 8.49 / 4.36
   * - first base layout, every copy LVT, BUFx2 stages
     - 66.03 mW
     - 5.18
     - 0.66
     - 7.71 / 4.17
   * - seventh base layout (the one signed off)
     - 66.43 mW (workload 202.02 mW)
     - 6.84
     - 0.61
     - 7.89 / 3.36

The core reset
--------------

Since the ports are gated by ``core_rst`` itself (run 047), its second flop
gates every output of the north and east edges. In the first final-revision
layout placement had put it 365 um from the farthest gated output, and the
router's timer read ``fs_tready`` at -49.8 ps at SS. Two changes:

- ``flow/reset_region.tcl`` holds both synchronizer flops in a 12 um square
  at the point whose longest Manhattan distance to the north and east
  outputs is least, or the nearest place clear of the memories (310 um from
  the farthest). Computed in the port regions after the floorplan, the
  square fell on a memory that is placed only later, so it runs after the
  memories in either revision.
- In the tree the second flop takes its clock from its leaf buffer's input,
  one level up (311.6 to 322.4 ps at SS in the later layouts, the earliest
  sink but within the skew window).

The router's timer and sign-off
-------------------------------

On the sixth base layout the router's timer read ``fs_req_col[5]`` at -32.6
ps at SS, OpenROAD's timer +8.3 ps on the same DEF and SPEF, and sign-off's
slack group failed four endpoints, none of them an output (worst
``u_core_rst.stage2`` to ``u_ref_fill.pick_col[5]``, -15.0 ps). The router's
timer takes an output's budget from the reference register's early clock
arrival (294.8 ps), OpenROAD's and sign-off's from its late one (346.0 ps).
So the routed repair in the ECO stage chased output ports that sign-off
passes and undid its round for too little gain. The ECO stage now repairs
on routed wires in rounds (``tools/routed_repair.tcl``) with area priced
low and the ends within reach closed past those outputs, and the flow's
routed timing and the slack gate's figures run in OpenROAD's timer.

Matching with the setup paths
-----------------------------

Each layout's matching stages were taken again from its clock, stage and
path reports (``make clock-match``). The new placement gave 40 taps in the
base and 42 in the final revision, so the third layouts took their taps by
price. From the sixth on, ``flow/clock_match.py --paths`` also moved taps by
a stage for the worst setup paths at SS. Flow and OpenROAD figures at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - base: setup (flow), skew SS / FF
     - final revision: setup (flow), skew SS / FF
   * - 1: LVT copies, BUFx2 stages
     - +5.98 ps, 62.7 / 54.2 ps
     - -36.4 ps, 67.1 / 46.2 ps, insertion 381.1 ps
   * - 3: core reset region, taps by price
     - -47.4 ps, 98.5 ps
     - -55.8 ps, 84.3 ps
   * - 4: matched
     - +8.1 ps, 56.5 / 59.2 ps
     - -22.3 ps, insertion 385.7 ps
   * - 5: SLVT busy copies, early reset clock
     - +21.5 ps, 56.6 / 54.3 ps, 17 port registers over 30 ps
     - -47.3 ps, 49.8 / 49.8 ps
   * - 6
     - -32.1 ps (OpenROAD -10.8; trial -15.0 ps)
     - -43.3 ps (OpenROAD -42.8; trial -42.3 ps)
   * - 7 (base) and 8 (final revision): with path moves
     - -10.8 ps (OpenROAD -0.5); trial slack PASS; 56.5 / 54.5 ps,
       insertion 368.9 ps
     - -6.5 ps (OpenROAD -5.9; trial -8.2 ps, 8 endpoints); 55.3 / 44.8
       ps, insertion 377.7 ps

A run with laypnr's wide late nets (``PNR_WIDE_LATE_NETS=2``) on the sixth
base layout gave the same figures to the last digit and was dropped; so was
``-more_rounds`` of the routed repair on the final revision (-6.47 to -6.55
ps in its own reading).

The final revision's last misses are the scheduler's queue (``clk_tap_7``,
the earliest tap) to its sequencer (``clk_tap_24``, the latest, whose
registers reach 377.7 ps of the 380 ps limit), across the die with no
common clock path: no stage can move either tap without passing the
insertion or the skew limit, and the routed repair found no more in the
logic.

Whole sign-off
--------------

``make signoff REVISIONS="final base"`` in a fresh clone of 5ac3fa9 with the
specification's locked limits beside it, 8 threads, in one go: 11:25 to
13:33 (2 h 8 min). Both layouts came out as DEFs byte-identical to the
eighth final-revision and seventh base layouts above. The target fails, on
two steps.

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - final_signoff
     - SIGNOFF OPEN: 28 groups passed; slack open (listed); antenna,
       rebuilt, levels, faults and record not applicable
     - setup at SS -8.2 ps, 8 endpoints, from ``u_win_sched.queue[14]`` to
       ``u_win_sched.seq_phase[0]``; TT +87.1, FF +110.9 ps; hold +6.3 ps
       at FF; shift at SS +1,197.0 ps; workload power 204.70 mW, standard
       cells 68.94 mW (clock 22.51, sequential 24.28, combinational 22.15);
       goals 7 of 7
   * - final_frozen, final_clock_report, final_layout_check,
       final_scan_shift, final_reset_x
     - PASS
     - clk 325.6 to 377.3 ps on sign-off's SPEF, skew 51.7 ps over all
       sinks, port registers -16.8 to +12.3 ps; 32 of 32 chains; 150,186
       supply wires compared, none differ
   * - base_signoff
     - SIGNOFF PASS: 29 groups; frozen, antenna, rebuilt, levels and
       record not applicable
     - setup at SS +2.2 ps (TT +84.2, FF +115.8); hold +8.6 ps at FF;
       shift at SS +1,032.5 ps; workload power 202.02 mW, standard cells
       66.43 mW (clock 22.01, sequential 23.29, combinational 21.13);
       goals 6 of 6; faults 2 of 2
   * - base_clock_report
     - FAIL
     - clk 313.8 to 374.8 ps on sign-off's SPEF: skew over all sinks 61.0
       ps against 60 ps. The earliest sink is ``u_core_rst.stage2``, which
       takes its clock a leaf buffer early; the next is at 322.0 ps (52.8
       ps). Port registers -10.0 to +20.0 ps. On the ECO stage's
       extraction the same layout read 56.5 ps.
   * - base_layout_check, base_scan_shift, base_reset_x
     - PASS
     - utilization 58.57%

Excerpts: ``runs/signoff-048/base.txt`` and ``final.txt``. The runs wrote
their figures to the clone's ``runs/signoff.csv`` (``--record``), which is
not committed: it holds release 1.3's figures, and run 048 made no release.

Not run: ``signoff run --release`` on either revision, since the final
revision is not signed off and time was short; the views; a matching pass on
sign-off's SPEF, which the base's skew would want; a base without the core
reset's early clock, which would take the skew to about 53 ps and its reset
paths about a leaf buffer's delay (about 20 ps) later.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of 311ffaa with the lock beside it, an empty
home folder and ``CI=true``, once the whole runs had ended: exit 0 after
2,206 s, a 13 GB build folder. The routed slack gate read setup at SS at
-0.94 ps (base) and -5.98 ps (final revision), both listed; the gate cases
and the cut scan chain failed as they must.

Open
----

- ``rse_final:slack:setup/func/SS``: the final revision's setup at SS, -8.2
  ps on 8 endpoints.
- ``clk_skew_all_sinks``: the base's skew over all sinks, 61.0 ps on
  sign-off's SPEF.
- ``rse_routed_wns_func_SS``: the flow's routed timing reads the final
  revision's miss at -5.98 ps.
