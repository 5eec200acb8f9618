Run 038: the flow's timing against sign-off
===========================================

On the final revision of run 038 the flow printed three different setup
figures at SS in the functional mode: +5.0 ps after the ECO stage, +4.8 ps in
``make routed-timing`` and -10.8 ps in the final report, where sign-off read
+10.0 ps. On the base the flow was within 3.9 ps of sign-off. We read run
038's databases, reports and sign-off's parasitics in place, and laid both
revisions out again at 4 threads in a build folder of our own. Both layouts
came out byte-identical to run 038's (DEF and final database), so sign-off's
figures of run 038 hold for them.

Cause
-----

The final report timed the SDC that the flow carries to the final stage.
OpenROAD-flow-scripts copies it from stage to stage after the clock tree
stage wrote it, and that stage had read the constraints before routing. The
port budgets in it count from the register that was nearest the mean clock
arrival then (``g_lane[2].u_win_lane.words[234]`` for ``clk``). On the routed
wires that register's clock arrives at 357.5 ps at SS (midway between early
and late, as the helper counts), 17.2 ps after the mean of 340.4 ps on the
router's extraction, so every input budget on ``clk`` starts
17 ps late. The worst path of the final report was such an input,
``fs_tdata[123]`` into ``u_ref_fill.capture_beat[129]``. The ECO stage of the
final revision read the constraints again, but only for its own figures: it
writes no SDC, and the final report never saw them.

We separated constraints, parasitics and timer with timing sessions of our
own on the final database, one corner a session:

.. list-table::
   :header-rows: 1

   * - constraints
     - parasitics
     - timer
     - setup at SS
     - worst endpoint
   * - carried from the clock tree
     - router's extraction
     - router
     - -10.83
     - ``fs_tdata[123]`` into ``u_ref_fill``
   * - carried from the clock tree
     - sign-off's SPEF
     - router
     - -5.99
     - the same port
   * - mode's (``func``)
     - router's extraction
     - router
     - +4.77
     - ``u_src_ring.span_gap[0]`` to ``target_seq[1]``
   * - mode's (``func``)
     - sign-off's SPEF
     - router
     - +2.76
     - ``u_rst_east_payload.stage2`` to ``enc_win_data[780]``
   * - mode's (``func``)
     - sign-off's SPEF
     - ``openroad``
     - +9.97
     - ``u_src_ring.freed_seq[0]`` to ``used_rows[15]``, as sign-off

All figures are in ps. The carried constraints cost 15.6 ps on the router's
extraction. With the mode's constraints read afresh, two smaller causes
remain, and both make the flow read setup lower than sign-off.

- The router's timer counts an output's budget from the reference register's
  early clock arrival, with the credit of the clock path it shares with the
  launching register. OpenROAD's timer, which sign-off runs, counts it from
  the late arrival without credit. On ``enc_win_data[780]`` that is 323.9 ps
  plus 19.0 ps against 376.8 ps, and the same path reads +0.72 ps against
  +30.46 ps with the same reference register and SPEF. The router's timer is
  the more pessimistic on output setup, and it sets the flow's worst path on
  sign-off's SPEF.
