Run 041: a clock distribution by stations on shortest paths
===========================================================

Release 1.1 keeps run 038's tree, whose clock report reads 364.5 to
406.2 ps (base) and 358.4 to 405.3 ps (final revision) against the
specification's 380 ps. This run is the fourth structure with a design of
its own, after the trunk and gate copies of runs 025 to 028, run 029's tree
and run 039's distribution to eight taps. It follows the plan's section
"Release 1.2: shortest-path clock distribution" and the cases E1 to E4 of
its review (``doc/design_review.rst``, Clock distribution by stations).

Every trial starts from run 040's saved placement of a revision
(``3_place.odb`` of the fresh clone of 9389cb5, 8 threads; the final
revision's placement, rebuilt in the trial folders, has the same hash) and
runs the flow's clock tree, global and detailed routing stages on it:
``CLOCK_DISTRIBUTION=2 make route BUILD=...`` (with ``REVISION=final`` for
the final revision). The routed DEF is extracted by sign-off's own
parasitics group (``signoff run signoff/rse.toml --only parasitics
-D build=...``, or ``rse_final.toml``), and every figure below comes from
``flow/clock_report.tcl`` on its SS or FF SPEF with the constraints'
derates, and from ``flow/clock_stages.tcl`` (each station, matching stage
and tap: cell delay, branches, spans and wire delays) on the same files.
No trial went through the ECO stage; whole sign-off of the chosen tree is
run 042.

Structure
---------

``flow/clock_stations.tcl``, sourced by ``flow/cts_pre.tcl`` once the gate
copies (at most 16 registers within 20 um, ICGx4) and the memories' clock
buffers are placed:

- Taps by place. The clock sinks are halved across the longer side until a
  group's width and height add up to 140 um or less (a 70 um square, or a
  strip between memories) and it holds at most 1,000 registers; a memory
  between a group's sinks across at least half its other extent parts the
  group there. Groups under 500 registers join their nearest neighbour
  where the two still fit, and groups under 50 go to the nearest tap. That
  gives 41 taps in the base and 42 in the final revision.
- Stations. From a BUFx16f at the pin, the taps are ordered by direction
  and cut into one to three parts at each station: a part of one tap within
  115 um hangs from it, any other part gets a station on the diagonal
  105 um further, inside the box between the station and the part's
  corner (least x, least y), at the free point nearest the middle of that
  stretch. So no path turns back, and a station drives at most three
  branches. Where the corner is nearer, or no free point lies on the
  diagonal, the station stands nearer (down to 15 um).
- The cut at each station is the one that gives the earliest latest tap by
  a stage model. Two models are printed: run 039's measured cells, which
  price the attempt (a price over 360 ps at the latest register stops the
  stage, nothing built), and the stages this run measured on the
  structure (26 to 27 ps in the cell; 14.5, 17 and 19.5 ps of wire for
  the longest of one, two and three branches of 105 um; about 94 ps from
  a tap's input to its registers' mean), which choose the cuts since
  trial s5.
- Matching. Each tap gets whole BUFx16f stages between its last station
  and its BUFx24, from ``CLOCK_STATION_MATCH`` (``flow/clock_match_base.txt``
  and ``flow/clock_match_final.txt``, written by ``flow/clock_match.py``
  from the SS and FF clock and stage reports of trial s5 of each
  revision, kept in ``runs/trials-041/``), or by the model where no file is
  given. The latest tap's mean without its stages sets the target; a lead
  under half a stage (16.6 ps at SS) stays; a tap still more than half a
  stage ahead at FF takes the FF count where that leaves it within half a
  stage at SS.
- Below each tap: one level of BUFx16f over the gate copies and leaf
  buffers (at most 16 loads within 50 um), and BUFx8 leaf buffers over at
  most 16 ungated registers within 20 um, so every register is three cells
  below its tap's input. The memories' clock buffers, which drive the wire
  to the macro's pin, hang from the tap as BUFx16f.
- Stations' and matching stages' wires are held to M6 and M7 at the
  default width. The tree builder builds ``dec_clk`` only.

Price
-----

Printed by the clock tree stage of trial s6, before anything is built
(``4_1_cts.log``). With run 039's cells the latest register is priced at
323.2 ps in the base and 328.8 ps in the final revision, under the 360 ps
gate, so the attempt went on.

The worst path of the base by run 039's cells runs to the east strip
(``clk_tap_34`` at (274.2, 225.6), 492 um from the pin station):

