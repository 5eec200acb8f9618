Run 044: power recovery trials
==============================

Release 1.2 signs off at 288.97 mW (base) and 292.87 mW (final revision) of
workload power, 79.09 and 82.88 mW of it in the standard cells (run 043).
The goals of release 1.3 are 220 mW and 70 mW in both revisions. This run
builds the measures priced in ``runs/043-power-price.rst`` one after the
other, each trial a full layout from synthesis (8 threads, in a build folder
of its own) and judged by ``signoff run ... --only power,slack,clocks`` on
its own folder. A trial keeps every change of the one before.

=====  =========================================================================
trial  change
=====  =========================================================================
p1     each macro's clock through a gate in its wrapper (253de69), kept whole
       beside the pin as an ICGx8DC by the flow (c33ad07)
p2     58 gates for 5,265 enable flops in register groups (2d2797d to 8aa4413)
p3     tree cells: matching stages BUFx4f, mid buffers BUFx12f, leaf buffers
       BUFx6f (5033020, as make settings)
p4     setup margin of 20 ps in the repairs up to global route
p5     leakage recovery in the ECO stage (SLVT data cells with over 30 ps of
       slack to LVT while setup keeps 15 ps)
=====  =========================================================================

The placement changes with the RTL, so release 1.2's matching files no
longer fit (40 taps where the file lists 41). Each trial was first laid out
with matching stages by price (``CLOCK_STATION_MATCH=``), and p3 and p4
were laid out again from the clock tree stage with the counts that
``flow/clock_match.py`` wrote from the price-matched layout's clock and
stage reports on the ECO stage's extraction ("matched once").

Power
-----

