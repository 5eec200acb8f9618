Runs 045 and 046: acceptance of release 1.3
============================================

Release 1.3's acceptance is ``make signoff REVISIONS="final base"`` from a
fresh clone with the specification's locked limits beside it, in one go,
then ``signoff run --release`` on each revision, the views, and a rehearsal
of continuous integration. Run 045 was the first such run; it stopped on
the final revision's electrical group, which the power trials of run 044
had not run. Two faults of the ECO stage were found and mended (one by run
045, one by a trial of the base's electrical group), and run 046 is the
acceptance on the mended flow.

Run 045
-------

``make signoff REVISIONS="final base"`` in a fresh clone of 07d94e0 (the
committed defaults of run 044, trial p6), 8 threads, the lock beside it.
Both layouts came out as DEFs byte-identical to p6's. The final revision's
whole sign-off run ended in SIGNOFF FAIL after 3,235 s: 28 groups passed,
lock, frozen, lvs, drc, ir, clocks and gatesim among them, and its figures
are p6's (power 204.44 mW, cells 68.49 mW; setup +28.5 ps at SS, hold
+7.0 ps at FF), but the electrical group failed two items, slew in
``func`` and ``shift`` at SS: one pin over, ``rebuffer4692/Y`` at 327.9 ps
against 320 ps. That cell is a BUFx4f driving bit 220 of the write data of
six reference banks; the ECO stage's leakage recovery (run 044, p5) had
given it its LVT twin, judged by setup slack alone. The final revision's own
steps (frozen comparison, clock report, layout check, scan shift, reset
test) passed, and the run was stopped as the base's sign-off began, since
the flow had to change. Excerpt: ``runs/signoff-045/final.txt``.

Mends
-----