.. list-table::
   :header-rows: 1

   * - station
     - place (um)
     - branches
     - span
     - cell + wire
     - input at
   * - clk_station_0
     - (5.0, 3.2)
     - 3
     - 44.4 um
     - 30.0 + 1.9 ps
     - 0.0 ps
   * - clk_station_1
     - (17.7, 34.9)
     - 3
     - 104.8 um
     - 30.0 + 10.3 ps
     - 31.9 ps
   * - clk_station_2
     - (120.6, 36.7)
     - 3
     - 65.9 um
     - 30.0 + 4.1 ps
     - 72.2 ps
   * - clk_station_9
     - (157.2, 66.1)
     - 3
     - 105.0 um
     - 30.0 + 10.4 ps
     - 106.3 ps
   * - clk_station_10
     - (214.0, 114.3)
     - 2
     - 105.0 um
     - 26.0 + 10.4 ps
     - 146.7 ps
   * - clk_station_11
     - (265.1, 168.2)
     - 3
     - 66.5 um
     - 30.0 + 4.2 ps
     - 183.1 ps
   * - tap input, then tap, level and gate 91.0 ps, latest +15 ps
     -
     -
     -
     -
     - 217.2 ps; latest register 323.2 ps

By the measured stages the worst is the north strip's northeast group
(``clk_tap_40`` at (219.3, 374.3), 585 um): stations at (5.0, 3.2) with
three branches, then (24.5, 88.7), (77.0, 141.2), (127.5, 195.7),
(173.4, 254.8) and (196.3, 336.8) with one each, spans of 105 um and a last
one of 60.4 um; tap input 239.3 ps, latest register 343.3 ps. The final
revision's worst by run 039's cells is an east-strip tap (``clk_tap_18`` at
(272.6, 111.3), 376 um, seven stations, four of them within 80 um of the
pin's east side: 328.8 ps), and by the measured stages its northeast group
(``clk_tap_41`` at (219.3, 370.1), 581 um, six stations: 345.7 ps).

Priced per group, by the measured stages (input, then latest register):

.. list-table::
   :header-rows: 1

   * - group
     - base
     - final revision
   * - northeast, north strip (clk_tap_40 / clk_tap_41)
     - 585 um, 6 stations: 239.3, 343.3 ps
     - 581 um, 6 stations: 241.7, 345.7 ps
   * - north strip, west part (clk_tap_28 / clk_tap_31)
     - 483 um, 6 stations: 229.9, 333.9 ps
     - 539 um, 6 stations: 236.2, 340.2 ps
   * - east strip, northern tap (clk_tap_38 / clk_tap_40)
     - 560 um, 6 stations: 239.2, 343.2 ps
     - 577 um, 6 stations: 240.1, 344.1 ps
   * - east strip, southern tap (clk_tap_17 / clk_tap_18)
     - 380 um, 6 stations: 213.5, 317.5 ps
     - 376 um, 7 stations: 231.1, 335.1 ps

Trials
------

``s1`` and ``s2`` were the first builds (taps of about 70 um and 2,000
registers); s2 was judged at the clock tree only. Hold buffers are those
that the repair after the tree inserted.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - base: min / mean / max, skew
     - final revision
   * - t0
     - run 038's tree (run 040's layouts, after the ECO stage)
     - 364.5 / 384.7 / 406.2 ps, 41.7 ps; 3,789 hold buffers
     - 358.4 / 376.6 / 405.3 ps, 46.9 ps; 4,271
   * - t3
     - run 039's eight taps, not balanced (run 039, same placement)
     - 331.1 / 364.6 / 418.2 ps, 87.1 ps
     - not run
   * - s1
     - 30 taps; groups under 200 registers joined to the nearest tap
     - 285.9 / 340.8 / 390.4 ps, 104.5 ps
     - not run
   * - s3
     - taps of at most 140 um width plus height, cut at memories, small
       groups merged; memory buffers on the tap
     - 285.3 / 350.0 / 398.9 ps, 113.6 ps
     - 295.8 / 354.7 / 420.2 ps, 124.3 ps
   * - s4
     - taps of at most 1,000 registers, mid level of 16 loads in 50 um,
       cuts by direction from each station
     - 278.9 / 315.7 / 375.1 ps, 96.2 ps; 3,733
     - 270.2 / 315.3 / 360.7 ps, 90.5 ps; 3,428
   * - s5
     - cuts chosen by the measured stages; default wire width on the
       stations
     - 308.2 / 337.6 / 374.3 ps, 66.1 ps; 4,750
     - 311.0 / 338.2 / 373.9 ps, 62.9 ps; 4,493
   * - s6
     - s5 with the matching stages set from s5's extraction
     - 321.2 / 347.4 / 363.4 ps, 42.2 ps; 3,638
     - 310.1 / 334.7 / 354.1 ps, 44.0 ps; 4,496