Workload power at SS in mW by sign-off group, from each trial's power
group (``power/instances.tsv``, summed by sign-off's groups):

===================  ======  ======  ======  ======  ======
base                 043     p1      p2      p3      p4
===================  ======  ======  ======  ======  ======
clock                30.10   29.11   27.11   23.77   23.62
sequential           28.69   27.83   22.56   22.48   23.35
combinational        20.30   20.32   20.51   21.10   21.95
macro                209.88  135.86  135.95  135.79  135.82
total                288.97  213.12  206.12  203.14  204.75
standard cells       79.09   77.26   70.17   67.36   68.93
===================  ======  ======  ======  ======  ======

=======================  ======  ======  ======
final revision           043     p4      p5
=======================  ======  ======  ======
clock                    31.21   24.29   24.30
sequential               29.65   24.06   24.00
combinational            22.02   21.45   20.75
macro                    209.99  136.03  136.03
(leakage, in the above)  5.50    5.64    5.26
total                    292.87  205.84  205.09
standard cells           82.88   69.81   69.05
=======================  ======  ======  ======

By measure (base): the macro gates take 74.0 mW off the macro group, as
priced (73.8 mW), and 1.0 mW off the clock group, where the memory buffers
go and the gates' pin wires toggle only when enabled; the sequential group
falls 0.9 mW with them. The register gates take 5.3 mW off the sequential
group and 2.0 mW off the clock group, against 5.5 and 2.5 mW priced. The
tree cells take 3.3 mW off the clock group (4.1 mW priced, partly spent
already by p2's removal of leaf buffers) and add 0.6 mW of combinational
power through the slower repair that followed. The setup margin of p4
costs 1.6 mW, mostly in registers and logic sized up. In the final
revision the leakage recovery of p5 put 6,879 of 13,407 SLVT data cells
with over 30 ps of slack on LVT and took 0.76 mW off the standard cells
(0.38 mW of leakage, the rest in their internal power), with setup and hold
at SS and FF as in p4 (+17.0 and +7.1 ps in sign-off's slack group).

Timing and clocks
-----------------

Sign-off's slack group at SS (setup) and FF (hold), functional mode:

=====  ======================  ======================  ==========================
trial  base                    final revision          worst path
=====  ======================  ======================  ==========================
p1     -107.6 ps setup         not judged              scheduler queue (price
                                                       matching)
p2     -68.2 ps setup,         not judged              hint unit adder; hold at
       -1.6 ps hold                                    ``fs_req_ready`` to
                                                       ``out_head``
p3     -28.1 ps setup          not judged              hint unit adder
p4     +12.4 / +4.6 ps         +16.9 / +7.1 ps         all 36 items pass
p5     not judged              +17.0 / +7.1 ps         all items pass
=====  ======================  ======================  ==========================

p1 to p3 miss on long data paths of the hint unit, the source ring and the
refill logic, with the launch on a late tap and the capture on an early one
under price matching. No gate's enable is among the misses. With a setup
repair margin of 20 ps (p4) both revisions pass every setup and hold item.

The project's clock report on p4 (ECO stage extraction, matched once):
base 310.2 to 372.5 ps at SS, skew 62.3 ps (49.5 ps at FF), memory pins at
most 367.6 ps; final revision up to 370.6 ps, skew 61.8 ps (54.6 ps at FF),
memory pins at most 346.3 ps, port registers -29.9 to +7.5 ps from the mean.
The skew is over 60 ps at SS in both. The earliest registers are the
reference banks' enables in tap 0 and the latest the source ring's capture
registers behind their gate copies. The matching counts were therefore
taken once more from p4's own reports; the second pass alone narrows the
spread computed from the reports to 52.4 ps (base) and 55.0 ps (final
revision), and ``flow/clock_match.py`` now also moves a tap by one stage
where that narrows the wider corner's spread, which gives the final
revision's tap 0 one stage more (50.5 ps). Those files are the new
``flow/clock_match_base.txt`` and ``flow/clock_match_final.txt``, and the
reports they come from are kept in ``runs/trials-044/``.

Trial p6: the committed defaults
--------------------------------

p1 to p5 ran on the RTL up to 8aa4413. Sign-off's rtl check then stopped
on the crossing FIFOs', source ring's and configuration queue's storage,
which its reader took for memories with one write port a gated clock; as
packed arrays (320687f) they stay registers, and the netlist keeps its
cells but its register names lose their second index. That moved the
placement to 41 taps, so the matching files of p4 no longer fit. Trial p6
is the flow's defaults of 0c4b501 on that RTL (setup margin, tree cells,
leakage recovery and an ECO hold margin of 4 ps): laid out with matching by
price, then twice more from the clock tree stage, each time with the counts
that the layout before it gave. The second of those files is committed
(9158225), so a default build lays out exactly the last layout:

========================  ==================  ==================
p6, matched twice         base                final revision
========================  ==================  ==================
clk at SS, min to max     314.0 to 354.5 ps   314.0 to 358.3 ps
skew at SS / FF           40.5 / 41.3 ps      44.3 / 42.5 ps
memory pins, latest       349.5 ps            367.4 ps
port registers            -23.2 to +8.7 ps    -22.8 to +19.5 ps
setup SS (flow)           +20.1 ps            +24.9 ps
hold FF (flow)            +4.4 ps             +7.5 ps
========================  ==================  ==================

The clock figures are the project's clock report on the ECO stage's
extraction (``runs/trials-044/*_p6_clock_*.txt``); the price-matched
layouts read 71.9 and 81.3 ps of skew, and the first matched ones 44.7 and
56.3 ps. Sign-off's power and slack groups on these layouts:

========================  ==================  ==================
p6, sign-off              base                final revision
========================  ==================  ==================
clock                     23.94 mW            24.38 mW
sequential                23.25 mW            23.95 mW
combinational             21.36 mW            20.16 mW
macro                     135.69 mW           135.95 mW
(leakage, in the above)   5.22 mW             5.25 mW
workload power            204.23 mW           204.44 mW
standard cells            68.55 mW            68.49 mW
setup, func SS / TT / FF  +30.5 / +105.3 /    +28.5 / +108.7 /
                          +129.6 ps           +148.2 ps
hold, func SS / TT / FF   +25.8 / +11.3 /     +23.9 / +12.9 /
                          +2.0 ps             +7.0 ps
slack items               36 of 36            36 of 36
========================  ==================  ==================

Against release 1.2 (run 043) that is -84.7 and -88.4 mW of workload power
and -10.5 and -14.4 mW of standard cells. The base's hold at FF, +2.0 ps on
the port input ``fs_req_ready`` to ``u_ref_fill.out_head``, is the thinnest
margin. The stations' cost of release 1.2 (17.1 and 18.8 mW of workload
power over release 1.1's 271.9 and 274.1 mW) is more than made up; of the
cells' share, release 1.1's 62 and 64 mW are not reached, because the
stations' tree above the gate copies and leaf buffers stays: stations
1.20 mW, taps 1.67 mW, matching stages 0.52 mW and mid buffers 7.68 mW in
p6's base (``make power-price BUILD=build/v6 POWER_SIGNOFF=...`` on its
sign-off folder), and the memory gates take 0.20 mW.

A fresh clone of 9158225 through ``.ci/run`` with an empty home folder
passed in 1,852 s with a 12 GB build folder, and its layouts of both
revisions are byte-identical DEFs to p6's.

Other sign-off groups were read ahead of the acceptance, each with
``--only`` on its own folder: rtl, crossings, structure, equiv and size
pass on p6's base (the rtl check had stopped on the unpacked storage before
320687f); gatesim passes all 24 items on p4's base (the RTL before the
packed arrays, with the same cells); the rehearsal's own sign-off jobs pass
design, bench, coverage, mutants, placement, grid, macros, routing, sdc,
constrained and exceptions on 9158225.

Not run
-------

- The release's acceptance: ``make signoff`` of both revisions from a fresh
  clone with the lock beside it, ``signoff run --release``, the views and
  the integration notes' figures.
- Sign-off's clocks group on p6 (it took 70 minutes on p4, where it
  passed); the project's clock report on the ECO stage's extraction stands
  in above.

- Sign-off's clocks group on p1 to p3 (stopped after the power and slack
  groups, which had decided those trials).
- The final revision of p1 to p3 was laid out but not judged by sign-off;
  its flow figures after the ECO stage were +9.1 ps (p2) and +10.4 ps (p3)
  of setup at SS.
