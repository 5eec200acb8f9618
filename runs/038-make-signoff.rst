Run 038: make signoff of both revisions from a clean checkout
=============================================================

``make signoff REVISIONS="final base"`` was run once in a fresh clone of
commit bd0422a with an empty build folder, alone on the machine. The final
revision's steps went first, so that its verdict came early: they built the
base's layout (which the final revision's floorplan and frozen checks read),
the final revision's layout in the base's floorplan, its whole sign-off run
and its own scripts. The base's steps followed, with its layout already built.
The target took 111 min 14 s of wall time: about 10 minutes for synthesis and
both layouts at 8 threads, two whole sign-off runs of 48 minutes each
(2,882 s and 2,893 s to their last group, DRC), and the own scripts.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - verdict
     - figures
   * - final_base_layout
     - PASS
     - the base to GDS; its DEF is byte-identical to run 037's
   * - final_layout
     - PASS
     - 93,087 cells after synthesis (sign-off's count), router clean; the
       DEF is byte-identical to final036's
   * - final_signoff
     - PASS (SIGNOFF PASS, 29 groups)
     - setup +10.0 / +96.2 / +137.2 ps at SS / TT / FF; hold +20.3 / +12.7 /
       +4.3 ps; IR 2.37% VDD, 2.10% VSS; worst slew 276.3 ps; workload
       power 274.1 mW; frozen 5 of 5 (pins, pin order, outline, M8, V7);
       goal of 8 hints met
   * - final_frozen
     - PASS
     - pins, memories and 150,186 supply wires as the base's, none differ
   * - final_clock_report
     - FAIL
     - clk 358.4 to 405.3 ps (mean 376.6) against 380 ps; skew 46.9 ps; port
       registers -16.3 to +11.2 ps from the mean
   * - final_layout_check
     - PASS
     - utilization 59.28%, SLVT 12.13%, no signal above M7
   * - final_scan_shift
     - PASS
     - 32 of 32 chains on the final netlist
   * - final_reset_x
     - PASS
     - the reset test on the final netlist
   * - base_layout
     - PASS
     - nothing left to build
   * - base_signoff
     - PASS (SIGNOFF PASS, 28 groups)
     - every figure as in run 037: setup +12.1 / +93.7 / +128.8 ps; hold
       +18.5 / +12.4 / +6.2 ps; IR 2.37% and 2.10%; power 271.9 mW
   * - base_clock_report
     - FAIL
     - clk 364.5 to 406.2 ps (mean 384.7) against 380 ps; skew 41.7 ps;
       port registers -17.4 to +6.8 ps
   * - base_layout_check
     - PASS
     - utilization 59.17%, SLVT 11.53%
   * - base_scan_shift
     - PASS
     - 32 of 32 chains
   * - base_reset_x
     - PASS
     - the reset test on the final netlist

The target exits non-zero, as it must while the clock reports fail; the two
misses are listed in ``signoff/pending`` (``rse_clk_insertion``,
``rse_final_clk_insertion``). Excerpts are in ``runs/signoff-038/base.txt``
and ``runs/signoff-038/final.txt`` (written by ``runs/excerpt.py``), and the
recorded figures of both in ``runs/signoff.csv``.

Both layouts repeat the earlier ones exactly: the base's final DEF equals
run 037's and the final revision's equals final036's, so the views, DRC
sample and pictures made from either are those of this run. The GDS files
differ from run 037's only in the header's date.

The flow read the final revision's timing lower than sign-off did. Its
routed timing with the mode's constraints read +4.8 ps at SS and +6.4 ps at
FF (final036), and its final report, with the constraints that the ECO stage
wrote, read -10.8 ps at SS. Sign-off's +10.0 ps decides; the flow's figures
are the margin it worked to.

DRC with another sample
-----------------------

Sign-off's DRC reads 246 of the die's 1,230 windows. On run 038's final
layout of the final revision the drc group was run once more with another
draw of windows (``signoff run signoff/rse_final.toml --only drc --seed 2
-j 14 -D build=build/final -D base=build/flow``, its own ``--out``, 844 s):
PASS, 3 of 3 items, 258 rules on 246 windows, no judged marker; the GDS holds
every wire, via and pin of the database. The markers that the deck leaves
unjudged (rules that stock blocks break too) were 174,502 in 14 rules,
against 176,030 in 15 rules in the whole run's sample. How far the two draws
overlap was not counted. The base's layout is run 037's, byte for byte, and
passed the same second draw there (``runs/037-make-signoff.rst``).

Views
-----

After the run, ``make views`` and ``make views-check`` were run on each
revision's routed database of this run (about six minutes for both). Every
check passed for both revisions; the figures read from the views are in
*Row-synchronization engine: integration notes*.