- The router's extraction differs from sign-off's, as run 029 found. It costs
  9.6 ps on ``span_gap[0]`` to ``target_seq[1]`` (+4.77 ps against +14.35 ps
  at sign-off) and 6.0 ps of setup at FF (131.14 against
  137.15 ps on sign-off's SPEF).

The choice of reference register on the routed wires accounts for little. In
the router's session the constraints' helper counts the 25 memories' clock
pins in the mean (31,126 registers against sign-off's 31,101), because none
of them reads as a macro there, so it picks
``u_src_ring.word_buffer[104]`` at 350.38 ps where sign-off picks
``u_win_out.g_entry[3].entry_beat[1107]`` at 350.40 ps. Forcing sign-off's
register moved the flow's worst slack from +2.76 to +0.72 ps, because the
credit of the shared clock path changes with it. Library, derates, loads and
driving cells are the same files in both sessions. Sign-off reads its own
copy of the flop library without the clock gates' arc conditions, but our
session with that copy read the same +2.76 ps.

At FF the hold figures of the flow and sign-off meet on ``scan_in[22]`` into
a scan input of the source ring (+6.40 ps on the router's extraction, +4.64 ps
on sign-off's SPEF, +4.32 ps at sign-off).

Fix
---

``flow/final_timing.tcl`` reads the flow's constraints (``FLOW_SDC``) again on
the final extraction, with the tree marked as built, and reads the SPEF once
more before it prints the figures of ``6_final_timing.txt``. It times both
corners in one session, where the helper picks the reference register over
both, so it can differ a little from ``make routed-timing``, which has one
session a corner (0.26 ps of setup at SS on the new base layout). The stock
report in ``6_report.log`` still times the carried SDC.

The ECO stage now reads the constraints again in both revisions, and the
switch ``ECO_READ_SDC`` is gone from ``flow/final.mk`` and ``flow/eco.tcl``.
On the base this changes the layout: the first hold repair inserted 104
buffers against 102, 286 nets were routed again against 282, and hold at FF by the
flow's timing went from 6.18 to 6.84 ps. The final revision's layout is
unchanged, since its ECO stage already read them.

Constraints, sign-off and the router's timer were not changed. The two
remaining causes were left as they are: the flow's figures are within 10 ps of
sign-off's, and on setup at SS they are the more pessimistic.

Results
-------

Layouts ``make final BUILD=build/flow TOOL_THREADS=4`` and ``make final
BUILD=build/final REVISION=final BASE_BUILD=build/flow TOOL_THREADS=4``, before
and after the fix. The flow's figures are the ECO stage's after its repair
(``5_3_eco.txt``), the final report (``6_final_timing.txt``) and ``make
routed-timing STAGE=6_final``, functional mode. Sign-off's figures before the
fix are those of run 038's whole run; after it, ``signoff run ... --only
slack -j 4`` on the new layouts, each with its own ``--out``. All in ps.

.. list-table::
   :header-rows: 1

   * - revision, check
     - sign-off before
     - ECO before
     - final report before
     - routed timing before
     - sign-off after
     - ECO after
     - final report after
     - routed timing after
   * - base, setup SS
     - +12.10
     - +9.53
     - +8.19
     - +8.30
     - +12.10
     - +9.90
     - +8.56
     - +8.30
   * - base, hold SS
     - +18.52
     - +18.52
     - +18.49
     - +18.49
     - +18.52
     - +18.52
     - +18.49
     - +18.49
   * - base, setup FF
     - +128.83
     - +127.75
     - +127.76
     - +128.46
     - +128.83
     - +128.37
     - +128.37
     - +128.46
   * - base, hold FF
     - +6.25
     - +6.18
     - +6.18
     - +6.52
     - +6.80
     - +6.84
     - +6.84
     - +6.84
   * - final revision, setup SS
     - +9.97
     - +5.04
     - -10.83
     - +4.77
     - +9.97
     - +5.04
     - +4.77
     - +4.77
   * - final revision, hold SS
     - +20.26
     - +19.82
     - +19.88
     - +19.88
     - +20.26
     - +19.82
     - +19.88
     - +19.88
   * - final revision, setup FF
     - +137.18
     - +131.58
     - +124.95
     - +131.14
     - +137.18
     - +131.58
     - +131.14
     - +131.14
   * - final revision, hold FF
     - +4.32
     - +6.26
     - +7.96
     - +6.40
     - +4.32
     - +6.26
     - +6.40
     - +6.40

After the fix the flow's figures are within 3.8 ps of sign-off's on the base
and within 6.1 ps on the final revision, against 20.8 ps before (the final
report's setup at SS). On setup the flow reads lower than sign-off in every
case. On hold at FF the final revision's flow reads 2.1 ps higher, on the
scan input above. The final revision's layout is byte-identical before and
after the fix, and its sign-off figures repeat run 038's to the digit. Both
slack groups passed with 36 of 36 items (971 s for the base, 953 s for the
final revision). In the shift mode the same runs give setup at SS of
+2282.1 ps at sign-off and +2267.3 ps by the flow on the new base layout, and
hold as in the functional mode.

What was not checked
--------------------

Setup in the shift mode was compared on the new base layout only, and the
typical corner not at all. The flow's timing was not moved to OpenROAD's
timer, which would remove the difference in port budgets, and the router's
extraction was not compared net by net with sign-off's on this run. No whole
sign-off run was made, and the runs table was not extended, since neither
layout went further than the slack group.
