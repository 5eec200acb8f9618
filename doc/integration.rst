Row-synchronization engine: integration notes
=============================================

The engine ``rse`` is handed to chip integration as one hard block of
290.412 by 406.62 um, placed beside its encoder core with the east edge facing
the core. It routes signals on M1 to M7 only, and its supply pins are
horizontal M8 straps across the whole core. The parent may route over it on M9
and nowhere else. What the block does at its ports is given in
*Row-synchronization engine: interface*, and how it is built in
*Row-synchronization engine: specification*. This page gives what the parent
needs to place, clock, power and time it.

The clock figures, the ``clk`` tree in the Liberty models, the abstract
timing, the static drop and the workload power come from run 050 (release
1.4: ``make signoff`` of both revisions from a fresh clone of commit
6e00516): its views were built with ``make views`` from each revision's
routed database in that clone and read back with ``make views-check``,
which passed (``runs/signoff-050/views_base.txt`` and ``views_final.txt``,
written by ``runs/view_figures.py``). The scan chain table keeps run 038's
figures (release 1.0), as its title says; run 050's sign-off figures are in
the README.
Where the revisions differ, both are given: the base and the final revision
(the final drop, *Row-synchronization engine: the final drop*). The final
revision keeps the base's outline, pins, memories and grid, so the pin map and
supply connections hold for both. Views are described under Views below.

Pins
----

Pins are placed on the die edge, on the layers below. Positions
are pin centres along the edge, in um from the southwest corner (y for the
west and east edges, x for the north and south edges). Buses alternate between
their two layers bit by bit. The full list, with each pin's layer and centre,
is ``rse_pins.txt`` among the views.

.. list-table:: Pin map, both revisions (``rse_pins.txt``)
   :header-rows: 1
   :widths: 9 44 12 20 15

   * - edge
     - ports
     - pins
     - layers
     - span (um)
   * - west
     - ``mv_data``, ``mv_ready``, ``mv_valid``
     - 130
     - M4, M6
     - 88.3 to 123.8
   * - west
     - ``dec_clk``
     - 1
     - M6
     - 123.9
   * - west
     - ``luma_tdata``, ``luma_tlast``, ``luma_tready``, ``luma_tuser``,
       ``luma_tvalid``
     - 92
     - M4, M6
     - 124.0 to 149.1
   * - north
     - ``sib_pic``, ``sib_ready``, ``sib_rows``, ``sib_valid``
     - 22
     - M5, M7
     - 112.5 to 131.3
   * - north
     - ``fs_req_*`` (request out)
     - 41
     - M5, M7
     - 132.2 to 160.8
   * - north
     - ``fs_tdata``, ``fs_tid``, ``fs_tlast``, ``fs_tready``, ``fs_tuser``,
       ``fs_tvalid`` (refill in)
     - 136
     - M5, M7
     - 161.5 to 258.0
   * - east
     - ``enc_src_*``
     - 131
     - M4, M6
     - 4.3 to 46.9
   * - east
     - ``enc_rel_*``
     - 22
     - M4, M6
     - 47.2 to 54.1
   * - east
     - ``enc_hint_*``
     - 51
     - M4, M6
     - 54.4 to 70.7
   * - east
     - ``enc_done_*``, ``enc_req_*``
     - 28
     - M4, M6
     - 71.1 to 79.9
   * - east
     - ``enc_win_data`` (1,280 bits), with ``enc_win_valid``, ``enc_win_ready``,
       ``enc_win_last``, ``enc_win_rows`` and ``enc_win_error`` in its middle
     - 1,287
     - M4, M6
     - 82.2 to 366.3 (handshake at 223.6 to 224.9)
   * - south
     - ``clk``
     - 1
     - M7
     - 5.0
   * - south
     - ``rst_n``, ``dec_rst_n``, ``scan_en``, ``test_mode``
     - 4
     - M5, M7
     - 23.1 to 29.1
   * - south
     - ``scan_in`` (M5) and ``scan_out`` (M7), interleaved
     - 64
     - M5, M7
     - 34.0 to 284.4