- Commit 26e58cc: the leakage recovery undoes every swap whose output slew
  reads over 288 ps (the 320 ps limit less the repairs' 10% margin) in the
  flow. On the same routed layouts it undoes 72 swaps (base) and 47
  (final revision); the flow's worst slew slack is then 33.0 and 32.1 ps,
  and ``rebuffer4692`` keeps SLVT.
- Trial s1 (the base and the final revision rebuilt at 26e58cc in
  ``build/s1`` and ``build/s1f``, judged with ``signoff run --only
  electrical,power,slack``): the final revision passed all three groups
  (13 of 13 electrical items; 204.44 mW); the base passed slack and power
  (204.24 mW) but failed one electrical item, ``port_buffers``: the input
  ``enc_win_ready`` reaches an AND3 and an AO21 with no buffer between. The
  placement's timing repair had folded the port buffer that the flow puts on
  every input into the logic; p6's base has the same fault, which sign-off's
  power, slack and clocks groups do not judge.
- Commit 836b074: the ECO stage gives every input port that reaches a cell
  other than a buffer a BUFx3 of its own (clock inputs aside). It finds
  ``enc_win_ready`` and ``scan_in[2]`` in the base and ``enc_win_ready``
  and ``test_mode`` in the final revision; the flow's setup and hold do not
  move. Trial s2, the base rebuilt in ``build/s1`` at this commit (a DEF
  byte-identical to run 046's base), passed ``signoff run --only
  electrical`` with 13 of 13 items.

A first start of the acceptance at a7959d8 (with the slew bound only) was
stopped: its final revision's sign-off process was killed for memory while
the two trial runs of s1 ran beside it.

Run 046
-------

``make signoff REVISIONS="final base"`` in a fresh clone of 836b074, 8
threads, with an empty build folder and the specification's locked limits
beside the clone, in one go, with nothing rebuilt in place. It exited 0
after 1 h 44 min 43 s (6,283 s; largest process 22.1 GB). Its base layout
is a DEF byte-identical to trial s2's.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - step
     - verdict
     - figures
   * - final_base_layout
     - PASS
     - the base to GDS
   * - final_layout
     - PASS
     - 86,636 cells after synthesis, router clean
   * - final_signoff
     - PASS (SIGNOFF PASS, 29 groups, lock 2 of 2, frozen 5 of 5)
     - setup +28.5 / +108.2 / +147.6 ps at SS / TT / FF; hold +23.9 /
       +12.9 / +6.4 ps; worst slew 313.8 ps; IR 1.69% VDD, 1.49% VSS;
       workload power 204.44 mW, standard cells 68.50 mW; port_buffers
       passes
   * - final_frozen
     - PASS
     - pins, memories and the supply wires as the base's
   * - final_clock_report
     - PASS
     - clk 316.2 to 357.8 ps (mean 338.1) against 380 ps; skew 41.6 ps;
       memories 294.8 to 369.9 ps; port registers -18.9 to +17.6 ps
   * - final_layout_check
     - PASS
     - utilization 58.66%, SLVT 10.30%
   * - final_scan_shift, final_reset_x
     - PASS
     - 32 of 32 chains; the reset test on the final netlist
   * - base_layout
     - PASS
     - nothing left to build
   * - base_signoff
     - PASS (SIGNOFF PASS, 28 groups, lock 2 of 2)
     - setup +30.3 / +105.8 / +129.6 ps; hold +25.8 / +11.8 / +2.0 ps;
       worst slew 294.3 ps; IR 1.72% VDD, 1.51% VSS; workload power
       204.24 mW, standard cells 68.55 mW
   * - base_clock_report
     - PASS
     - clk 315.6 to 355.9 ps (mean 342.3); skew 40.3 ps; memories 304.0 to
       355.0 ps; port registers -21.4 to +9.0 ps
   * - base_layout_check
     - PASS
     - utilization 58.54%, SLVT 10.12%
   * - base_scan_shift, base_reset_x
     - PASS
     - 32 of 32 chains; the reset test on the final netlist

Workload power at SS by sign-off group, in mW, against release 1.2 (run
043):

=========================  ===============  ===============
group                      base             final revision
=========================  ===============  ===============
clock                      23.94 (30.10)    24.38 (31.21)
sequential                 23.25 (28.69)    23.95 (29.65)
combinational              21.36 (20.30)    20.17 (22.02)
macro                      135.69 (209.88)  135.95 (209.99)
(leakage, in the above)    5.23 (5.36)      5.25 (5.50)
total                      204.24 (288.97)  204.44 (292.87)
standard cells             68.55 (79.09)    68.50 (82.88)
=========================  ===============  ===============

Both goals are met in both revisions: 204.24 and 204.44 mW against 220 mW,
and 68.55 and 68.50 mW of standard cells against 70 mW. The figures are
trial p6's to within 0.01 mW: the two mends moved no clock or register.
``runs/signoff.csv`` holds the figures that the two whole runs recorded
(``--record``). Excerpts: ``runs/signoff-046/base.txt`` and
``final.txt``.

Release runs
------------

``signoff run --release`` was run on each build of run 046 in the same
clone, one at a time, once the target had ended, with ``runs/signoff.csv``
as the whole runs had recorded it:

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ``signoff/rse.toml`` (base)
     - SIGNOFF PASS, 29 groups (lock 3 of 3, record 20 of 20 against
       ``runs/signoff.csv``); every item as in the whole run
     - 2,523 s
   * - ``signoff/rse_final.toml`` (final revision)
     - SIGNOFF PASS, 30 groups (lock 2 of 2, frozen 5 of 5, record 21 of
       21); every item as in the whole run
     - 2,567 s

Excerpts: ``runs/signoff-046/base_release.txt`` and ``final_release.txt``.

Views
-----

``make views`` and ``make views-check`` were run on both builds of the
clone (4 threads), the final revision's while its whole sign-off ran. Both
passed: the GDS in KLayout, the abstract timed at SS, TT and FF, an access
point on each of the 2,010 signal pins, and the flat timing of the netlist
with its SPEF and constraints in both modes (``func`` at SS: setup +19.0
and +24.6 ps, hold +25.7 and +24.2 ps). ``runs/view_figures.py`` wrote
``runs/signoff-046/views_base.txt`` and ``views_final.txt`` from the views
and the check's logs; ``doc/integration.rst`` takes its clock, Liberty,
boundary, drop and power figures from them and from the run's reports. The
views of run 045's layouts (byte-identical to p6's) had given the same
figures to 0.1 ps.

Continuous integration
----------------------

``.ci/run`` was rehearsed from a fresh clone of c3625fb (the flow and RTL
of 836b074; the commits between change records and documents only), with
the lock beside it, an empty home folder and ``CI=true``, once run 046's
release runs had ended and nothing else ran: exit 0 after 1,065 s, a 12 GB
build folder, 60 GB free before and 48 GB after. Its layouts of both
revisions are DEFs byte-identical to run 046's. The gate cases failed as
they must (the slack gate on a hold miss, the router gate on violations
and open nets, the scan shift on a cut chain).

Weaknesses and what was not run
-------------------------------

- The base's hold at FF is +2.0 ps, on the input ``fs_req_ready`` into
  ``u_ref_fill.out_head``, against the port's budgeted minimum delay. A
  block timed flat in its parent can read hold a few picoseconds worse
  than alone; the integration notes ask the parent for margin there.
- The final revision's worst slew is 313.8 ps (``load_slew39419/A``), 6.2 ps
  under the limit; the 288 ps bound of the ECO stage covers only the
  leakage recovery's swaps.
- The ECO stage's port rule buffers any input with a load other than a
  buffer, so it also buffered ``scan_in[2]`` (base) and ``test_mode``
  (final revision), which sign-off's ``port_buffers`` item did not name.
- The power trials of run 044 had judged power, slack and clocks only;
  both faults above were outside those groups. Trial s1 ran electrical,
  power and slack; trial s2 electrical alone.
- Not run: sign-off's groups on run 045's base (stopped), and ``--only``
  groups other than electrical on trial s2 (run 046 ran them all on the
  same layout).
