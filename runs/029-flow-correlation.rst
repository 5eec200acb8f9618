Run 029: the flow's routed timing against sign-off's
=====================================================

Run 028 signs off, but the flow's own figures after routing did not agree
with sign-off's, nor with themselves. Its ECO stage printed WNS +39.7 ps and
WHS -30.0 ps before the repair, and -4.3 ps and +5.7 ps after it, where
sign-off read +18.9 ps of setup at SS and +5.5 ps of hold at FF. Run 027 had
gone the same way (+25.8 to -6.5 ps after 7 nets were routed again), and in
run 028 the hold repair found no miss. Nothing was rebuilt for this record.
We read run 028's databases and sign-off's reports and parasitics in place,
and every new run went into a build folder of its own at 4 threads or fewer.

Cause
-----

The router's ``extract_parasitics`` keeps its result for ``write_spef``, and
the timer sees it only once the SPEF is read back. The ECO stage extracted and
never read, so its first figures were those of a layout with no wires at all.
A probe session on run 028's final database (flow constraints, both corners)
gives the ECO stage's first WNS and WHS to the digit:

.. list-table::
   :header-rows: 1

   * - parasitics in the timer
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - none, as loaded or after ``extract_parasitics`` alone
     - +39.7
     - -11.8
     - +160.7
     - -30.0
   * - placement estimates
     - -106.3
     - +19.9
     - +16.2
     - -3.9
   * - global-route estimates
     - -10.6
     - +19.6
     - +141.0
     - +5.4
   * - the extraction, read once without ``-corner``
     - +17.6
     - +19.5
     - +137.9
     - +5.8
   * - the extraction, read for each corner
     - +17.6
     - +19.5
     - +137.9
     - +5.8

All figures are in ps. The ECO stage's figures after the repair were
estimates too: its second extraction was not read either, so the timer kept
what the incremental route had estimated. The global-route row is the nearest
we found, and we could not reproduce them to the digit. With the
extraction read, ``global_route -start_incremental`` leaves the figures as
they are, and a hold repair there starts from the extracted ones. On this
database, reading the SPEF once or per corner makes no difference. The flow
now reads it per corner anyway, since sign-off times each corner on its own
file.

The other candidates were checked one by one. Via resistance set in the
database before extraction, as sign-off does, leaves the router's SPEF
with the same total capacitance and resistance. The flow's
constraints and the functional mode's give the same slack when both are read
after the tree, so ``scan_en`` free against held at 0 does not move the worst
paths. The derates are the same file in every mode. What remains is the
extraction itself and the port budgets:

- The router's extraction reads 401.5 pF of wire capacitance on run 028's
  final layout, against 378.6 pF in sign-off's SPEF (+6.0% on the nets
  common to both, +19% in the median small net). Resistance agrees to 1.4%.
  This costs 4.9 ps of setup at SS, and makes hold at FF 0.4 ps more
  optimistic.
- The port budgets count from the register nearest the mean clock arrival,
  which the helper picks over all corners loaded, and the worst setup path at
  SS starts at an input port (``fs_tdata[90]``). With SS, FF and TT in one
  session the helper chose ``u_win_out.g_entry[11].entry_beat[1227]``
  (376.6 ps at SS), with SS alone ``u_src_ring.queue_data[1][92]``
  (375.6 ps), and sign-off ``u_hint_unit.sum_x[19]`` (374.9 ps). Each of
  these picoseconds is one of setup on that path. The routed timing target
  therefore runs one session a corner, as sign-off does. The last 0.7 ps is
  not settled. Sign-off reads its own copy of the flop library, in which the
  clock gates' arcs have no condition, and that may change which registers
  the mean counts.

Fix
---

``flow/corner_timing.tcl`` holds the common steps: extract, write the SPEF,
read it for each corner, check that every connected driver has parasitics, and
print one line a corner. The ECO stage (``flow/eco.tcl``) uses them before and
after its repair, and repairs hold and slew on the extracted figures in every
routed run, not only when the first figures miss hold. The final stage reads
its SPEF once a corner after the stock report (``flow/final_timing.tcl``) and
writes ``6_final_timing.txt``. ``make routed-timing STAGE=6_final`` times a
saved stage in both modes at SS, FF and TT and writes
``reports/routed_timing_6_final.txt`` (format in ``flow/timing.mk``).

Results on run 028
------------------