Each port has a register within a few microns of its pin (the
specification, Ports and budgets), so the block's part of every port path is
short and fixed. Valid and ready outputs pass one gate after their register,
which holds them low in reset.

Clock
-----

``clk`` enters on the south edge 5.0 um from the southwest corner, where the
encoder core's clock spine is expected. Inside, a distribution of BUFx16f
stations on M6 and M7, one about every 105 um along shortest paths from the
pin, reaches 41 taps (base) or 42 (final revision), each a BUFx24 in the
middle of its group of registers, with whole matching stages in front of the
early taps; below each tap one buffer level drives the clock-gate copies and
leaf buffers, so every register is three cells below its tap
(``runs/041-clock-stations.rst``). It serves the 30,823 ``clk`` registers and
the 25 memories. Each memory's clock passes a clock gate of its own (an
ICGx8DC beside the pin, enabled by the memory's chip enable and opened by
``scan_en``), and 58 gates in the RTL stop 5,265 enable flops' clocks
while they hold; both count in the figures below. ``dec_clk`` enters on the west edge between the two decoder
streams and drives a small tree of its own.

The port budgets of the specification count from the mean clock arrival at our
registers, so the encoder core should see its own clock edge at the same time
as our mean. That is the insertion delay to balance against. By the project's
clock report with sign-off's parasitics (``make clock-report
CLOCK_STAGE=6_final``, run 050):

.. list-table:: ``clk`` insertion delay at SS, run 050 (clock report)
   :header-rows: 1

   * - revision and sinks
     - earliest
     - mean
     - latest
   * - base, 30,826 register clock pins
     - 313.8 ps
     - 347.5 ps
     - 374.8 ps
   * - base, 25 memories
     - 331.6 ps
     -
     - 366.2 ps
   * - final, 31,101 register clock pins
     - 326.8 ps
     - 353.1 ps
     - 376.6 ps
   * - final, 25 memories
     - 342.9 ps
     -
     - 357.6 ps

These are late arrivals with the constraints' 5% derate, within the
specification's 380 ps. Skew over every sink, registers and memories, is
61.0 ps in the base, 1.0 ps over the specification's 60 ps and listed as
open, and 49.8 ps in the final revision. The base's earliest sink is the
core reset's second flop, clocked a leaf buffer early; without it the base
reads 52.8 ps. ``dec_clk`` reaches its 2,477 registers at 111.8 to 121.3 ps
(base) and 112.1 to 125.6 ps (final).

The Liberty models carry the tree as clock tree path tables on the clock pin.
At the smallest input slew they give the following. The tables carry no
derate, which is why the latest path at SS (343.3 ps for the base) sits about
8% under the clock report's 374.8 ps: 5% is the derate, and the other 14 ps
lie between the views' extraction and sign-off's, which the clock report
reads, and the input slew; the two were not separated here. Only
``minimum_period`` includes the constraints' derates. The figures
were read from the models of run 050 that ``make views`` wrote.

.. list-table:: ``clk`` tree in the Liberty models of run 050 (rise, smallest input slew)
   :header-rows: 1

   * - revision, corner
     - min_clock_tree_path
     - max_clock_tree_path
     - minimum_period
   * - base, SS
     - 275.3 ps
     - 343.3 ps
     - 710.9 ps
   * - base, TT
     - 223.8 ps
     - 279.6 ps
     - 614.3 ps
   * - base, FF
     - 188.1 ps
     - 247.2 ps
     - 584.4 ps
   * - final, SS
     - 283.9 ps
     - 351.6 ps
     - 706.0 ps
   * - final, TT
     - 227.9 ps
     - 279.9 ps
     - 600.9 ps
   * - final, FF
     - 195.0 ps
     - 246.4 ps
     - 574.9 ps

A parent flow that balances its own tree against the model will therefore aim
at these values and apply its own derates on top. We suggest balancing the
encoder core's registers to our mean arrival at SS: 347.5 ps for the base and
353.1 ps for the final revision with the 5% derate (about 331 ps and 336 ps
without it). The final revision's clock arrives about 6 ps later on
average, so a parent that takes it in place of the base should balance
against its own figure.

Resets
------

