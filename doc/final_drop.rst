Row-synchronization engine: the final drop
==========================================

The final drop adds second-list motion hints to the engine. A bi-predicted
or backward-predicted block now offers the second-list vectors of its four
co-located 8 by 8 blocks, negated and scaled by the second-list reference
distance, as up to two more candidates after the base's list, so the encoder
gets up to eight hints a block on the 3-bit index that the base already has.
No port changes. The rule is given in full in *Row-synchronization engine:
interface* (Motion hints, Second-list candidates), and the design in
*Row-synchronization engine: specification* (Final RTL drop). This page says
what the drop changed against the base, and what stayed as frozen.

Both revisions are built from one checkout. The base builds from ``rtl/``,
``tb/`` and ``model/`` as they stand. The drop is a set of patches in
``eco/`` that make applies to a copy in the final revision's own build
(``make final BUILD=build/final REVISION=final``), so the base's database is
rebuilt unchanged.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - change
   * - ``eco/rtl.patch``
     - ``hint_unit``: eleven scan entries a block in place of seven (the
       six first-list sources, the zero vector, four second-list vectors),
       negation into 15 bits before the registered product with
       ``scale_l1``, a 4-bit candidate count with a cap of 8, and a second
       count that stops the second list at two. ``rse``: the applied
       configuration's ``scale_l1`` and ``dist_l1`` into the hint unit.
   * - ``eco/model.patch``
     - the reference model adds the second-list candidates by the
       interface's rule.
   * - ``eco/tb.patch``
     - the testbench gives each picture a vector kind (first-list only,
       backward only, bi-predicted, extreme values, duplicates, none), makes
       the base runs carry second-list vectors too, and adds the runs
       ``second_list``, ``sustained`` and ``examples``; the last types in
       the interface's tables of six, seven and eight hints. In ``stress``
       the frame store also holds its request port off at the first refill
       of each reference (Coverage, below).
   * - ``eco/hint_tb.patch``
     - a directed test of the hint unit alone (``make final-hint-test``),
       with the drop's review cases D1, D4 and D5.
   * - ``eco/mutants/``
     - three faulty hint units (negation in 14 bits, scaling before
       negation, a 3-bit count); ``make final-hint-mutants`` checks that the
       directed test fails on each.
   * - ``signoff/rse_final.toml``
     - the final revision's sign-off: the base's limits and shared settings,
       the second-list runs as an extra bench, a ``[frozen]`` table against
       the base's final layout, and a goal of eight hints for a block with
       every second-list source.
   * - ``flow/final.mk``
     - the final revision's floorplan read from the base's (below).

Size, timing, power and layout
------------------------------

