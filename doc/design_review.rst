Row-synchronization engine: design review
=========================================

Before design work began, the architecture plan was worked through case by
case against the requirements and the kit's views. The cases covered ordinary
operation, limits and mode changes, and the area, pin, timing, clock and power
budgets. Each row below is a case that fails under the plan as first written,
with the fix that the specification now carries and the test or run that
covers it. A serious case loses or corrupts data, deadlocks or misses a target
of the requirements. A minor one would have cost a layout iteration or some
throughput.

Testbench runs are described here by what they do. Their run names are given
with the testbench.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block row 134 of a 2160-row picture has no rows below it, so
       R = min(40, rows below) = 0, under the floor of 16. Its hints and
       windows never issue, its rows are never released and the next picture
       never enters. A picture without reference and without sibling tokens
       stalls at block row 0 in the same way.
     - serious
     - Rows below the picture count as present once the sibling has reported
       the last row, so R stays 40. A configuration flag marks a picture
       without reference, which gets zero-vector hints and error beats
       without waiting.
     - testbench run over the last block rows of a full-height picture,
       and a testbench run of a picture without reference
   * - R2
     - With the ring slot at row mod 19, rows 0 to 2 of the next picture
       overwrite rows 2147 to 2149 while they are read, because
       2160 mod 19 = 13. A vector store half chosen by block-row parity puts
       block row 134 and block row 0 of the next picture in the same half.
     - serious
     - The slot comes from a row count that carries on across pictures, and
       the vector store half toggles with every block row written.
     - testbench run of two consecutive 2160-row pictures, and the message
       model
   * - R3
     - A 32 by 32 window is 16 rows taller than its block. At R = 40 the
       centred window of a +40 candidate needs rows to B + 63, and the band
       ends at B + 55. At R = 16 a +16 candidate needs rows to B + 39 with
       only B + 31 present. Extreme hints only ever get error beats or stall.
     - serious
     - The hint unit clamps each candidate to plus or minus R rows and 96
       pixels and moves its window inward until it lies inside the rows and
       columns present and inside the picture.
     - testbench runs with candidates at the range edges, at R = 40 and at
       R = 16
   * - R4
     - A request that needs columns c + 5 and c + 6 (mvx = +160 on the right
       block of pair c) waits in the in-order queue for columns that load
       only after the encoder leaves pair c, which it cannot do while the
       request waits.
     - serious
     - A request waits only for rows that the sibling has yet to report
       inside the band and for the column being refilled. Any other request
       outside the rows and columns held gets an error beat.
     - message model (deadlock), and a testbench run of out-of-band requests
   * - R5
     - With a 10-beat output buffer, window 1 still holds five beats at
       edge 7, so window 2 is granted at edge 8 and a window takes 7 cycles,
       or 8 with a registered credit.
     - serious
     - The depth covers the whole credit loop, ceil(32 / LANES) + 6 beats,
       12 at six lanes, plus one for each reserve stage used.
     - workload run printing ``window_cycles``, and its goal
   * - R6
     - After a lone core reset in mid-refill, the frame store sends the rest
       of the old response, which the new refill logic takes for its first
       request. The decoder resumes mid-row and the packer is one beat off.
       The in-band configuration and the sibling count are lost.
     - serious
     - After a core reset the engine drops luma up to a start of picture and
       records up to a configuration packet. Refill requests carry a tag that
       returns with the data. Sibling and released-row tokens carry absolute
       rows and a picture number.
     - testbench runs of a lone core reset in mid-refill and in mid-row
   * - R7
     - A synchronous reset acts only at the next edge, so for one cycle after
       the reset asserts a ready output is still 1, and an ``enc_rel_`` token
       or a refill beat is accepted and lost. A head register behind a clock
       gate that ``enc_win_ready`` holds off never sees a reset edge and
       offers a stale beat.
     - serious
     - Every valid and ready output is forced to 0 combinationally by the
       synchronized reset, and every clock-gate enable is forced on during
       reset.
     - testbench runs asserting each reset between edges with transfers
       pending, and the four-state reset simulation
   * - R8
     - Configuration packets were applied on arrival. The vector store takes
       the last block row of picture n while the hint unit still works on the
       one before, so up to 360 blocks are scaled with the next picture's
       distances.
     - serious
     - Each unit applies a packet when it reaches the first block of its
       picture.
     - testbench run of two pictures with different reference distances
   * - R9
     - With the clock trunk tapped near the east edge at (230, 190), the
       northwest source-ring registers are about 790 um of clock wire from
       the southwest pin, 420 to 470 ps at SS in LVT against 380 ps.
     - serious
     - The trunk runs on M6 and M7 to a tap at or southwest of the core
       centre, with an H-tree from there. The longest path is about 700 um,
       about 350 ps. As built, the tap is at (125.2, 203.3), 20 um west of
       the centre, behind four SLVT trunk buffers over 320 um, and each SRAM
       clock pin has its own buffer ahead of the tree, so that the builder
       balances the memories with the registers.
     - clock tree run with the project's insertion and skew script at SS. In
       run 028 the registers arrive at 360.6 to 399.9 ps (skew 39.4 ps) and
       the SRAM clock pins at 334.6 to 411.9 ps. The latest registers are
       now refill and scheduler registers, not the northwest ones, but the
       380 ps limit is still missed by 19.9 ps and stays open.
   * - R10
     - Every one of the 3,072 SRAM read bits reaches all six lanes, so about
       3,400 vertical wires cross any cut of the crossbar channel. A 35 um
       channel has 2,248 vertical tracks, and the outline left less than
       9 um more.
     - serious
     - The macros are rearranged (source ring flush west, logic above and
       below the reference array) for a channel of at least 60 um, and the
       crossbar may also spread over both bank columns on M5 and M7, with the
       straps kept to the macro edges.
     - first placement and global route, with the congestion map in the run
       record
   * - R11
     - The window wires were to cross column bank 1 on M5 to M7, but M5 and
       M7 are vertical in this kit.
     - minor
     - They cross on M6, the one horizontal signal layer free above the
       SRAMs.
     - global route of the first placement
   * - R12
     - In ``shift`` the scan ports had no delays, and the reset pins had no
       constraint in either mode, which leaves endpoints unconstrained.
     - minor
     - The scan ports get input and output delays in ``shift``. The reset
       pins are asynchronous inputs with a maximum delay to their
       synchronizers.
     - ``signoff run --early`` in both modes
   * - R13
     - At each block-row turn all eight slots hold the last columns of the
       old row, so pair 0 of the next row waits for about 768 refill beats,
       135 times a picture.
     - minor
     - During the last pairs of a block row the column ahead wraps to the
       first columns of the next block row's band.
     - workload run across a block-row turn
   * - R14
     - Utilization was to be judged at 59% on the placed design, where the
       clock tree, repair and taps add several points, so the base would
       read about 62% and the final drop about 64%.
     - minor
     - Utilization is counted on the netlist after synthesis and scan, before
       placement, and the routed figure is reported beside it.
     - the project's utilization script in CI