Both resets are active low and asynchronous to both clocks. Each is
synchronized on assertion and on release by two plain flops in every domain
that it reaches, so the parent may drive them from any clock or none. The
ports of the ``clk`` domain are gated by the core reset itself, so they
close and open on the same edge as the logic behind them. They are
constrained only by a maximum delay of one period to the synchronizers. The
interface specification gives their full behaviour and the resume rules for
the decoder.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 40 22 24

   * - reset
     - alone, it clears
     - ports held off
     - minimum length
   * - ``dec_rst_n``
     - the decoder-side input logic, and keeps every accepted beat and record,
       the FIFOs, the source ring, the vector store and all counts
     - ``luma_tready``, ``mv_ready``
     - 16 cycles of the slower running clock: 14.6 ns in functional operation
       (16 x 909 ps), 64 ns in shift
   * - ``rst_n``
     - all core state, both crossing FIFOs and the decoder-side logic
     - every valid and ready output
     - the same

A port can still transfer at the first two edges of its clock after its reset
falls, or at the first three when the reset falls inside the setup window of
an edge. It can transfer again from the third edge after the reset rises, or
the fourth in the same case. With
``test_mode`` at 1 the synchronizers are bypassed, so that the tester drives
the reset directly.

Scan
----

Scan is for ATE shift only. ``scan_en`` selects shift and enables every clock
gate through its test enable, and ``test_mode`` bypasses the reset
synchronizers. In functional operation the parent must tie both to 0. Shift runs both clocks at
250 MHz (4.0 ns), and the scan ports are budgeted a quarter of that period
outside the block.

