Run 039: a pre-built clock distribution to eight taps
=====================================================

Runs 037 and 038 sign off both revisions with one target open: the ``clk``
insertion delay is 364.5 to 406.2 ps in the base against 380 ps. Every tree
so far was the tree builder's own structure below a single tap. Run 039 is
the third attempt with a structure of its own, after runs 025 to 028 and
run 029 (runs 034 and 035 compared those two trees on the corrected netlist
and tried nothing new). It builds a trunk to one branch point, three levels
of splits to eight taps and a local tree below each tap.

The RTL, floorplan, pins, macros and grid are those of run 038. Every trial
starts from run 038's saved placement of the base (``3_place.odb`` of commit
``bd0422a``, 8 threads) and runs the flow's clock tree, global and detailed
routing stages on it. The routed DEF is extracted by sign-off's own
parasitics group (``signoff run signoff/rse.toml --only parasitics``), and
the insertion figures come from ``flow/clock_report.tcl`` on its SS SPEF,
with the constraints' derates. That is the measure of the open row. On the
same placement, run 038's scripts (trial t0) give exactly run 038's signed
off figures, so the ECO stage does not move the tree and the trials compare
directly with the sign-off run.

The clock report now prints the latest register's clock path stage by stage
and, where the distribution is built, each tap's arrival and the latency of
the registers below it. The distribution is ``flow/clock_distribution.tcl``
and the tap balancing after the tree is ``flow/clock_balance.tcl``. Both are
off by default (``CLOCK_DISTRIBUTION = 0`` in ``flow/config.mk``). A layout
with them is ``make route BUILD=build/dist ORFS_ARGS=CLOCK_DISTRIBUTION=1``.

Bound and budget
----------------

The stage delays below are measured at SS on sign-off's extraction, with
derates (trials t0, t1 and t3).

.. list-table::
   :header-rows: 1

   * - stage
     - measured
   * - BUFx16f repeater, 95 um span to one load (t3 trunk)
     - 23 to 24 ps in the cell, 8 to 9 ps in the wire: 0.35 ps/um
   * - run 038's trunk, uneven spans, BUFx16f tap
     - 141 ps from the pin to 323 um: 0.44 ps/um
   * - split, BUFx16f driving two branches
     - 22 to 26 ps, 2 to 15 ps of wire
   * - split, BUFx24 driving two branches (t1)
     - 34 ps, 9 to 15 ps of wire
   * - tap, BUFx24
     - 25 to 34 ps
   * - clock gate, ICGx1 into one buffer; ICGx4 driving 16 registers
     - 17 to 19 ps; 31 ps
   * - leaf buffer, 8 to 24 registers
     - 23 to 38 ps

The farthest register group lies at the northeast corner of the core,
about (288, 404) um, 687 um from the clock pin at (5.0, 0.0) in Manhattan
distance. A line of repeaters at 0.35 ps/um reaches it in 240 ps. A gate and
a leaf stage add about 40 ps, so no tree reaches those registers in under
about 280 ps. Fanning out to 30,826 clock pins needs two or three more
levels of buffers in the last 100 um or so, which travel little but take a
stage delay each. That puts the practical least at about 330 ps.

The budget of the planned structure, priced by its stages, reads from trial
t3 at the northern taps (515 and 525 um from the pin):

.. list-table::
   :header-rows: 1

   * - part
     - stages
     - delay at SS
   * - pin to the branch point at (190, 97), 281 um
     - pin wire and 3 repeaters
     - 99 ps
   * - branch point, splits and repeater to a northern tap
     - 5
     - 270 ps at the tap's output
   * - local tree below the tap, gate included
     - 3 to 4
     - 96 to 141 ps, mean 112 ps
   * - total at the northern taps
     -
     - about 380 to 410 ps

That is over 370 ps, so the plan was not expected to close. The structure
was still built and judged at the clock tree, as set out below, to find how
far each part lies from its price.

Structure
---------