Sign-off's figures are those of its whole run of run 028. The flow's old
figures are its ECO report, which had no corners. The new ones are
``make routed-timing STAGE=6_final`` on a copy of run 028's final database,
first on our own extraction and then on sign-off's SPEF (``SPEF=``). All are
in ps.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - sign-off
     - flow before (ECO report)
     - flow now
     - flow now minus sign-off
     - on sign-off's SPEF
   * - func SS setup
     - +18.90
     - -4.3
     - +13.32
     - -5.58
     - +18.22
   * - func SS hold
     - +19.22
     - none
     - +19.53
     - +0.31
     - +19.23
   * - func FF setup
     - +140.93
     - none
     - +137.87
     - -3.06
     - +140.86
   * - func FF hold
     - +5.46
     - +5.7
     - +5.87
     - +0.41
     - +5.47
   * - func TT setup
     - +108.55
     - none
     - +106.22
     - -2.33
     - +109.75
   * - func TT hold
     - +11.11
     - none
     - +10.96
     - -0.15
     - +11.13
   * - shift SS setup
     - +2204.92
     - none
     - +2209.16
     - +4.24
     - +2207.61
   * - shift FF setup
     - +2575.74
     - none
     - +2580.77
     - +5.03
     - +2576.28
   * - shift TT setup
     - +2449.26
     - none
     - +2456.46
     - +7.20
     - +2451.56

Hold in the shift mode equals the functional mode's at every corner, in both
the flow and sign-off. Every figure is within 10 ps of sign-off's, and the
SS and FF ones within 5.6 ps. On sign-off's own SPEF the flow's timing is
within 0.7 ps at SS and FF in the functional mode and within 2.7 ps in shift.

The ECO stage on run 028
------------------------

We ran ``make eco`` on a copy of run 028's ``5_2_route.odb`` (build folder
``eco028``). The new report reads:

::

   before SS wns 18.00 tns 0.00 whs 19.56 ths 0.00
   before FF wns 138.51 tns 0.00 whs 5.75 ths 0.00
   after SS wns 17.99 tns 0.00 whs 19.56 ths 0.00
   after FF wns 138.52 tns 0.00 whs 5.75 ths 0.00

At the default margin of 0 no endpoint misses hold, but the repair pads the
endpoints that meet it narrowly: 153 hold buffers and 107 resized cells, and
one more buffer for slew. 504 nets were routed again, with no router fault.
The same run with ``ECO_HOLD_MARGIN=10`` (build folder ``eco028m10``) found
76 endpoints under the margin, added 7,084 hold buffers, routed 14,782 nets
again with no fault, and raised hold at FF from 5.75 to 10.28 ps, with setup
at SS from 18.00 to 17.95 ps. In run 028 the same stage had found no hold
miss at all. ``make final`` on the first copy wrote these lines to
``6_final_timing.txt``:

::

   final SS wns 17.59 tns 0.00 whs 19.53 ths 0.00
   final FF wns 137.87 tns 0.00 whs 5.75 ths 0.00

The final stage times the constraints that the flow wrote after the clock
tree, in which the port budgets keep the reference register of that stage
(``u_win_out.g_entry[6].entry_beat[876]``). Its setup at SS differs by 2.3 ps
from that of the routed timing target, which reads the modes' constraints
afresh. The routed timing script given the written constraints reads the same
17.59 ps, with SS alone or with both corners, so the constraints account for
the whole difference. The target is the figure to set against sign-off's.

Sign-off's slack group on that layout (``signoff run signoff/rse.toml
--only slack -j 2 -D build=build/eco028``, 24 minutes) passes with 36 of 36
items, and ``make routed-timing STAGE=6_final`` on it gives:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sign-off
     - setup, flow
     - hold, sign-off
     - hold, flow
   * - func SS
     - +19.38
     - +15.31
     - +19.22
     - +19.53
   * - func FF
     - +140.93
     - +137.87
     - +5.46
     - +5.87
   * - func TT
     - +108.67
     - +106.06
     - +11.11
     - +10.96
   * - shift SS
     - +2204.91
     - +2209.17
     - +19.22
     - +19.53
   * - shift FF
     - +2575.74
     - +2580.77
     - +5.46
     - +5.87
   * - shift TT
     - +2449.25
     - +2456.46
     - +11.11
     - +10.96

The padding did not move the worst hold endpoint at FF
(``u_ref_fill.beat_queue[300]``, 5.46 ps at sign-off on both layouts).

Checks of the target
--------------------

``make routed-timing-cases`` feeds the target two bad inputs. Run 028's placed
database, which has no wires, fails with ``extraction failed``. The final
database with a SPEF that lacks one net (the first ``*D_NET`` section removed)
fails with ``1 connected drivers have no parasitics``. Neither leaves a report.

Open points
-----------

- The flow's setup at SS stays about 5 ps under sign-off's, from the
  extraction. It errs on the safe side for setup, but hold at FF reads up to
  0.4 ps high, so an ECO at a 0 ps margin can leave that much for sign-off to
  find. A margin of 1 ps would cover it.
- Only run 028 was measured. The ECO change was not run through a whole
  revision from the clock tree onward.