Both columns come from run 038 (with run 038's clock tree): ``make signoff`` from a fresh clone of commit
bd0422a, which built both revisions from an empty build folder and ran the
whole sign-off of each (``runs/038-make-signoff.rst``). The base column is the
base revision (the RTL with the corrected refill logic of commit 92e9b71),
the final column the same RTL with the patches. Cell counts and areas after
synthesis are the synthesis reports'; everything else is sign-off's, at SS in
the functional mode unless a corner is named, or the project's own scripts'
where the row says so.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - cells after synthesis (sign-off's count)
     - 92,649
     - 93,087 (+0.5%)
   * - registers after synthesis
     - 33,303
     - 33,578 (+275)
   * - synthesized area with the memories
     - 64,690.5 um2
     - 64,860.1 um2
   * - standard-cell area, routed (sign-off)
     - 20,657 um2
     - 20,943 um2 (+1.4%)
   * - utilization (cells after scan and memories, over the core; layout check)
     - 59.17%
     - 59.28%
   * - SLVT share of the cells, routed (layout check)
     - 11.53%
     - 12.13%
   * - wire length
     - 2,006,400 um
     - 2,090,100 um (+4.2%)
   * - setup at SS, TT, FF
     - +12.1, +93.7, +128.8 ps
     - +10.0, +96.2, +137.2 ps
   * - hold at SS, TT, FF
     - +18.5, +12.4, +6.2 ps
     - +20.3, +12.7, +4.3 ps
   * - worst slew; worst capacitance
     - 288.5 ps; 15.6 fF
     - 276.3 ps; 13.9 fF
   * - clk insertion at SS (clock report), skew
     - 364.5 to 406.2 ps, 41.7 ps
     - 358.4 to 405.3 ps, 46.9 ps
   * - workload power at SS (memories 209.6 and 209.8 mW of it)
     - 271.9 mW
     - 274.1 mW (+0.8%)
   * - of which clock, registers, logic, leakage
     - 13.6, 28.6, 20.1, 4.7 mW
     - 12.8, 29.6, 21.9, 4.8 mW
   * - static drop at SS, VDD and VSS
     - 2.37%, 2.10%
     - 2.37%, 2.10%
   * - DRC on sign-off's windows; LVS
     - pass (and on a second draw, run 037); pass
     - pass (and on a second draw, --seed 2); pass
   * - coverage (lines; branches); mutants (all; control)
     - 100%; 100%; 27 of 30; 18 of 20
     - 100%; 567 of 568; 28 of 30; 18 of 20
   * - whole sign-off
     - SIGNOFF PASS, 28 groups
     - SIGNOFF PASS, 29 groups (with ``frozen``)

The worst setup path of the final revision is inside the source ring
(``freed_seq`` to ``used_rows``), not in the hint unit; its worst hold path
at FF is a scan input into a source-ring queue register. The power figures
are averages over each revision's own workload run (16.7 us for the base and
19.1 us for the final revision's bench), so they compare designs and
workloads together. The drop lies where the base's does, at a reference bank
in the east half, and moves by less than 0.01 points.

The requirements planned about 8% more logic for the drop. Built, it is
1.4% of the routed standard-cell area and 275 registers, most of them in the
hint unit (983 flops in the base's hint unit by the count by module at RTL
freeze). Synthesis of the two netlists differs by more than that elsewhere,
so the cell count moves by 0.5% only. Nothing was added to reach the planned
size.

The flow's own timing of the final revision reads less than sign-off. Its
routed timing (``make routed-timing``) and its final report both read +4.8 ps
of setup at SS and +6.4 ps of hold at FF, where sign-off gives +10.0 ps and
+4.3 ps. Until the final report read the constraints again on the final wires,
it timed the constraints written after the clock tree and read -10.8 ps at SS.
The remaining gap comes from the router's own extraction and from the way its
timer counts a port budget from the reference register
(*Run 038: the flow's timing against sign-off*).

What stayed frozen
------------------

The final revision's floorplan is not drawn again. Its floorplan stage reads
the base's floorplan DEF, stripped of the base's cells, nets and port
regions (``flow/base_floorplan_def.py``), so the die, rows, tracks, pins
with their layers and shapes, the memories with their places, orientations
and halos, the placement blockages and every supply wire of the grid come
from the base. The final revision's own netlist is then placed, stitched,
given its clock tree, routed and repaired in that floorplan as the base is.

Two checks show it. ``make frozen-compare`` compares the final layout with
the base's: outline, every pin's layer, shape and place, every memory's
master, place and orientation, and every stripe, rail and via of the grid
(150,186 supply wires in run 038, no difference). It fails
on a copy of the final layout with one memory moved by one site
(``make frozen-compare-case``). Sign-off's ``[frozen]`` table of
``signoff/rse_final.toml`` holds pins, pin order, outline and the M8 grid to
the base's final layout (M8 and V7 carry only the grid); in run 038's whole
sign-off of the final revision it passed 5 of 5 items with no change.

Coverage
--------

In run 038 the drop's bench reached 567 of 568 branches. The one missed was
the ``else`` of ``request_accept`` in the refill logic's send step
(``rtl/ref_fill.sv``): a refill request waits there when the two-entry
request buffer at the north pins is full, which needs the frame store to hold
``fs_req_ready`` low while three refill requests are due. No run of either
bench did that on purpose. The base's bench reached the branch by chance, in
``stress`` (8 times, with the frame store ready 30% of cycles), ``core_reset``
and ``range`` (once each). The testbench draws every random choice from one
stream, and the drop's patch adds second-list vectors to the base's runs, so
each run of the drop's bench sees another pattern of ``fs_req_ready``, and in
none of them did a request reach the send step with the buffer full. The refill logic is the base's, unchanged.

The drop's ``stress`` run now holds the request port off for 48 cycles at
the first refill request of each reference, while every column of the window
still needs rows, and then keeps ``fs_req_ready`` high for four cycles. The
run fails unless some hold ends with three requests taken on consecutive
edges, and with ``+fs_hold_cycles=2`` it fails that way. We ran sign-off's
design, bench, coverage and mutants groups (``--only``) on the patched copy
of commit 6354939. The table gives the figures, with run 038 before.

.. list-table::
   :header-rows: 1

   * - figure
     - run 038
     - commit 6354939
   * - bench, the twelve runs of the design file
     - 12 passing, 22.6 s of simulation
     - 12 passing, 27.9 s of simulation
   * - branches, all runs
     - 567 of 568
     - 568 of 568
   * - branches, the twelve runs of the design file
     - 99.8%
     - 100%
   * - the ``else`` reached in ``stress``
     - 0 times
     - 189 times
   * - lines
     - 1,386 of 1,386
     - 1,386 of 1,386
   * - mutants (all; control)
     - 28 of 30; 18 of 20
     - 28 of 30; 18 of 20, the same draw and verdicts

The drop's own runs (``second_list``, ``sustained`` and ``examples``) are an
extra bench in ``signoff/rse_final.toml``. Sign-off counts them toward
coverage and mutants but not at a release, where the twelve runs of the
design file alone bind. They can't move into the final revision's design
file, because sign-off takes twelve runs at most and the base's design file
already lists twelve (its design check fails a copy with the fifteen runs).
The twelve runs alone reached 99.8% of the branches in run 038 and reach
100% now, so neither group depends on the extra bench.

Open
----

The final revision's clock tree meets the insertion limit since run 042
(310.1 to 354.1 ps against 380 ps, skew 44.0 ps), built by the base's
clock scripts with matching stages from its own extraction
(``flow/clock_match_final.txt``). Every target of the specification is met.
The figures in the table above are run 038's and run 040's, with run 038's
tree; run 042's are in the README and ``runs/042-make-signoff.rst``.