In s6 the port registers lie -17.4 to +6.2 ps (base) and -10.3 to
+12.5 ps (final revision) from the mean at SS, and -12.6 to +8.7 and -13.4
to +17.5 ps at FF. At FF the insertion is 222.0 to 266.5 ps (skew 44.4 ps)
and 216.7 to 259.1 ps (skew 42.4 ps). The flow's own setup figure after the
tree (placement estimates) was -137.7 ps (base) and -82.0 ps (final
revision) against -81.7 ps with run 038's tree; sign-off's timing of the
routed s6 base before any ECO read setup +11.2 ps at SS and hold +5.6 ps
at FF in both modes.

What moved between trials, read from the stage reports:

- s1 and s3: groups joined across a memory, or strays joined to a far tap,
  put buffers 50 to 67 um from their tap (30 ps of tap wire) and set the
  latest register. The cut at memories and the merge of small neighbours
  followed.
- s3: taps of up to 1,900 registers drove 31 to 35 mid buffers, 38 to
  40 ps in the BUFx24 and up to 26 ps of wire; the register cap went to
  1,000 and the mid level to 16 loads, after which taps took 24 to 30 ps.
- s3 and s4: a station driving two or three branches of 105 um took 17 to
  33 ps of wire against 12 to 15 ps for one, so the stage model that
  chooses the cuts changed from run 039's cells to these figures (s5); the
  northeast path then runs through single-branch stations.
- s4: a single 105 um branch took 24.2 ps of wire, routed with a 34 um
  detour to keep the trunk rule's double spacing, so the stations' wires
  went to the default width (s5).
- s5 to s6: matching from the extraction brought skew from 66.1 to 42.2 ps
  (base) and 62.9 to 44.0 ps (final revision).

Latest path of s6 by stage (SS, clock report): in the base
``u_src_ring.g_capture[6].held[23]`` at 363.4 ps: port wire 4.8 ps; pin
station 20.5 + 14.1 ps (three branches); stations at (19.7, 93.4),
(71.9, 146.6), (116.4, 207.1) and (123.6, 280.5), 26.0 to 27.5 ps in the
cell and 2.1 to 19.1 ps of wire; three matching stages (20.2, 16.9,
16.5 ps); the tap, 27.3 + 13.7 ps; a mid buffer, 32.5 + 3.3 ps; the gate
copy, 31.4 + 1.7 ps. In the final revision ``u_src_ring.g_capture[1].held[115]``
at 354.1 ps, through four stations, four matching stages, the tap
(27.8 + 10.0 ps), a mid buffer and the gate copy. Both latest registers
are the source ring's capture registers in the strip east of the ring,
whose taps carry matching stages: they are later than the target by the
local spread, not by their path.

Each tap at SS and FF in s6 (``runs/tap_table.py`` on the clock reports
in ``runs/trials-041/``; arrival is at the tap's output, local mean is its
registers' mean less that arrival): see the tables at the end.

Common-path credit
------------------

``flow/clock_credit.tcl`` on sign-off's SS extraction: the worst setup
path of each group, its slack and the clock reconvergence pessimism
removed from it. t0 is run 040's layout after the ECO stage, s6 the trial
before any ECO.

.. list-table::
   :header-rows: 1

   * - paths
     - base t0
     - base s6
     - final t0
     - final s6
   * - refill slots to the scheduler
     - 64.9 ps, credit 20.8 ps
     - 31.3 ps, 3.8 ps
     - 29.8 ps, 19.0 ps
     - 47.5 ps, 8.7 ps
   * - into the refill logic
     - 31.3 ps, 26.3 ps
     - 32.6 ps, 3.8 ps
     - 16.0 ps, 43.3 ps
     - 32.6 ps, 8.7 ps
   * - into the hint unit
     - 24.1 ps, 39.1 ps
     - 21.9 ps, 42.0 ps
     - 21.3 ps, 32.4 ps
     - 26.5 ps, 3.8 ps

The credit fell by 11 to 35 ps where launch and capture part at the first
stations, as case E2 said; the slack of those paths did not fall by as
much, since the registers are clocked 37 to 42 ps earlier on the mean, which the
constraints' port budgets and the repairs follow.

Outcome
-------

Trial s6 meets the trial target in the final revision (354.1 ps) and comes
within 3.4 ps of it in the base (363.4 ps), with skew, the port registers
and, in the base's sign-off timing before the ECO stage, setup and hold
met. The tree became the flow's default for both revisions (commit
58156e2), and run 042 lays both out again and signs them off from a fresh
clone.

What was not done: t3 was not built on the final revision's placement (its
base figures are run 039's, on the same placement); no trial went through
the ECO stage; the stations' places near the pin are limited to the two
strips of rows beside the vector store's memories, so spans there are 18
to 66 um, not 100 to 110 um; the price by run 039's cells reads 20 to
40 ps under the extracted figures, because its multi-branch wires are
those of a single branch.

Taps of trial s6, base
----------------------

.. include:: trials-041/base_s6_taps.rst

Taps of trial s6, final revision
--------------------------------

.. include:: trials-041/final_s6_taps.rst