- The sinks of ``clk`` (registers, clock gates weighted by their registers,
  and the memories' clock buffers) are split three times at the weighted
  median across the longer side, into eight groups of equal register count.
  Each sink then goes to its nearest tap, and the taps move to their
  groups' Manhattan centres, four times over.
- The branch point and each split stand at the median of their parent and
  their two children, where the shortest paths part, so no path from the
  pin turns back. On run 038's placement the branch point lands at
  (190, 97), south of the core centre, because the pin is at the southwest
  corner and half the registers lie in the south.
- Repeaters every 125 um at most, BUFx16f SLVT, BUFx24 at the taps. All
  places are snapped to the nearest point inside a row and clear of the
  macros. The wires are held to M6 and M7 with the trunk's double width and
  spacing.
- Taps that the stage model puts more than half a stage ahead of the latest
  get whole stages in front of them, and after the local trees are built
  ``flow/clock_balance.tcl`` adds a BUFx16f in front of each tap whose
  arrival plus its registers' mean is more than 12 ps ahead (t6).
- Clock gates are copied until each copy has at most 16 registers within
  20 um, and are ICGx4, so that a gate drives its registers with no tree
  behind it. The builder builds only on the tap nets and on ``dec_clk``.

Trials
------

Each trial is on run 038's placement, extracted by sign-off after detailed
routing. Hold buffers are those that the repair after the tree inserted,
and WNS is the flow's own setup figure at the end of that repair
(placement estimates).

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - insertion min / mean / max
     - skew
     - port registers from the mean
     - hold buffers, WNS after the tree
   * - t0
     - run 038's trunk to one tap (the scripts of ``bd0422a``)
     - 364.5 / 384.7 / 406.2 ps
     - 41.7 ps
     - -17.4 to +6.8 ps
     - 3,789, -81.7 ps
   * - t1
     - balanced splits at the midpoints, BUFx24 splits, gate copies of 64
     - 396.6 / 421.9 / 453.9 ps
     - 57.3 ps
     - -21.0 to +10.9 ps
     - 3,103, -79.0 ps
   * - t2
     - as t1 with BUFx16f splits, gate copies of 64 within 40 um
     - 368.2 / 400.1 / 423.9 ps
     - 55.7 ps
     - -22.1 to +6.7 ps
     - 3,017, -81.6 ps
   * - t3
     - splits at the medians, repeaters, stage matching, gate copies of 16
       that drive their registers, local trees only
     - 331.1 / 364.6 / 418.2 ps
     - 87.1 ps (fails)
     - 92 of 230 beyond 30 ps (+48.6 ps)
     - 3,013, -67.7 ps
   * - t6
     - t3 and the tap balancing after the tree
     - 381.8 / 404.3 / 429.9 ps
     - 48.1 ps
     - -18.0 to +8.5 ps
     - 2,823, -136.2 ps

The taps of t3, from the clock report:

.. list-table::
   :header-rows: 1

   * - tap
     - place (um)
     - registers
     - arrival at SS
     - local tree mean at SS
     - arrival at FF
     - local tree mean at FF
   * - 0, between ring and vector store
     - (97.5, 99.9)
     - 2,675
     - 240.8 ps
     - 98.5 ps
     - 168.1 ps
     - 67.8 ps
   * - 1, channel south
     - (183.5, 110.2)
     - 5,633
     - 237.4 ps
     - 105.9 ps
     - 161.3 ps
     - 72.4 ps
   * - 2, south band
     - (237.8, 43.1)
     - 4,556
     - 244.6 ps
     - 97.9 ps
     - 170.1 ps
     - 64.5 ps
   * - 3, east strip south
     - (274.1, 135.8)
     - 3,783
     - 252.8 ps
     - 95.8 ps
     - 176.4 ps
     - 64.9 ps
   * - 4, ring's east side
     - (127.7, 230.5)
     - 2,759
     - 269.4 ps
     - 119.1 ps
     - 194.5 ps
     - 80.1 ps
   * - 5, north strip
     - (150.8, 369.1)
     - 2,352
     - 270.5 ps
     - 141.1 ps
     - 197.4 ps
     - 97.5 ps
   * - 6, east strip north
     - (262.7, 223.4)
     - 3,613
     - 266.1 ps
     - 120.9 ps
     - 191.7 ps
     - 82.3 ps
   * - 7, channel north
     - (220.1, 309.7)
     - 5,455
     - 263.8 ps
     - 117.7 ps
     - 188.4 ps
     - 79.4 ps

The southern half of t3 reaches its registers in 331 to 355 ps, the best
figures of any tree on this block. The northern half is late in both
parts: its taps are 515 to 525 um from the pin (8 stages, about 0.52 ps/um),
and its local trees take 118 to 141 ps against 96 to 106 ps in the south.
The north strip's group spans 162 um, and tap 5 got a root buffer of the
builder's own in front of three more levels. At FF the taps keep their
order, and the south's lead scales with the delays: the southern groups'
mean is 48.8 ps (12%) ahead of the northern groups' at SS (343.4 against
392.2 ps) and 41.4 ps (15%) ahead at FF (236.4 against 277.8 ps). Stages
matched at SS therefore still leave the south a few picoseconds ahead at
FF, not behind.

Balancing the south up to the north (t6) meets skew and the port
registers, but then every register waits for the northern trees: 381.8 to
429.9 ps. The balancer works on placement estimates, which read tap 4's
registers 41 ps earlier than the extraction does (381.1 against 422.2 ps
mean). In t6 the stage-matching cells still carried the taps' names, so the
balancer took them for taps and added up to three buffers to a tap in one
round; they are named ``clk_lead_*`` since. Setup after the
tree also fell to -136 ps at the flow's estimate, against -82 ps with run
038's tree.

Outcome
-------

The distribution does not close the target. Its best maximum (418.2 ps, t3,
which fails skew and the port registers) and its best balanced tree
(429.9 ps, t6) are both later than run 038's tree (406.2 ps), which meets
skew and the port registers. Run 038's tree stays in the flow for both
revisions. The rows ``rse_clk_insertion`` and ``rse_final_clk_insertion``
stay open with the bound above (about 280 ps at the least, about 330 ps in
practice) and its cause: the northern registers lie 515 to 690 um from the
southwest pin, and neither the builder's tree nor this distribution brings
their local trees under about 120 ps on extracted wires at SS.

What was not tried: more taps in the north than in the south (four splits
there), a second clock pin (the pins are frozen), and a tap balancing that
reads extracted wires. No trial was taken through the ECO stage or
sign-off's timing groups.
