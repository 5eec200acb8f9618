Runs 020 to 023: the first full pass, from synthesis to GDS
===========================================================

The frozen RTL (commit 1208f14) in the fixed outline, taken through every
stage: scan stitch after global placement, clock tree, global and detailed
routing, the ECO stage, fill, the final database and GDS (``make final``,
8 threads). Figures at SS unless named otherwise; each row names its stage's
log under ``build/flow/orfs/logs``.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - figure
     - cause and what followed
   * - 020
     - placement with the scan stitch
     - WNS -140.1 ps, TNS -14.4 ns, 22,550 failing ends before repair
     - the flow timed scan_en into 33,000 scan enables at the 709 ps clock;
       repair judged the target out of reach and stopped early. Setup from
       scan_en is now left to the shift mode in the flow constraints.
   * - 020
     - scan stitch
     - 29 chains of 1,062 or 1,063 flops on clk, 3 of 824 or 825 on dec_clk;
       60.9 mm of chain wire, 3.66 mm at most
     - shift test of the placed netlist: 32 of 32 chains pass
   * - 021
     - clock tree
     - clk latency 401 to 435 ps, skew 33 ps; 15,793 hold buffers
     - the hold margin of 15 ps took 15,800 buffers on scan links; lowered to
       5 ps
   * - 021
     - global route
     - overflow on 54,000 gcell edges; 13% of the die over what detailed
       routing can fill, up to 161%
     - the crossbar between the reference columns: about 7,600 nets cross a
       61 by 93 um area there
   * - 022
     - global route, capacity by layer (M2-M3 0.25, M4-M7 0.12), thinned
       strips at the reference pin edges during global placement
     - 17 to 19% of the die over, up to 145%; total overflow 33,500
     - little gained: the demand is the buses, not the cells at the pin edges
   * - 023
     - clock tree (hold margin 5 ps)
     - clk latency 378 to 413 ps (tree builder), skew 35 ps, largest register
       slew 329 ps; 5,689 hold buffers; WNS after its repair -98.4 ps
     - the own clock report, with the 5% derate, reads insertion 442 to 479
       ps and skew 36.9 ps; 230 port registers within 30 ps of the mean
   * - 023
     - global route, with the overflow allowed
     - 16% of the die over, up to 143%; after the stage's repair WNS
       -151.7 ps, TNS -23.1 ns
     - routing goes on so that the detailed router and sign-off see the
       whole design
   * - 023
     - detailed route, 25 passes
     - 7,055 violations left and open nets; 2,468 mm of wire, 1.95 million
       vias; 19 min 20 s
     - the router names wires over the west reference column as the cause;
       the route is kept with its faults, the ECO stage does nothing on a
       route with open nets, and the final report's extraction stops on
       2,391 layout faults
   * - 023
     - final
     - GDS written; utilization at the floorplan 59.14%; SLVT share 14.38%;
       no signal wire above M7
     - layout check of the final DEF passes

The estimated routing demand of run 023's final layout filled the crossbar
between the two reference columns over its whole height (the pictures in
``doc/`` are now of run 024). The next change was to the floorplan; run 024
records it.
