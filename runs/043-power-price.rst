Run 043: release 1.2 again, and the price of the power measures
================================================================

Run 043 is ``make signoff REVISIONS="final base"`` from a fresh clone of
5b58816 (release 1.2), in one go, 8 threads, without the specification's
lock beside it, since release 1.3's power goals are not release 1.2's. Both
revisions come out as in run 042: the final revision SIGNOFF PASS with 28
groups passed (lock, antenna, rebuilt, levels, faults and record not
applicable without the lock and without ``--release``), and the base
SIGNOFF PASS with 27 (frozen as well). Every own step passes (frozen
comparison, clock reports, layout checks, scan shift, reset tests), and
``make signoff`` exits 0 after 8,211 s. The figures are run 042's to the
last digit: setup +11.0 and +17.5 ps at SS, hold +8.2 and +5.8 ps at FF,
clk 321.2 to 363.4 ps (skew 42.2 ps) and 310.1 to 354.1 ps (skew 44.0 ps),
workload power 288.97 and 292.87 mW. Excerpts are in
``runs/signoff-043/``.

The power folders of this run (``power/instances.tsv``, the group figures
in ``report.json`` and the workload's ``activity/activity.tcl``) are the
baseline of release 1.3. Every price below comes from them and from the
same layouts, read by ``make power-price BUILD=... POWER_SIGNOFF=...``
(``flow/power_price.tcl``, ``flow/power_gate_price.tcl``,
``flow/power_cell_price.tcl`` and ``runs/power_price.py``). Nothing in this
record was built; trials are run 044.

Baseline
--------

Workload power at SS by sign-off group, in mW:

=========================  =======  ===============
group                      base     final revision
=========================  =======  ===============
clock                      30.10    31.21
sequential                 28.69    29.65
combinational              20.30    22.02
macro                      209.88   209.99
(leakage, in the above)    5.36     5.50
total                      288.97   292.87
standard cells             79.09    82.88
=========================  =======  ===============

The macro group is 106 mW of the limits' fixed macro power and 103.9 mW of
the instances: 3.79 mW a macro of clock energy (1.345 pJ on each of 2.82
billion clock edges a second, with no condition on ``ce_in``), 3.2 mW of
leakage and the pins' toggles.

Access counts
-------------

The share of the workload's cycles in which each macro's ``ce_in`` is high,
from the activity of the base's run (the final revision's differs by under
0.5 points, its bench being longer):

===================================  ================  ==========
macros                               enabled cycles    clock mW
===================================  ================  ==========
source ring, 9                       2.0 to 6.4%       3.55 to 3.72 saved each
vector store, 4                      3.3%              3.67 saved each
reference banks, 12                  40.7 to 42.5%     2.18 to 2.25 saved each
===================================  ================  ==========

Measure (a), macro clock gates
------------------------------

A gated macro sees only the edges of its accesses, so its clock energy
falls to its enabled share. Price: macro group -73.8 mW (base) and
-73.6 mW (final revision); the memory clock wire toggles only when enabled,
-0.31 mW in the clock group. Most of this is the fakeram views' idle clock
energy, which a real macro with its own chip-enable gate would not spend,
and the fixed 106 mW does not move.

The memory clock arrival through an ICGx8DC in place of today's BUFx16f,
priced by the timer on the gate's Liberty at each pin's measured input slew
and load, with today's wire from the driver to the pin: the gate takes 29.4
to 40.4 ps into the macro's pin, within -1.2 to +3.0 ps of the buffer. The
latest gated memory pin would be 371.2 ps at the source ring's macro 2 in
the base (372.4 ps today) and 357.2 ps in the final revision, under 380 ps,
so no macro needs an earlier point of its tap. An ICGx4 would take 20 to 28
ps more (403.5 ps at that macro).

Measure (b), register groups
----------------------------

Enable flops are found by structure: within each register, the input of
the D pins' drivers that most flops share is its enable, and its slack at
SS is the worst slack at those driver inputs. A group's saving is its flops'
power times the share of cycles with the enable off (the smaller of the
enable's two duties), plus one leaf buffer (10.7 uW) less one gate copy
(2.4 uW) for every 16 flops. Groups of sixteen flops or more, summed by
register (base; the final revision's list is the same, with its own
figures):

==========================  =======  =======  =====  ============  ==========  =========
register                    clock    groups   flops  enable slack  sequential  clock mW
==========================  =======  =======  =====  ============  ==========  =========
u_luma_fifo.storage         dec_clk  16       1,195  304.4 ps      1.12        0.64
u_record_fifo.storage       dec_clk  8        1,024  346.8 ps      1.04        0.56
u_src_ring.queue_data       clk      8        764    129.9 ps      0.93        0.39
u_src_ring.ram_wdata        clk      2        255    158.8 ps      0.33        0.13
u_ref_fill.fill_data        clk      1        256    119.0 ps      0.30        0.13
u_src_ring.word_buffer      clk      3        192    150.0 ps      0.24        0.09
u_ref_fill.pending          clk      8        182    171.4 ps      0.24        0.08
u_ref_fill.beat_queue       clk      1        132    153.0 ps      0.18        0.07
u_mv_store.write_data       clk      1        128    231.6 ps      0.16        0.07
u_cfg_regs.head_data        clk      1        121    77.8 ps       0.16        0.06
u_ref_fill.low_half         clk      1        128    156.5 ps      0.15        0.07
u_win_sched.queue           clk      3        103    191.9 ps      0.14        0.05
u_src_ring.spare_data       clk      1        111    99.6 ps       0.14        0.06
u_cfg_regs.queue            clk      2        72     131.0 ps      0.10        0.04
u_src_ring.beat_pixels      clk      1        64     79.3 ps       0.06        0.03
u_hint_unit.spare_beat      clk      1        49     67.3 ps       0.06        0.03
u_ref_fill.out_spare        clk      1        39     243.2 ps      0.05        0.02
u_src_ring 16-bit counters  clk      3        48     71.3 ps       0.06        0.03
==========================  =======  =======  =====  ============  ==========  =========

In all, 4,863 flops in 62 groups (base) and 5,215 in 70 (final revision):
sequential -5.47 and -5.85 mW, clock -2.52 and -2.61 mW. The structure
finds the enable of most registers; where the synthesized logic merges the
enable into each bit's own cone (``u_src_ring.out_data``,
``u_dec_ingress.record_data``, most of ``u_ref_fill.beat_queue`` and
``u_win_sched.queue``) it finds none, and the RTL gives the enable instead.

