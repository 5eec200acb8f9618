Run 029: the clock tree's insertion delay
=========================================

Run 028 signs off with one open target: the ``clk`` insertion delay reads
360.6 to 399.9 ps at SS against 380 ps. This is the third recorded attempt
at it (the earlier ones are in the record of runs 025 to 028). Run 029 keeps the RTL of commit
``1208f14``, the floorplan and the placement, and changes only the clock
tree's scripts and settings. It was laid out whole with ``make final`` at 8
threads. The tree changes were first tried on run 028's saved placement,
each trial taken through routing and extracted.

All insertion figures below come from the project's clock report
(``flow/clock_report.tcl``) at SS with the constraints' derates. For the
trials and for run 029 we extracted with sign-off's own setup (OpenRCX with
the platform's rules and sign-off's via resistances). On run 028's final
DEF that extraction gives a SPEF identical to sign-off's SS SPEF except for
the date line, so the two can be compared directly. Run 029 was also read on
sign-off's own SS parasitics (``signoff run signoff/rse.toml --only
parasitics``), see below.

What was found
--------------

Run 028's latest register (``u_win_sched.queue[15]``) is reached through
the trunk and its tap in 137.3 ps and then through seven buffers of the
tree, 262.6 ps, without a clock gate. Three causes were found.

