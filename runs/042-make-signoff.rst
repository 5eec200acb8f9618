Run 042: make signoff of both revisions with the stations
=========================================================

``make signoff REVISIONS="final base"`` was run once in a fresh clone of
commit 58156e2, with an empty build folder and a copy of the locked limits
beside the clone, alone on the machine. It took 119 min 23 s of wall time
(7,163 s). The clock tree is run 041's distribution by stations, now the
flow's default (``CLOCK_DISTRIBUTION = 2``), with each revision's matching
stages from ``flow/clock_match_base.txt`` and ``flow/clock_match_final.txt``.
Nothing else in the RTL, constraints, floorplan or flow changed from run 040.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - verdict
     - figures
   * - final_base_layout
     - PASS
     - the base to GDS
   * - final_layout
     - PASS
     - 93,087 cells after synthesis, router clean
   * - final_signoff
     - FAIL (SIGNOFF FAIL: 28 groups passed, electrical failed)
     - one pin over the slew limit: ``hold46667/A``, 406.8 ps at SS and
       344.3 ps at TT against 320 ps, in both modes; setup +17.6 ps at SS,
       hold +5.8 ps at FF; every other group passed, lock included
   * - final_frozen
     - PASS
     - pins, memories and the supply wires as the base's
   * - final_clock_report
     - PASS
     - clk 310.1 to 354.1 ps (mean 334.7) against 380 ps; skew 44.0 ps;
       port registers -10.3 to +12.5 ps from the mean
   * - final_layout_check, final_scan_shift, final_reset_x
     - PASS
     - on the first layout; run again on the second (below)
   * - base_layout
     - PASS
     - nothing left to build
   * - base_signoff
     - PASS (SIGNOFF PASS, 28 groups, lock 2 of 2)
     - setup +11.0 / +95.8 / +138.8 ps at SS / TT / FF; hold +23.8 /
       +13.8 / +8.2 ps (run 040: +6.8 ps at FF); IR 2.39% VDD, 2.11% VSS;
       worst slew 282.3 ps; workload power 289.0 mW (run 040: 271.9 mW)
   * - base_clock_report
     - PASS
     - clk 321.2 to 363.4 ps (mean 347.4) against 380 ps; skew 42.2 ps;
       port registers -17.1 to +6.2 ps; memories 310.2 to 372.4 ps
   * - base_layout_check
     - PASS
     - utilization 59.17%, SLVT 12.95% (run 040: 11.53%)
   * - base_scan_shift, base_reset_x
     - PASS
     - 32 of 32 chains; the reset test on the final netlist

The target exited non-zero because of the final revision's electrical
group. Excerpts are in ``runs/signoff-042/base.txt`` and
``runs/signoff-042/final_first.txt`` (written by ``runs/excerpt.py``).

Both clock reports read the same figures as trial s6 of run 041 on the same
placements: the ECO stage does not move the tree.

The final revision's slew miss
------------------------------

The ECO stage repairs hold, then slew, then hold again on the wires
extracted after routing, and then routes the changed nets. In the final
revision the first hold repair put a hold cell (``hold46667``,
HB1xp67) near its load at (114.9, 317.8) um, and the slew repair then put a
BUFx3 (``load_slew46709``) at the driver's end, at (114.6, 145.8) um. That
buffer drove 172 um of new wire to the hold cell, a wire that no repair had
seen extracted, and sign-off read 406.8 ps of slew at its end. The ECO stage
now repairs slew once more on the routed and extracted wires, and hold after
it where that changed anything (commit e9e4e21). On this layout the second
round found one slew violation, inserted one buffer and one hold cell and
routed 5 nets again; the stage's figures stayed setup +15.4 ps at SS and
hold +5.5 ps at FF. On the base it found nothing, and the ECO stage's DEF,
written from the stage's database, is byte-identical to the one of this
run, so the base's sign-off above stands for the new ECO stage.

The final revision was then rebuilt in the same clone from its ECO stage
(``make final BUILD=build/final REVISION=final``, 118 s) and judged by
``signoff run --release`` (below), with the own steps run again on the new
layout.

Release runs
------------

``signoff run --release`` was run on each configuration in the same clone
once the target had ended, the clone brought to commit baf0cd8 (the changed
ECO stage, these records' first parts and an empty ``signoff/pending``):
the base on the build above, the final revision on its rebuilt layout.
The final revision's release run is its whole sign-off after the ECO
change. The two overlapped by about two minutes (the final revision's run
started while the base's was in its DRC group).

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ``signoff/rse.toml`` (base)
     - SIGNOFF PASS, 29 groups (lock 2 of 2, record 19 of 19 against
       ``runs/signoff.csv``)
     - 3,339 s
   * - ``signoff/rse_final.toml`` (final revision, rebuilt)
     - SIGNOFF PASS, 30 groups (lock 1 of 1, frozen 5 of 5, record 20 of 20); setup +17.5 / +80.4 / +103.7 ps, hold +18.6 / +11.9 / +5.8 ps; worst slew 294.0 ps; IR 2.38% and 2.11%; power 292.9 mW
     - 2,979 s

The final revision's own steps were run again on the rebuilt layout: the
frozen comparison, the layout check (utilization 59.28%, SLVT 14.01%), the
scan shift (32 of 32 chains), the reset test, the router gate and the routed
slack gate (flow timing func SS setup +3.7 ps, FF hold +5.5 ps) passed, and
the clock report on the release run's SS extraction reads 310.1 to 354.1 ps (mean 334.7), skew 44.0 ps, port registers -10.3 to +12.4 ps.
The base's router gate and routed slack gate (SS setup +2.8 ps, FF hold
+8.5 ps) and ``signoff run --early`` on its final DEF passed too.
``runs/signoff.csv`` holds the figures of the target's whole runs; the
final revision's row is therefore its first layout's, and the release run's
record group compared the rebuilt layout against it.

Excerpts: ``runs/signoff-042/base.txt``, ``final_first.txt``,
``base_release.txt`` and ``final_release.txt``.

Views
-----

``make views`` and ``make views-check`` were run on both revisions' builds
(the base while its release run was in its last groups, the final
revision's during its release run). Both passed: the abstract, pin access and the flat timing (base func SS setup 2.9 ps, hold 23.9 ps; final revision 15.2 ps and 17.7 ps). doc/integration.rst takes its clock, Liberty and boundary tables from these views.
