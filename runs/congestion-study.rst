Congestion study: the source ring's read path over the west reference column
===========================================================================

Global routing of run 023 asks for up to 145% of what detailed routing can
fill over column bank 0 of the reference array, near its pin edge, and the
detailed router names the wires over ``g_row_bank[3].g_col_bank[0]`` as the
cause. We took the global route of run 023 apart net by net (guides and pin
boxes, grouped by the registers and macro pins at both ends of each net's
logic cone) and then tried three floorplan changes from the same netlist
(floorplan, placement, clock tree and global route, 4 threads, the flow's own
settings). The runs are c0 to c3, with their logs under
``build/congestion_dev/cN/orfs/logs``.

Cause
-----

Over column bank 0 (121.8 to 155.1 um, the array's height) the global route
of run 023 has 256,600 um of guides, nearly all on M5 to M7. More than half
of it belongs to the source ring, whose macros stand west of the array:

.. list-table::
   :header-rows: 1

   * - nets over column bank 0
     - nets
     - share of the guide length
   * - ring read data to the capture registers
     - 1,221
     - 28.0%
   * - reference write data from the scheduler
     - 592
     - 17.3%
   * - reference read data to the lanes
     - 1,599
     - 18.8%
   * - ring write data to the ring macros
     - 609
     - 14.0%
   * - capture registers to the ring's output queue
     - 629
     - 14.9%

The source ring's 1,152 capture registers, meant to sit beside their macros,
were placed in the crossbar (median x 162 um), and its output queue below it
(median x 174 um). The ring's pins face channels of 10 um, which are too
narrow for rows, so the nearest free rows were those of the crossbar. All
2,304 read data wires of the ring then cross the 10 um gap and column bank 0
to reach them. In the crossbar itself the reference read data to the lanes
(27%) and the lanes' own nets (27%) lead, as planned, and the ring's read
path adds another 14%.

Change
------

The reference array moves 10 um east. The east strip narrows from 40 to 30
um, the ring's pin channels stay at 10 um, and the gap between the ring and
column bank 0 widens from 9.95 to 19.94 um, wide enough for rows (tap rows
need 14 um inside the halos). The crossbar stays at 60 um.

::

   -  variable east_strip_target [um 40]
   +  variable east_strip_target [um 30]
   -  variable pin_channel_max [um 20]
   +  variable pin_channel_max [um 10.03]

The capture registers now sit in the gap (median x 118 um), and the guides
over column bank 0 fall to 138,000 um. Nets of the ring's read path there
drop from 1,850 to 363, and those of its write path from 609 to 11.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - die over 100% at global route
     - worst
     - overflow at the end, tracks on gcell edges
     - wire
     - WNS after the stage's repair
   * - 023
     - none (8 threads)
     - 18.8%
     - 145%
     - 43,634 on 35,703
     - 2,961 mm
     - -151.7 ps
   * - c0
     - none
     - 17.8%
     - 145%
     - 42,923 on 35,048
     - 2,946 mm
     - -161.6 ps
   * - c1
     - region for the capture registers and queue, band and south strip
     - 28.5%
     - 193%
     - 82,056 on 66,291
     - 3,805 mm
     - not reached
   * - c2
     - the same region in the band, with the band's own modules
     - 33%
     - 410%
     - 223,180 on 135,173
     - 4,323 mm
     - not reached
   * - c3
     - array 10 um east, gap 19.94 um, east strip 30 um
     - 8.8%
     - 115%
     - 338 on 334
     - 2,359 mm
     - -91.6 ps

A region keeps every other cell out in global placement. In c1 the band's
FIFOs, ingress and the ring's write path were pushed out, and the write path
landed in the crossbar. In c2 all of the band's logic was fenced in, and its
wires met at the band's southeast corner. Both were stopped after the first
global route.

In c3 the east strip holds 4,190 um2 of cells in 8,540 um2 (49%, against 47%
in run 023), and the widest overflow left is in the middle of the crossbar.
After the stage's repair 326 gcell edges are over by 335 tracks, all with
free tracks on other layers.

Open
----

Detailed routing, the layout check, the scan tests and sign-off have not
been run on c3. The plan and the specification give the east strip as about
40 um and derive the west channels from it, so both need the new widths if
the change is taken. The output queue still sits in the crossbar, and the
reference write data (one bus to all twelve banks) is now the largest user
of the space over both columns.