Left out, and why:

- ``u_ref_fill.out_head`` (16 to 39 flops, enable slack 27.0 ps): enabled
  by ``fs_req_ready`` in the same cycle, the base's worst path.
- ``u_src_ring.out_data`` and ``u_src_ring.spare_data``: their enables
  hold ``enc_src_ready``, a port input, in the same cycle, although the
  structure reads 99.6 ps for the spare register.
- ``u_hint_unit.spare_beat`` and the hint unit's other registers: the
  final drop's patch edits that module, and every gate there would have to
  be carried through it.
- ``u_dec_ingress.record_data`` and ``luma_samples``: enabled by the
  decoder's valid inputs in the same cycle.
- The 16-bit counters of the source ring and the small fields of the
  pending entries (group, live, slot and tag, 12 bits an entry): fewer than
  16 flops share one enable.

Measure (c), the tree by stage
------------------------------

===============  =====  ================  ========  =========  ========  =======
stage            cells  master            internal  switching  total mW  each uW
===============  =====  ================  ========  =========  ========  =======
mid buffers      320    BUFx16f           4.36      4.43       8.89      27.8
leaf buffers     757    BUFx8             5.30      2.67       8.08      10.7
gate copies      2,799  ICGx4             4.25      1.67       6.70      2.4
matching stages  115    BUFx16f           1.56      0.17       1.76      15.3
taps             41     BUFx24            0.91      0.71       1.64      40.0
stations         46     BUFx16f           0.68      0.46       1.16      25.2
dec_clk tree     55     BUFx12f, BUFx16f  0.41      0.70       1.12      20.3
memory buffers   25     BUFx16f           0.35      0.39       0.75      30.1
===============  =====  ================  ========  =========  ========  =======

(Base; leakage is in the totals.) The cells' own internal power at SS,
driving a like cell and then a load, from ``flow/power_cell_price.tcl``:

=======  ================  ================  ================  ================
cell     1.5 fF            8 fF              14 fF             30 fF
=======  ================  ================  ================  ================
BUFx16f  16.4 ps, 13.3 uW  18.7 ps, 13.0 uW  20.8 ps, 12.8 uW  26.3 ps, 12.3 uW
BUFx12f  13.8 ps, 9.1 uW   16.9 ps, 8.8 uW   19.7 ps, 8.6 uW   26.4 ps, 8.5 uW
BUFx8    21.3 ps, 7.2 uW   25.8 ps, 6.7 uW   29.7 ps, 6.3 uW   39.6 ps, 6.0 uW
BUFx6f   14.3 ps, 4.5 uW   19.9 ps, 4.3 uW   24.7 ps, 4.2 uW   37.1 ps, 4.2 uW
BUFx4f   15.9 ps, 3.2 uW   23.9 ps, 3.1 uW   30.9 ps, 3.1 uW   49.2 ps, 3.1 uW
=======  ================  ================  ================  ================

So a BUFx12f is as fast as a BUFx16f up to 30 fF for two thirds of its
internal power, a BUFx6f is faster than a BUFx8 up to 14 fF for 60%, and a
BUFx4f driving the next matching stage takes the BUFx16f's 16 ps for a
quarter. The switching part is the wire's and the loads', and stays.
Price: mid buffers to BUFx12f -1.25 mW, leaf buffers to BUFx6f -1.7 mW
(before measure (b), which removes about 300 of them), matching stages to
BUFx4f -1.16 mW, about -4.1 mW in all with no stage slower. The gate copies
are left: an ICGx2 saves 0.1 uW of an ICGx4's 1.2 uW and is 4 to 11 ps
slower at 8 to 14 fF.

Measure (d), leakage
--------------------

SLVT cells leak 1.82 mW (base) of the cells' 2.1 mW; 1.08 mW of it is the
clock tree's cells and gates, which set the insertion delay and stay. An
LVT cell leaks 0.15 of its SLVT twin (median over the footprints of this
run), so all 32,813 data-path SLVT cells to LVT would save 0.62 mW (base)
and 0.67 mW (final revision) at most.

Summary
-------

=========================  ========  ===============
measure                    base mW   final revision
=========================  ========  ===============
(a) macro gates, macro     -73.8     -73.6
(a) macro gates, clock     -0.3      -0.3
(b) register groups        -8.0      -8.5
(c) tree cells             -4.1      -4.1
(d) SLVT to LVT            -0.6      -0.7
standard cells after       66.1      69.3
total after                202.9     206.1
=========================  ========  ===============

The standard-cell goal of 70 mW needs every measure in the final
revision. The figures are prices: the register groups' enable duties are
estimates from the structure, and the tree's figures take today's loads.