.. list-table:: Scan chains of run 038 (the stitch's chain list)
   :header-rows: 1

   * - revision
     - chains
     - clock
     - flops a chain
     - inverting
   * - both
     - 0 and 1
     - ``dec_clk``
     - 824
     - no
   * - both
     - 2
     - ``dec_clk``
     - 825
     - yes
   * - base
     - 11 of 3 to 31
     - ``clk``
     - 1,062
     - no
   * - base
     - 18 of 3 to 31
     - ``clk``
     - 1,063
     - yes
   * - final
     - 26 of 3 to 31
     - ``clk``
     - 1,072
     - no
   * - final
     - 3 of 3 to 31
     - ``clk``
     - 1,073
     - yes

Which chains invert is listed chain by chain in the stitch's table
(``scan_chains.txt`` among each build's results); it differs between the
revisions, since the final revision's netlist is stitched anew.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan flops have
only an inverted output, so a chain with an odd number of inversions delivers
the complement of what was shifted in, and the pattern generator must know
which chains do. The shift simulation of all 32 chains passes on the final
netlist of each revision (``make scan-shift``, run 050, and in CI). The 6 flops of the three reset
synchronizers are left out of the chains.

Power
-----

The block has one supply, 0.63 V at SS. Its pins are 75 horizontal straps on
M8, each 1.6 um wide and running the whole core width from x = 2.052 to
288.36 um: 37 for ``VDD`` with centres at y = 6.76 + 10.8 k um and 38 for
``VSS`` at y = 4.16 + 10.8 k um, so each ``VDD`` strap sits 1 um above a
``VSS`` strap. The parent's grid must connect from M9 with V8 vias onto these
straps, ideally on every strap and at several points along each, because the
block's own analysis assumed every strap held at the supply along its whole
length.

The requirements allow a static drop of 3% per rail, and in a hierarchy the
levels' drops add. The block's own drop, measured by sign-off with its M8 pins
as ideal sources and the specification's memory powers, is:

.. list-table:: Static drop at SS, run 050 (sign-off)
   :header-rows: 1

   * - revision and rail
     - block's own drop
     - left for the parent's grid within 3% (18.9 mV)
   * - base, ``VDD``
     - 2.00% (12.6 mV)
     - 1.00% (6.3 mV)
   * - base, ``VSS``
     - 1.85% (11.7 mV)
     - 1.15% (7.2 mV)
   * - final, ``VDD``
     - 1.69% (10.6 mV)
     - 1.31% (8.3 mV)
   * - final, ``VSS``
     - 1.50% (9.5 mV)
     - 1.50% (9.4 mV)

In the base the worst drop on both rails lies at the clock tap
``clk_tap_16`` in the east of the south half (221.9, 106.1 um); in the
final revision it lies at the reference banks near the middle of the north
half (148.4, 295.6 um on ``VDD``, 241.7, 295.2 um on ``VSS``). Sign-off's
workload power at SS is 202.0 mW for the base and 204.3 mW for the final
revision, about 321 and 324 mA at 0.63 V. Of these, 106 mW is the
specification's fixed memory power, and 66.4 and 68.5 mW are the standard
cells. If the chip's budget for this block is divided differently, the parent must hold its own grid to what is left after
these figures.

Timing at the boundary
----------------------

The abstract was timed in a top that holds only the block, with both clocks
ideal at the block's pins and no outside delay (``make views-check``). The
figures are the block's own part of each port path:

.. list-table:: Abstract timing of run 050's views
   :header-rows: 1

   * - revision, corner
     - ``clk`` to output, latest
     - ``clk`` to output, earliest
     - input hold after the ``clk`` edge, largest
     - ``dec_clk`` to output, latest
   * - base, SS
     - 656.1 ps (``enc_win_data``)
     - 416.1 ps
     - 242.3 ps (``enc_src_ready``)
     - 364.6 ps (``luma_tready``)
   * - base, TT
     - 517.5 ps (``enc_req_ready``)
     - 323.9 ps
     - 206.0 ps (``fs_req_ready``)
     - 261.3 ps
   * - base, FF
     - 446.4 ps (``enc_req_ready``)
     - 269.1 ps
     - 187.8 ps (``fs_req_ready``)
     - 204.4 ps
   * - final, SS
     - 675.2 ps (``enc_src_data``)
     - 410.6 ps
     - 264.9 ps (``enc_src_ready``)
     - 351.2 ps (``luma_tready``)
   * - final, TT
     - 520.9 ps (``enc_win_data``)
     - 320.1 ps
     - 211.5 ps (``enc_src_ready``)
     - 250.0 ps
   * - final, FF
     - 441.2 ps (``enc_win_data``)
     - 271.0 ps
     - 185.1 ps (``fs_req_ready``)
     - 193.9 ps

All of these include the block's clock tree and carry no derate. For example,
with the encoder core clocked at our mean arrival (about 331 ps at SS without
derate for the base, 336 ps for the final revision), the latest output
reaches our pin about 325 ps (base) and 339 ps (final) after the core's edge,
within the 403.2 ps that the 285 ps budget leaves us, and an input must hold
only until about 89 ps and 71 ps before the core's edge, which any register in
the core does. The parent applies its own derates to these arcs, as for any
cell.

Flat timing of the views' netlist, SPEF and SDC in OpenROAD (``make
views-check``, run 050) reads a setup slack of -0.9 ps and a hold slack of
25.6 ps at SS in ``func`` for the base, and 5.5 ps and 22.9 ps for the
final revision, against sign-off's 2.2 ps and 25.3 ps, and 5.0 ps and
22.9 ps. The views' SPEF comes from the flow's extraction with the kit's
rules, which reads the base's setup 3.1 ps below sign-off's extraction and
the final revision's 0.5 ps above it; the base's miss on it is the open
item ``rse_routed_wns_func_SS`` of the README; on run 028 the same session with sign-off's SPEF in
its place came within 0.1 ps of sign-off.

The thinnest margin at the boundary is hold at FF on the input
``fs_req_ready`` into the refill logic's output head: +9.2 ps in the base,
the third worst hold path of the block, and at least +11.5 ps in the final
revision, where it is not among the ten worst (sign-off, run 050), against
the specification's minimum input delay for that port. A block timed flat in
its parent can read hold a few picoseconds worse than alone, so the parent
should hold ``fs_req_ready`` at or above its budget's minimum delay with
some margin of its own; the block keeps no more than these figures.

Figures on typical-only memory views
------------------------------------

The three memories have one typical view, which the flow, sign-off and these
views use at every corner under a 10% derate. The following therefore rest on
that view and are estimates:

- every arc through a memory in the TT and FF Liberty models, and the memory
  paths in their ``minimum_period``;
- hold at FF on every path that starts or ends at a memory (each memory
  input needs 50 ps after its clock edge in the view), where run 050's worst
  hold slack over all paths is 8.6 ps (base) and 8.0 ps (final);
- the memory clock pins' arrivals above, whose pin loads come from the same
  view.

The static drop uses the specification's fixed memory powers (6 mW for each
256x256, 4 mW for each 256x128, 3 mW for each 64x256), not a view, and is an
estimate in the same sense. The memories are empty cells in the GDS, so DRC
and LVS of the parent see only their LEF pins and obstructions.