Second reading
--------------

A second reading of the plan, with the port list of the interface
specification, found six more cases. The fixes are in the interface
specification and in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - S1
     - A window that waits for sibling rows gets an error beat, or hangs,
       once those rows are reported, because the resident columns are not
       refilled with rows reported after they were loaded.
     - serious
     - Fixed. Newly reported rows are refilled into the resident columns
       before the column ahead, and a request waits while any of its rows in
       the band is not yet loaded (interface specification, Window requests,
       rule 6).
     - testbench run ``+test=range`` (a sibling that reports each band late,
       so windows wait for rows)
   * - S2
     - Nothing tells the engine when the encoder has finished a block pair,
       so the window moves on and overwrites columns that are still in use.
     - serious
     - Fixed. The ``enc_done`` token advances the window. It is accepted only
       while no window is queued or being read.
     - every testbench run: the encoder model takes hints into a queue ahead
       of its current pair (``+test=workload``, ``+test=stress``)
   * - S3
     - After a lone core reset, luma and records restart on different
       pictures.
     - serious
     - Fixed. The start-of-picture beat and the configuration packet carry
       the picture number, and the packet also carries the reference picture
       number, which goes out on refill requests. After a core reset the
       stream that is behind is dropped until the numbers agree.
     - testbench run ``+test=core_reset`` (core reset between a picture's
       first luma beat and its configuration packet)
   * - S4
     - After a lone decoder reset the decoder cannot know which row was
       dropped, so it cannot resume at the right row.
     - serious
     - Fixed without a resume port. A lone decoder reset keeps the crossing
       FIFOs and every accepted beat and record, and drops only the partial
       row, through an abort entry in the luma FIFO. The decoder resumes at
       the first row whose last beat it did not see accepted.
     - testbench run ``+test=dec_reset`` (decoder reset with the last beats
       of a row in the crossing)
   * - S5
     - Refill tags restart after a core reset, so data in flight from before
       the reset can be accepted as the answer to a new request.
     - serious
     - Fixed. After every core reset a flush request and its acknowledge
       come before the first refill, and every beat before the acknowledge
       is dropped.
     - testbench run ``+test=core_reset`` (refill outstanding across a core
       reset, with its data arriving after it); message model with core
       resets
   * - S6
     - A reset asserted asynchronously can change state that a lone reset
       must keep, such as a crossing pointer or a beat at its commit edge,
       inside its setup window.
     - serious, because it silently corrupts data that the specification
       promises to keep, although only for a reset near an edge
     - Fixed. Both resets are synchronized on assertion and on release in
       every domain they reach, and ``dec_rst_n`` reaches only the
       ``dec_clk`` domain. The FIFO write pointers are cleared only by the
       core reset's ``dec_clk`` copy, whose minimum length keeps the read
       side in reset throughout.
     - testbench runs ``+test=core_reset`` and ``+test=dec_reset`` (each
       reset asserted just before a commit edge); the crossings check of
       sign-off, not run yet because it needs the final netlist