- The trunk was never wide. The router drew the trunk's M6 and M7 wires at
  their least width (``TAPER``), because 0.064 um is not in those layers'
  width table (0.032, 0.16, 0.288, 0.416 and 0.544 um). The deck's own limit
  is 0.64 um (rules M6.W.2 and M7.W.2 of the kit's manual). At 0.544 um the
  router keeps the rule, with no violation. Sign-off's extraction rules,
  however, hold one width for each layer, so the wide trunk is still
  extracted at 13.3 ohm/um and 0.13 fF/um. In the measure the width gains
  nothing, and the trunk must be buffered like a minimum-width line.
- The tree builder's clock wire was M5's (19.3 ohm/um, 0.172 fF/um). Run
  028's extracted tree wire, the trunk left out, has 45.8 ohm/um and
  0.140 fF/um over 77.6 mm (M2 to M7 with pin access and vias), so the
  builder took its wires for more than twice as fast as they were routed.
- Copies of a clock gate were grouped by count alone (64 registers), and
  a group could spread over more than one leaf cluster, which needed a
  second level of buffers behind the copy.

Changes
-------

- Clock gates are copied until each copy's registers fit one leaf cluster
  in count and in span (64 registers, half-perimeter within 40 um), and
  the builder's cluster diameter is 40 um (was 60). There are 986 copies
  (was 493). Every gated path that we traced in the trials and in run 029
  has one buffer level behind its gate, but not every branch was checked.
- ``set_wire_rc -clock`` takes the extracted 45.8 ohm/um and 0.140 fF/um.
- The tap is placed at the centroid of the ``clk`` sinks weighted by the
  square of their distance from the plain centroid, at (193.6, 188.7). That
  is 14 um from the point that minimizes the largest Manhattan distance to
  a register (180.4, 187.8), and 68 um east of run 028's tap, so the trunk
  grows from 320 to 375 um.
- The trunk is INVx13, INVx13, BUFx16f and a BUFx24 tap, SLVT, one every
  125 um, on M6 and M7 at 0.544 um. On a line of 13.3 ohm/um and
  0.13 fF/um, a stage drives about 23 fF, where INVx13 takes 13 to 16 ps
  and BUFx16f 25 to 27 ps (BUFx24 is slower still at that load). With about
  15 ps a stage the best span is near 131 um.

Trials
------

Each trial rebuilt the tree on run 028's placement, and was routed and
extracted as above after detailed routing, ahead of the ECO stage.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk
     - builder's latency
     - clock report, insertion
     - trunk and tap
   * - run 028
     - four BUFx16f, 320 um, tapered
     - 352.8 to 391.3 ps
     - 360.6 to 399.9 ps, skew 39.4 ps
     - 137.3 ps
   * - 1
     - two BUFx24, one 375 um span
     - 390.0 to 423.9 ps
     - 383.7 to 424.3 ps, skew 40.6 ps
     - 197.4 ps
   * - 2
     - four BUFx24, 125 um spans
     - 363.8 to 397.3 ps
     - 359.5 to 397.7 ps, skew 38.1 ps
     - 175.0 ps
   * - 3
     - four INVx13
     - 363.0 to 405.4 ps
     - 363.2 to 414.7 ps, skew 51.5 ps
     - 147.2 ps
   * - run 029
     - INVx13, INVx13, BUFx16f, BUFx24 tap
     - 353.5 to 387.0 ps
     - 348.2 to 390.2 ps, skew 42.0 ps
     - 163.7 ps

Trial 1 showed that the measure does not see the width (112 ps in the
375 um wire). Trial 2 brought the tree below the tap from 263 to 223 ps,
with the gate copies and the wire estimate, but its BUFx24 stages took 28
to 40 ps each. In trial 3 the inverter trunk saved 28 ps, but the builder
put a root buffer of its own behind the inverter tap, as it had behind run
028's BUFx16f tap and as it did again in a whole layout with a BUFx16f tap
(builder's latency 376.4 to 407.6 ps; that layout was not extracted).
Behind a BUFx24 tap it drives the first level directly. Run 029 keeps the
inverter pair and puts a BUFx24 at the tap.

Trial 3 also showed a trap: with the trunk's cells and nets under one name
(``clk_trunk_1`` for both), the SPEF reader found no parasitics for those
nets and the trunk was timed without wire (insertion 253.5 to 304.8 ps).
The clock report failed it ("8 clock nets have no parasitics"), as it
should. The trunk's nets are now named ``clk_trunk_N_out``.

Run 029
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 028
     - run 029
   * - insertion min / mean / max (clock report)
     - 360.6 / 375.5 / 399.9 ps
     - 348.2 / 365.7 / 390.2 ps
   * - skew
     - 39.4 ps
     - 42.0 ps
   * - port registers from the mean (230)
     - -8.0 to +10.7 ps
     - -14.1 to +10.1 ps
   * - latest path: trunk and tap
     - 137.3 ps (four stages)
     - 163.7 ps (four stages)
   * - latest path: levels to the leaf
     - 262.6 ps (seven levels, no gate)
     - 187.8 ps (four levels to a gate)
   * - latest path: gate
     - none
     - 19.2 ps (ICGx1)
   * - latest path: levels behind the gate
     - none
     - 19.5 ps (one level)
   * - clock buffers (builder's, trunk, memories)
     - 1,215
     - 1,714
   * - clock gates and copies
     - 526
     - 1,019
   * - hold buffers at the clock tree / in the final layout
     - 3,584 / 8,229
     - 4,431 / 9,192
   * - WNS at placement, ideal clocks
     - -56.6 ps
     - -56.6 ps
   * - WNS / worst hold after the tree (flow's estimate)
     - -108.5 / +16.7 ps
     - -87.9 / +17.2 ps
   * - global route overflow, detailed route violations
     - 415 tracks, 0
     - 460 tracks, 0

Run 029's latest register is ``u_win_out.g_entry[11].entry_beat[848]``,
behind gate copy 35 of its entry at (263, 257). Its path leaves the tap
northward for 113 um, comes 60 um back south and reaches the gate over a
41 um leaf wire. The earliest register (``u_src_ring.match_rows[6]``) is
42 ps ahead of it. The figures after the tree are the flow's placement
estimates (``make place-report``), run 028's read with the same scripts.
The ECO stage's own figures are WNS +25.0 to -22.1 ps and hold -38.7 to
+4.7 ps.

On sign-off's own SS parasitics of run 029 (``signoff run signoff/rse.toml
--only parasitics -D build=build/flow029``, whose SS SPEF equals ours but
for the date line) the clock report (``flow/clock_report.tcl`` with
``SPEF=``, as ``make clock-report CLOCK_STAGE=6_final`` runs it) reads the
same:

.. code-block:: text

   clock_report: clk: 30823 register clock pins, insertion min 348.2 mean 365.7 max 390.2 ps, skew 42.0 ps
   clock_report: FAIL clk: insertion delay 390.2 ps over 380 ps
   clock_report: ok   clk: skew 42.0 ps within 60 ps
   clock_report: ok   clk: 230 port registers within 30 ps of the mean (-14.1 to +10.1 ps)

What limits it
--------------

Run 029 still misses 380 ps, by about 10 ps. Three limits remain.

- The trunk. The pin is at the southwest corner, and the register mass
  lies to the northeast, so the trunk is 320 to 375 um long. Extracted as a
  minimum-width line it costs about 0.4 ps/um with its stages, with
  inverters too, and 164 ps reach the tap's output. A wider wire has less
  resistance, but the extraction rules have no entry for it.
- The tree's depth and detours. Five stages and 227 ps follow the tap on
  the latest path (223 ps in trial 2, 263 ps in run 028), and the
  builder's clusters send it 113 um away from its gate and back.
- Skew on top of the mean. The latest register is 24.5 ps above the mean.
  The tree builder reserves most of the 45 ps limit for skew that it
  spends on purpose, and the extracted skew is 38 to 52 ps in every trial.

A tighter skew limit does not help. A whole layout of run 029's scripts
with ``-max_skew 30`` (was 45) gave a builder's skew of 26.7 ps but a
latency of 377.3 to 404.0 ps with paths 9 to 12 deep, and it was stopped in
detailed routing without extraction.

Not tried here: a clock pin nearer the register mass (the pin order is the
floorplan's) and a pre-built H-tree of strong buffers to four quadrant
taps. Sign-off's DRC and the rest of its checks were not run on run 029.

After the refill correction
---------------------------

The refill logic was then corrected at the cause of the fault that the
directed run ``flush_reset`` found (commit 92e9b71), and synthesis of the
corrected RTL gives 92,674 cells where 1208f14 gave 91,675. We laid the new
netlist out twice with the same flow, once with run 029's tree (run 034) and
once with run 028's (run 035), both at 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - clk insertion at SS
     - skew
     - setup SS, flow's extraction
     - hold FF, flow's extraction
   * - 034
     - run 029's
     - 361.9 to 408.5 ps (sign-off's SS parasitics)
     - 46.5 ps
     - +9.8 ps
     - +7.0 ps
   * - 035
     - run 028's
     - 360.4 to 402.5 ps (the flow's extraction, which read run 028's tree
       4 ps later than sign-off's)
     - 42.1 ps
     - +8.3 ps
     - +6.5 ps

On the corrected netlist run 029's tree is no longer the better one: its
latest register is 6 ps later and its skew 4 ps larger, so the 10 ps that it
gained on run 028's placement lay within the spread that a new netlist
brings. The flow's own extraction does not see the wide trunk as sign-off
does (it read run 034's tree 393.4 to 440.2 ps, 32 ps above sign-off's), so
run 035's figure stands until sign-off reads it. The hand-off layout keeps
run 028's tree scripts, and run 029's changes stay in this record and in the
history of flow/cts_pre.tcl.

The insertion limit is missed after three recorded attempts (runs 025 to
028, run 029, and this comparison). What limits it is the trunk from the
clock pin at the southwest corner to a tap near the middle of the core (137
to 164 ps at SS, extracted at the kit's one width a layer however wide the
wire is drawn) and four to five levels of tree behind the tap.

A try with setup repair aiming 10 ps above zero after the tree and hold
repair 2 ps above zero in the ECO stage (run 033) came out at -55.9 ps at SS
from fs_req_ready into the refill request buffer, through four hold buffers,
where runs 034 and 035 with both margins at zero met setup; both margins stay
at zero.
