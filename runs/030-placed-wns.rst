Run 030: placed slack from run 024 to run 028
=============================================

Placed WNS with ideal clocks at SS was +15.9 ps in run 024 and -56.6 ps in
run 028, on the same netlist (RTL 1208f14, run 028's synthesized netlist in
every case below). Three floorplan changes lie between the two: the power grid
(core M5 straps 0.12 to 0.216 um with at most three rail vias per column, M8 at
half the pitch, wider edge straps over the reference banks), the window
handshake pins in the middle of the window data pins, and the 0.2 um gap
between back-to-back memories. Clock gate copies are made ahead of the clock
tree and do not enter placement.

We placed the netlist five times with the flow of commit a5f890c (8 threads),
reverting one change at a time to its run 024 form, and once with all three
reverted. Each run is floorplan and placement only, about three minutes, and
the figure is `make place-report` at SS.

.. list-table::
   :header-rows: 1

   * - placement
     - grid
     - pins
     - memory gap
     - WNS (ps)
     - TNS (ps)
     - cells
     - worst path starts at
   * - pw-head
     - run 028
     - run 028
     - run 028
     - -56.6
     - -2,061
     - 119,577
     - u_ref_fill.slot_loaded
   * - pw-pins
     - run 028
     - run 024
     - run 028
     - -75.8
     - -1,022
     - 120,971
     - u_ref_fill.slot_requested
   * - pw-grid
     - run 024
     - run 028
     - run 028
     - -4.1
     - -11
     - 120,166
     - u_hint_unit.half_x_high
   * - pw-gap
     - run 028
     - run 028
     - run 024
     - -24.7
     - -229
     - 118,080
     - u_ref_fill.slot_valid
   * - pw-all
     - run 024
     - run 024
     - run 024
     - +15.9
     - 0
     - 118,952
     - u_hint_unit.s1_y_part

With all three reverted the placement gives run 024's +15.9 ps exactly, so
the flow is otherwise unchanged. Taken one at a time, the grid accounts for
about 52 ps, the memory gap for about 32 ps, and the pin order for -19 ps (the
new order is the better one); together they make 72.5 ps against the 65 ps
that their sum gives. The wider M5 straps take routing capacity on M5 over the
whole core, so the routability-driven placement spreads cells further, and the
0.2 um gap shifts the vector store and the middle ring column, which moves the
refill and scheduler logic between them.

The worst path is not one path. Three families trade places from run to run:
the refill slot state into the window scheduler's sequence registers
(u_ref_fill.slot_* to u_win_sched.seq_*), the refill's need counters, and the
hint unit's coordinate sums. Each lies within about 40 ps of the worst, and
which one leads depends on where the placer leaves its cells. The final
revision's flow, with the base netlist as a stand-in and the floorplan read
back from run 028's (identical pins, memories, supply wires, rows, tracks and
taps), gave -94.2 ps: the only difference is that the memories are already
placed when the floorplan stage sizes the netlist, which leaves that first
sizing less room (57% of the core against a 57% limit), and placement
starts from other cell sizes.

So placed slack on this block moves by 30 to 70 ps with changes that carry no
timing intent, and it is not a figure to close against. The routed layouts of
runs 027 and 028 meet setup at sign-off by 17.8 and 18.9 ps at SS after the
repair that follows the clock tree. The final revision's closure is judged at
the clock tree and after routing, and a placed WNS down to about -100 ps is
expected there.

Not run: a second seed of the placer on each variant, to put a spread on each
figure; the path families are read from the first clk path of each report.