Views
-----

``make views BUILD=build/NAME`` writes the views of a routed build from its
``6_final.odb`` and ``6_final.gds`` into ``build/NAME/views``, which is never
committed. Each kind of view and each Liberty corner is written in a session
of its own (``flow/views.tcl``), about two minutes in all with 4 threads.
``make views-check BUILD=build/NAME`` reads them back.

.. list-table:: Views
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``rse.gds``
     - a copy of the flow's GDS, top cell ``rse``
   * - ``rse.lef``
     - abstract: every signal pin, ``VDD`` and ``VSS`` as M8 pins, and
       M1 to M8 and the threshold layers obstructed over the whole block
   * - ``rse_SS.lib``, ``rse_TT.lib``, ``rse_FF.lib``
     - timing models (library ``rse_SS`` and so on, cell ``rse``), ps and fF,
       from the functional constraints without a driving cell on the clock
       ports
   * - ``rse.v``
     - netlist without taps, fill and other cells that have no signal pin
   * - ``rse_SS.spef``, ``rse_TT.spef``, ``rse_FF.spef``
     - parasitics of the routed block; the kit has one set of extraction
       rules, so the three files are the same extraction
   * - ``rse_func.sdc``, ``rse_shift.sdc``
     - the constraints of each mode as read on the routed block, in ps and fF,
       with port delays against the register that sits at the mean clock
       arrival (``-reference_pin``)
   * - ``rse_pins.txt``
     - each pin's edge, layer and centre

The Liberty models are written with the functional constraints, and their
clock ports carry no driving cell, because such a cell's delay could otherwise
enter every arc. For run 028 a model written with the driving cell came out
the same, so the precaution costs nothing here. The models leave out path
exceptions with ``-through`` or ``-to`` points. Here those are the bounds
between the two clocks, which lie inside the block and reach no port.

``make views-check`` reads each view back and fails on any of these:

- the GDS in KLayout must have one top cell named ``rse`` and no top-level
  shape past the die (``flow/views_gds.py``);
- the abstract and each corner's model, read in OpenROAD, must link into a top
  and time (``flow/views_check.tcl``), and the abstract must have ``VDD`` and
  ``VSS`` pins;
- the detailed router must find an access point on every pin of the abstract
  placed in such a top;
- the netlist with the SS parasitics and each mode's constraints must time,
  with parasitics on every net that has a load.

On run 050's views of both revisions every check passes (``make views
BUILD=build/flow`` and ``make views BUILD=build/final REVISION=final``, then
``make views-check`` on each). The GDS holds one top cell ``rse`` within the
die, and the three memories as cells without shapes; the abstract has 2,010
signal pins, one power and one ground pin, and every pin has an access
point. On run 028's views the GDS check had failed: its GDS carried the
placement regions of the port registers as two boxes on layer 32/0, one of
them 7.68 um below the die. Since commit 8bdb797 the final stage removes the
regions from the final database, and run 038's GDS carries no such box.

Each check was seen to fail on a bad input. An abstract written with the
default obstructions (shapes grown around the block's wiring) left
``enc_src_data[12]`` without an access point, which is why the views block
whole layers instead. An abstract without its ``VDD`` pin failed for the
missing power pin. A copy of the SPEF without one net (``*D_NET *500``)
failed with one loaded driver without parasitics. The GDS check fails on run
028's own GDS, as described above, and passes on a copy without layer 32/0.
The models' own timing was not given a bad input.

Not checked here: routing a parent against the abstract, and power analysis
of a parent grid.