Protocol models
---------------

The Murphi models (see the specification, Protocol models) found two more
cases in the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - M1
     - Two core resets in quick succession. The first flush is still waiting
       for its acknowledge when the second reset comes, tags restart at 0,
       and the first flush's acknowledge ends the second flush, so a stale
       answer can later be taken for a new request.
     - serious
     - Fixed in the interface specification. When the frame store takes a
       flush it drops every response it still holds for the engine, earlier
       acknowledges included. The frozen RTL's refill logic had the same
       fault and was corrected, so its wait for the acknowledge now starts
       when the frame store takes the flush.
     - message model with core resets, and the testbench run
       ``flush_reset`` (run 029), which fails on the frozen RTL and passes
       on the corrected one.
   * - M2
     - With word column ``c`` in slot ``c mod 8``, the next block row's
       first columns map onto slots still in use whenever the width in word
       columns is not a multiple of 8 (at W = 1920, column 0 of the next row
       and column 56 of this one).
     - minor
     - The refill logic takes a next-row column only into a slot that no
       current column holds, so nothing is overwritten. The row turn then
       waits longer at such widths. Counting columns on across block rows
       (slot ``(b x Wc + c) mod 8``) would remove the wait and is left for
       a later revision.
     - G-stage model (the seeded plan map fails it), and the testbench run
       ``row_turn``, which checks windows on both sides of every row turn at
       W = 1920 and 1440 against the reference model and passes (run 029).

Final drop
----------

