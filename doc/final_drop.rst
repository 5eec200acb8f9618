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
       the interface's tables of six, seven and eight hints.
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
     - the final revision's floorplan read from the base's (below), and the
       ECO stage reading the constraints again on the routed wires.

Size, timing and layout
-----------------------

The base column is the base revision of commit 92e9b71 (RTL with the
corrected refill logic), the final column the same RTL with the patches.
Synthesis, layout and the flow's timing come from runs 036 (base) and
final036 (final revision), both with ``make final`` at 8 threads; the two
layouts repeat exactly at that thread count. Timing is the flow's own routed
timing (``make routed-timing``), which read run 028's setup up to 5.6 ps
below sign-off's at SS and its hold within 0.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - cells after synthesis
     - 92,674
     - 93,112 (+0.5%)
   * - registers after synthesis
     - 33,303
     - 33,578 (+275)
   * - synthesized area with the memories
     - 64,690.5 um2
     - 64,860.1 um2
   * - utilization (cells after scan and memories, over the core)
     - 59.17%
     - 59.28%
   * - SLVT share of the cells, routed
     - 11.53%
     - 12.13%
   * - setup at SS, func, routed
     - +8.3 ps
     - +4.8 ps
   * - hold at FF, routed
     - +6.5 ps
     - +6.4 ps
   * - router violations
     - 0
     - 0

The requirements planned about 8% more logic for the drop. Built, it is
about 1% of the cell area and 275 registers, most of them in the hint unit
(983 flops in the base's hint unit by the count by module at RTL freeze).
Synthesis of the two netlists differs by more than that elsewhere, so the
cell count moves by 0.5% only. Nothing was added to reach the planned size.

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
(150,186 supply wires on final036 against run 036, no difference). It fails
on a copy of the final layout with one memory moved by one site
(``make frozen-compare-case``). Sign-off's ``[frozen]`` table of
``signoff/rse_final.toml`` holds pins, pin order, outline and the M8 grid to
the base's final layout; its check passed on final036 against run 036
(``signoff run signoff/rse_final.toml --only lock,design,frozen``).

Open
----

The final revision's whole sign-off run has not been made. What has been
run on it: its synthesis and equivalence with the patched RTL, its bench
with coverage and mutants (on the drop's RTL before the refill correction),
the layout to GDS, the layout check, the frozen comparison and sign-off's
frozen check. Power and static drop of the final revision have not been
measured. Its clock tree is the base's and misses the insertion limit as
the base's does.
