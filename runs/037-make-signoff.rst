Run 037: make signoff from a clean checkout
===========================================

``make signoff REVISIONS=base`` was run once in a fresh clone of commit
5161673 with an empty build folder, alone on the machine but for a CI
rehearsal in its first 43 minutes. It synthesized the base, laid it out to
GDS with the ECO stage, ran the whole sign-off with ``--record``, and then the
project's own scripts on the final layout. The target took 69 min 56 s of
wall time, of which the sign-off run took 61 minutes (3,679 s for its last
group, DRC).

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - figures
   * - base_layout
     - PASS
     - 92,649 cells after synthesis (sign-off's count), router clean
   * - base_signoff
     - PASS (SIGNOFF PASS, 28 groups)
     - setup +12.1 / +93.7 / +128.8 ps at SS / TT / FF; hold +18.5 /
       +12.4 / +6.2 ps; IR 2.37% VDD, 2.10% VSS; worst slew 288.5 ps;
       workload power 271.9 mW
   * - base_clock_report
     - FAIL
     - clk 364.5 to 406.2 ps against 380 ps; skew 41.7 ps; port registers
       -17.4 to +6.8 ps from the mean
   * - base_layout_check
     - PASS
     - utilization 59.17%, SLVT 11.53%, no signal above M7
   * - base_scan_shift
     - PASS
     - 32 of 32 chains on the final netlist
   * - base_reset_x
     - PASS
     - three cases on the final netlist

The target exits non-zero, as it must while the clock report fails; that
miss is listed in ``signoff/pending``. Excerpts of the sign-off run are in
``runs/signoff-037/whole.txt`` and its recorded figures in
``runs/signoff.csv``.

The layout is the same as run 036's (identical routed timing, 8.30 ps at SS
and 6.52 ps at FF by the flow's routed timing): the flow repeats exactly at
8 threads.

Two earlier attempts at this run were lost, and their figures are not used.
In the first, the sign-off run was stopped by the kernel for want of memory
while a second layout and the final revision's sign-off ran beside it. In
the second, two ``make signoff`` processes ran in one clone, and stopping the
first killed tools of the second. The lesson is the one the flow notes give:
one whole sign-off at a time, and nothing else large beside it.

Not run here: the final revision's steps (``make signoff`` with both
revisions), which would add its layout, its whole sign-off run and its own
scripts, about another 70 minutes. Its state is in ``doc/final_drop.rst``.

DRC with another sample
-----------------------

Sign-off's DRC reads 246 of the die's 1,230 windows. On run 037's final
layout the drc group was run once more with another draw of windows
(``signoff run signoff/rse.toml --only drc --seed 2 -j 14 -D build=build/flow``,
958 s): PASS, 3 of 3 items, 258 rules on 246 windows, no judged marker; the
GDS holds every wire, via and pin of the database. The markers that the deck
leaves unjudged (rules that stock blocks break too) were 177,322 in 14 rules,
against 178,137 in 15 rules in the whole run's sample. How far the two draws
of windows overlap was not counted. The final revision's layout has had no
DRC run.