The specification and interface of the final drop were read against the
requirements and the base RTL's widths before its RTL was written. The
cases below were then tried on the patched RTL, or on the drop's layout
(run 038 for the figures of both revisions). The directed hint test is the
testbench ``tb/hint_unit_tb.sv`` that ``eco/hint_tb.patch`` adds. Its
mutants are the patches in ``eco/mutants/``, and ``make final-hint-mutants``
checks that each of them fails it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - D1
     - A backward-predicted block with the second-list x at -8192, the
       14-bit minimum. Negated in 14 bits it stays -8192, so the candidate
       comes out at -96 where +96 is meant, its window lands 192 pixels off,
       and a genuine -96 candidate then drops it as a duplicate. The same
       holds for y.
     - serious
     - Fixed. The vector is negated into 15 bits, so -8192 becomes +8192,
       and the 27-bit product holds 8192 x 4095 without saturation
       (interface specification, Second-list candidates).
     - directed hint test, blocks with second-list vectors at -8192 and
       8191 on both axes. With negation in 14 bits (mutant
       ``negate_in_14_bits``) those blocks give two hints in place of three.
   * - D2
     - The base's floorplan database holds the base netlist. A drop layout
       that opens it and goes on lays out the base, and equivalence then
       fails against the patched RTL, or passes against the base RTL without
       second-list hints. Only pins and macros were to be compared, so a
       changed grid would pass.
     - serious
     - The drop's layout reads the drop's own netlist and restores die,
       rows, tracks, pins, fixed macros and the grid's special nets from the
       base, and the compare script covers straps and vias as well as pins
       and macros (specification, Layout of the drop). The premise was
       checked: the base netlist against the patched RTL is not equivalent,
       with the first difference at ``enc_hint_last``. Built: ``make final
       REVISION=final`` reads the base's floorplan DEF without its cells and
       nets, and with the base netlist as a stand-in the restored floorplan
       matched run 028's in pins, memories, 150,186 supply wires, rows,
       tracks and taps.
     - equivalence of the drop's final netlist with the patched RTL; the
       compare script and its bad input
   * - D3
     - The drop keeps the base's clock trunk and tree. With the base at
       360.6 to 399.9 ps of insertion delay against 380 ps (run 028), the
       drop lands near 400 ps too, and the target is missed in both
       revisions.
     - serious
     - Still open, and listed for each revision. The drop is built on the
       base's clock scripts, so it gets whatever the base's tree gets.
       Three attempts with a structure of their own did not bring the
       base under 380 ps (runs 025 to 028, run 029 with runs 034 and 035,
       and run 039's distribution to eight taps, cases C1 to C4 below).
       Runs 038 and 040 measured both on sign-off's SS parasitics: the base
       at 364.5 to 406.2 ps and the drop at 358.4 to 405.3 ps (rows
       ``rse_clk_insertion`` and ``rse_final_clk_insertion`` of
       ``signoff/pending``); both pass every check of their whole sign-off
       runs.
     - the clock report on both revisions
   * - D4
     - Negating before scaling and scaling before negating round
       differently. At ``scale_l1`` = 256 a second-list x of +2 gives
       (-512 + 512) >>> 10 = 0 one way, a duplicate of the zero vector that
       is skipped, and -1 the other way. A model and the RTL could each
       pick one.
     - minor
     - Fixed in the interface specification, which gives the formula with
       its widths, negation before the product, the rounding, the order
       after the base list, the cap of 8 and the zero-vector rule, with
       worked examples.
     - directed hint test, the six-hint example and a block with
       second-list x of +2 and -2. Scaling first (mutant
       ``scale_then_negate``) fails both.
   * - D5
     - The candidate count is 3 bits with a cap of 6. With a cap of 8 the
       eighth candidate wraps the count to 0 and the list is lost.
     - minor
     - Fixed. The count is 4 bits with a cap of 8, and a second count
       stops the second list at two candidates. The port's index stays
       3 bits. With a 3-bit count (mutant ``count_in_3_bits``) the block
       never ends, its beats run past index 7 without a last flag, and the
       hint unit's assertion on an empty list fails.
     - directed hint test, the eight-hint example and every block of its
       random pictures with eight candidates
   * - D6
     - The drop's utilization in the specification (59.8%, 20,818 um2 of
       cells allowed) was worked on the planned core of 109,760 um2, not on
       the frozen one.
     - minor
     - Fixed. On the frozen core of 115,182 um2 the limit of 64% allows
       24,288 um2 of cells. The drop's netlist reads 59.28% after scan on
       the frozen core (layout check of the drop's floorplan, RTL of commit
       92e9b71 with the patch).
     - synthesis of the drop; the layout check on the drop's floorplan

Clock distribution
------------------

The plan for a pre-built clock distribution to a few taps (run 039) was read
against the requirements and the measured stage delays before it was
built. The cases below were then checked on the trials of run 039, all on
run 038's placement of the base and sign-off's SS extraction.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - C1
     - The distribution to the taps priced as one straight line. With 16
       taps every path passes four buffered splits, which at 22.5 ps a
       stage and 0.21 ps/um of wire costs 145 ps, not 105 ps, and the
       insertion delay comes to about 390 ps.
     - serious
     - Taken. The structure has eight taps and three splits, the last
       split buffers being the taps, and its budget is priced stage by
       stage from measured delays (run 039, Bound and budget). Priced so,
       the northern taps come to about 380 to 410 ps, over the target
       before any balancing, and the trials confirmed it: 418.2 ps at
       best, 429.9 ps balanced.
     - run 039, trials t3 and t6
   * - C2
     - A branch point near the register centroid. The output buffer's
       flops pull the centroid east, the trunk grows to about 418 um and a
       northwest tap ends up 302 um further, about 393 ps.
     - serious
     - Not fixed. The branch point is computed from the tap places, at
       the median of the pin and the two first splits, and on run 038's
       placement it lies at (190, 97), 281 um from the pin. That keeps the
       trunk short, but the paths below it turn back: the branch point and
       the northern split at (190, 267) lie east of taps 0, 4 and 5, and
       the split at (221, 97) west of and north of tap 2. Measured from the
       stage places of t3 (the same construction run again on run 040's
       base placement, which is run 038's), the path to tap 5 is 594 um
       for 515 um of Manhattan distance, to tap 6 568 um for 481 um, to
       tap 4 551 um for 353 um, to tap 2 384 um for 276 um and to tap 0
       378 um for 192 um; only taps 1, 3 and 7 (302, 405 and 525 um) have
       paths as long as their distance. An earlier version of this row
       said that no path turns back and that the longest path is 525 um;
       both were wrong. The stations of run 041 keep every buffer inside
       the box between its parent and its taps (case E1 below).
     - run 039, trial t3; path lengths from t3's stage places (run 041
       record, Trials)
   * - C3
     - Local trees of different depth. Matching tap arrivals alone leaves
       the large groups one level later than the small ones, so skew
       reaches about 67 ps and the port registers of the small groups
       arrive 30 to 40 ps ahead of the mean.
     - serious
     - Confirmed, though by place rather than size. With tap arrivals
       matched to within 33 ps, the northern local trees took 118 to
       141 ps and the southern ones 96 to 106 ps, and skew was 87.1 ps with
       92 port registers beyond 30 ps (t3). Balancing on tap arrival plus
       each tap's mean register latency after the tree
       (``flow/clock_balance.tcl``) brought skew to 48.1 ps and the port
       registers within -18.0 to +8.5 ps (t6), at the price of the
       insertion delay.
     - run 039, trials t3 and t6 (clock report, tap lines)
   * - C4
     - Delay cells at FF. A tap near the branch point matched by about
       90 ps of delay cells at SS leads by about 15 ps at FF, so transfers
       and shift hops between the near and far taps turn hold-critical.
     - minor
     - Avoided. Early taps get whole BUFx16f stages, never delay cells, so
       the matching scales with the rest of the tree across corners. The
       split pairs follow the groups' bisection. In t3 the northern taps of
       the channel and of the east strip share a split (taps 6 and 7), and
       the southern channel tap shares one with the tap between the ring
       and the vector store (taps 0 and 1). At FF
       the southern taps' lead over the northern ones is 15% of the
       northern delay against 12% at SS (t3), so the early taps stay
       early and do not overtake.
     - run 039, trial t3 at FF (clock report with CORNER=FF)

Clock distribution by stations
------------------------------

The plan for the fourth structure, stations on shortest paths (run 041),
was read with the measured stages of run 039 before it was built. The
cases below were then checked on the trials of run 041, on run 040's
saved placements of both revisions and sign-off's SS and FF extraction
after detailed routing, and on the whole sign-off runs of run 042.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - E1
     - A free-standing arborescence lets branches part wherever two taps'
       paths meet, which puts 11 or 12 stages on the northeast path.
     - serious
     - Taken. Branches part only at stations, which drive at most three,
       and every station lies in the box between its parent and its taps,
       so no path turns back. The northeast group's path (585 um in the
       base, 581 um in the final revision) has six stations and its tap.
       Stations stand 105 um apart along a path, but nearer where the taps'
       corner is nearer or no free place lies on the diagonal: near the
       pin, where the vector store's memories leave only two strips of
       rows, spans of 18 to 66 um occur, and on early taps' paths they
       stand in for matching stages. The script prints the priced worst
       path before building anything; run 039's cells price the latest
       register at 323.2 ps (base) and 328.8 ps (final revision), under
       the 360 ps gate. On extracted wires the stations took 20 to 31 ps
       in the cell and 11 to 33 ps in the wire, more than run 039's 8 to
       9 ps, because a station's two or three branches load one driver
       (trial s3); the stations are chosen since trial s5 with those
       measured figures.
     - run 041, price in the clock tree stage's log; clock report's latest
       path by stage
   * - E2
     - A southern and a northern tap part near the pin, so register pairs
       across them lose common-path credit (about 6 ps net at a 340 ps
       mean against +12.1 and +10.0 ps of signed-off setup).
     - serious
     - Confirmed, and met. On trial s6 the credit of the refill-slot to
       scheduler paths fell from 20.8 ps (run 038's tree) to 3.8 ps in the
       base and from 19.0 to 8.7 ps in the final revision, and that of the
       paths into the refill logic from 26.3 to 3.8 ps and from 43.3 to
       8.7 ps; the hint unit's went from 39.1 to 42.0 ps (base) and from
       32.4 to 3.8 ps (final revision). The earlier clock makes up for it:
       those paths' slack stayed 21.9 to 47.5 ps. After the ECO stage,
       sign-off's setup at SS and hold at FF pass in both modes: +11.0 and
       +8.2 ps in the base (run 042's whole run), +17.5 and +5.8 ps in the final
       revision (its release run).
     - ``flow/clock_credit.tcl`` on t0 and s6; sign-off's timing groups in
       run 042
   * - E3
     - A tap that moves a few microns can add a station, and the final
       revision's placement differs from the base's.
     - serious
     - Taken. Every trial ran on both revisions' saved placements of run
       040, and each revision has its own matching stages, set from its
       own extraction. The final revision's tree differs (42 taps, 39
       stations, against 41 and 46) and reads 354.1 ps at the latest
       register against the base's 363.4 ps in trial s6.
     - run 041, trials s3 to s6 of both revisions
   * - E4
     - Spans priced at 0.09 ps/um, and the double width taken as a gain.
     - minor
     - Taken. The price takes each stage at its own span and branch count.
       The double width and spacing were dropped from the stations'
       wires after trial s4, where the router took a 34 um detour on a
       single 105 um branch to keep that spacing (24.2 ps of wire against
       14 ps for a straight one); sign-off extracts one width either way.
     - run 041, trials s4 and s5 (stage report)


Power recovery
--------------

The plan for release 1.3 was read against release 1.2's whole sign-off run
(run 043, whose power and activity folders price every measure in
``runs/043-power-price.rst``) before anything was built. The cases below
were then checked on the routed trials of run 044, each judged by sign-off's
power, slack and clocks groups on its own folder. P5 and P6 were found by
the release's first whole sign-off (run 045) and a trial after it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 36 20

   * - id
     - failing case
     - severity
     - outcome and fix
     - covered by
   * - P1
     - The flow swaps every kit gate to ICGx4 (48 to 52 ps into a macro's
       pin, about 394 ps at the latest pin), and puts its memory buffer on
       the macro's clock net and reconnects it to the tap, so the macro
       stays on the ungated clock.
     - serious
     - Taken. The gate that drives a macro's clock pin is kept out of the
       gate swap and the gate copies, becomes an ICGx8DC at the free point
       nearest the pin in place of the memory buffer, hangs from the tap,
       and is held with its pin wire, so nothing is sized or buffered
       between gate and pin. Priced before layout at 29.4 to 40.4 ps into
       the pin, within -1.2 to +3.0 ps of the buffer; latest gated memory
       pin 371.2 ps (base) and 357.2 ps (final revision), where an ICGx4
       would give 403.5 ps. The flow's clock report now fails a memory pin
       over 380 ps; on the committed defaults (trial p6 of run 044) the
       latest memory pin reads 349.5 ps (base) and 367.4 ps (final
       revision) at SS.
     - run 043 price (memory table); run 044 clock reports; sign-off's
       clocks and power groups
   * - P2
     - Address and write-data registers loaded by the registered chip
       enable change only at the access edge itself, so the macro would
       sample the previous access's address.
     - serious
     - Taken: the measure is dropped. The macros' pins are worth about
       6 mW in all, and the registers would add about 5,900 scan flops.
       The macros' address and data pins are driven as in release 1.2.
     - none needed
   * - P3
     - A gated register group's enable must settle a gate's setup before a
       clock that arrives about 30 ps ahead of its registers; the base's
       worst path (``fs_req_ready`` to ``u_ref_fill.out_head``) would miss
       by 10 to 25 ps.
     - serious
     - Taken. A group is gated only where it has 16 flops or more on one
       enable and the enable path has at least 60 ps of slack at SS in run
       043 (found by structure, 4,863 flops in 62 groups in the base). Left
       out: ``out_head`` (27.0 ps), the source ring's port and spare
       registers (``enc_src_ready`` in the same cycle), the decoder
       ingress (its valid inputs), the hint unit (edited by the final
       drop's patch) and fields under 16 flops. The RTL gates 5,265 enable
       flops behind 58 new gates. Sign-off's slack group times every gate's
       enable: no gating check misses on the trials, and the worst misses
       of trials p2 and p3 are data paths of the hint unit, not gates.
     - run 043 price (register table); run 044, sign-off's slack group
   * - P4
     - The plan gave the memories' 210 mW as clock, leakage and 112 mW of
       pins, and a standard-cell share of 65 mW with no shown path.
     - serious
     - Taken. The accounting is corrected (106 mW fixed, 94.8 mW of
       clock edges, 3.2 mW leakage, about 6 mW pins); the goal is 70 mW of
       standard cells and 220 mW in all, and each measure is priced from
       the instance report before it is built. Priced: 66.1 mW (base) and
       69.3 mW (final revision) with every measure; built (trial p6 of run
       044): 68.55 and 68.49 mW of standard cells, 204.23 and 204.44 mW
       in all. The setup margin that p1 to p3 showed to be needed costs
       about 1.6 mW; the stations' tree above the gate copies and leaf
       buffers (11.1 mW in the base) is what remains of their cost.
     - run 043 price (summary); run 044 power figures by trial
   * - P5
     - The ECO stage's leakage recovery gives an SLVT data cell its LVT
       twin on setup slack alone; a weaker driver of a long net can pass
       the 320 ps slew limit. The trials of run 044 ran sign-off's power,
       slack and clocks groups, not the electrical group.
     - serious
     - Found by run 045: the final revision's ``rebuffer4692/Y`` (bit 220
       of six reference banks' write data) read 327.9 ps at SS. Taken: a
       swap whose output slew passes 288 ps in the flow is undone (72 in
       the base, 47 in the final revision), commit 26e58cc.
     - run 045; trial s1 and run 046, sign-off's electrical group
   * - P6
     - The placement's timing repair can fold the buffer that the flow puts
       on every input port into the logic behind it, which sign-off's
       ``port_buffers`` item fails; no trial group of run 044 judged it.
     - serious
     - Found by trial s1's electrical group on the base (``enc_win_ready``
       into an AND3 and an AO21). Taken: the ECO stage gives every input
       that reaches a cell other than a buffer a BUFx3 of its own (commit
       836b074).
     - trial s2 (the base at 836b074, electrical 13 of 13); run 046
