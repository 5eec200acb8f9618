Run 049: the final revision's setup by clock moves within taps
==============================================================

Run 048 left the final revision's setup at SS 8.2 ps short on 8 endpoints,
every one from the scheduler's queue head (``u_win_sched.queue``, clock
gates on ``clk_tap_7``, the earliest tap) to its sequencer registers
(``u_win_sched.seq_*``, ``clk_tap_24``, the tap that holds the latest
register at 377.7 ps of the 380 ps insertion limit). No whole matching stage
could move either tap. Run 049 moves single registers and gates within
their taps, with no change of RTL or of the base revision, and signs the
final revision off again. It also carries two document changes (the decoder
clock's stop rule, and which registers each port-path clock bar covers).

Every trial layout below was built with ``make final BUILD=build/fN
REVISION=final`` (8 threads) from scratch; "flow" figures are OpenROAD's
timer on the ECO stage's extraction (``flow/clock_report.tcl`` and
``report_checks`` on the DEF and ``5_3_eco.spef``), "sign-off" figures come
from the whole runs.

The path
--------

On run 048's final layout (sign-off's SPEF), the worst path runs from
``queue[14]`` (332 to 343 ps at SS through the head entry's gate copy
``u_icg_copy2``, sixteen registers) 190 um north to the comparators of a
reference slot whose registers sit at y = 346 um, back 165 um south to the
grant logic and 70 um east to ``seq_phase[0]``: about 470 um of wire and
590 ps of data path. The sequencer's registers in ``clk_tap_24`` arrived
at 365 ps, the earliest of that tap, whose latest registers (a lane's
``row_data`` behind its gate) were at 377.3 ps. Launch paths from the
sequencer registers had 40 ps or more; paths into the head entry's
registers 68 ps or more.

Moves
-----

``flow/clock_stations.tcl`` gained three per-instance moves below the taps,
each empty unless set, and the final revision sets them in
``flow/final.mk``:

- ``CLOCK_LATE_FLOPS``: the named registers of a tap, in groups of about
  ``CLOCK_LATE_GROUP`` by place, take their clock from a
  ``CLOCK_LATE_CELL`` of their own on the input net of their leaf buffer.
  The final revision names the sequencer's six register groups of the
  capture tap (19 registers) with a BUFx2 (LVT) for about seven.
- ``CLOCK_EARLY_GATES``: the named clock gates leave their mid buffer for a
  ``CLOCK_EARLY_CELL`` on the tap's output. The final revision names the
  queue head entry's five gate copies, with a BUFx12f (SLVT).
- ``CLOCK_FAST_GATES``: the named gates become ``CLOCK_FAST_GATE_CELL``.
  The final revision names ``u_icg_copy2``, an ICGx4DC (SLVT), which its
  Liberty gives as about 6 ps faster than the ICGx4 into 12 fF at SS.

.. list-table::
   :header-rows: 1

   * - layout
     - moves
     - sequencer registers (ps)
     - queue head (ps)
     - worst setup at SS, flow
     - clk at SS, flow
   * - f5 (run 048)
     - none
     - 365
     - 331 to 343
     - -5.9 ps
     - 322.4 to 377.7, 55.3 ps
   * - f6
     - a BUFx2 (LVT) beside each leaf for its named registers (every
       ``seq_*``, 30 registers)
     - 366 to 382
     - as f5
     - -7.9 ps
     - up to 382.3 ps, over 380
   * - f7
     - late groups of about seven (19 registers, three groups)
     - 374 to 376
     - as f5
     - -3.4 ps
     - 322.6 to 378.2, 55.6 ps
   * - f8
     - f7 and the head entry's gates early
     - 374 to 376
     - 325 to 332
     - -1.5 ps
     - 324.8 to 378.9, 54.1 ps
   * - f9
     - f8 with the routed repair's area price at 40 (20 kept)
     - as f8
     - as f8
     - -1.8 ps in the router's timer (f8: -1.9)
     - as f8
   * - f10
     - f8 and ``u_icg_copy2`` an ICGx4DC
     - 374 to 376
     - 325 to 329
     - +5.6 ps
     - 319.5 to 377.7, 58.2 ps

Each layout is a new placement of the clock tree and its repairs, so the
data path moved by a few picoseconds between them as well. In f6 a BUFx2
beside a leaf came about 2 ps later than the leaf per register that it
drives, less 1 ps, from 0.8 ps later for one register to 16.8 ps for nine;
so groups of seven give about 10 ps. In f10 the earliest sink is a register
alone on its leaf in ``clk_tap_29`` (``bank_enable`` of a row bank), which
these moves do not touch.

Whole runs
----------

Both from fresh clones with the locked limits beside them (8 threads):

.. list-table::
   :header-rows: 1

   * - run
     - verdicts
     - figures
   * - ``make signoff REVISIONS="final base"``, clone of ``37f3942``
       (f8's moves), 17:34 to 19:59
     - final revision SIGNOFF OPEN (28 groups passed; slack open), base
       SIGNOFF PASS (29 groups); every own step passed except the base's
       clock report
     - final: setup at SS -1.7 ps on 3 endpoints, all from ``queue[14]``
       (``seq_beats[2]``, ``seq_addr_low[0]``, ``seq_phase[0]``); hold
       +7.9 ps at FF; workload power 204.39 mW, standard cells 68.59 mW;
       clk 323.7 to 379.7 ps on sign-off's SPEF, skew 56.0 ps; port
       registers -14.9 to +12.6 ps. Base: as run 048, its DEF byte-identical
       (setup +2.2 ps at SS, hold +8.6 ps, 202.02 and 66.43 mW; skew 61.0 ps
       over all sinks, 313.8 to 374.8 ps)
   * - ``make signoff REVISIONS=final``, clone of ``59866da`` (f10's moves)
     - own steps passed (frozen comparison, clock report, layout check, scan shift, reset test); sign-off: see below
     - clk 326.8 to 376.6 ps on sign-off's SPEF, skew 49.8 ps; port registers -18.2 to +12.2 ps; frozen comparison passed

The final layouts of the whole runs are byte-identical to f8's and f10's.
Excerpts: ``runs/signoff-049/base.txt``, ``final_37f3942.txt`` and
``final.txt``.

The second run's first attempt at the final revision's sign-off was killed
by the kernel for want of memory 35 minutes in (exit 137), while
``signoff run --release`` on the base's build of the first run ran beside
it; each run's own process held 9 to 13 GB. Its own steps (frozen
comparison, clock report on the SPEF that it had extracted, layout check,
scan shift, reset test) had passed. The whole sign-off of the same build
was then run alone at ``171e05d``, whose only change for it is the removal
of the final revision's setup row from ``signoff/pending`` (sign-off fails
a row under which nothing fails): from 21:44 to 22:41, SIGNOFF PASS, 29 groups; setup at SS +5.0 ps (``queue[14]`` to ``seq_phase[0]``), TT +97.5 ps, FF +140.0 ps; hold +8.0 ps at FF; shift setup at SS +1,297.8 ps; workload power 204.26 mW, standard cells 68.46 mW; every register on a port path within 22.6 ps of the mean (the core reset's second flop at SS, against 35.46 ps).

Release run of the base
-----------------------

``signoff run signoff/rse.toml --release`` on the first run's base build, in
its clone updated to ``171e05d``, against the ``runs/signoff.csv`` that the
whole run had recorded, from 20:46 to 21:44 (3,487 s; the final revision's
first sign-off attempt ran beside it for its first 10 minutes): SIGNOFF
PASS, 30 groups (lock 3 of 3, faults 2 of 2, record 20 of 20); every item
as in the whole run. Excerpt: ``runs/signoff-049/base_release.txt``.

Documents
---------

- Interface, Ports: ``dec_clk`` must run after the last luma or record
  transfer until that port's ready has been 1 at a later edge. One edge
  after the last transfer was not enough: with the luma crossing FIFO full
  at that edge the beat stays in the decoder side's input register, which
  drains only at a ``dec_clk`` edge with the FIFO's full flag clear, and
  that flag follows the read pointer through ``dec_clk`` synchronizers.
- Specification (Ports and budgets, Clock tree) and the README's targets:
  30 ps against the mean holds for the registers joined to a port through
  buffers and inverters alone, which the project's clock report counts;
  every register on a port path, the core reset's second flop and the
  registers behind the gated valid and ready outputs included, is held to
  35.46 ps (5% of the period) by sign-off's clocks group. The base's worst
  in that group is the core reset's second flop, 30.5 ps before the mean at
  SS.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of ``59866da`` with the lock beside it, an
empty home folder and ``CI=true``: exit 0 after 2,671 s (a whole sign-off
run of the final revision ran beside it for most of that time), a 13 GB
build folder. The routed slack gate read setup at SS at +5.52 ps in the
final revision and -0.94 ps in the base, the latter listed under
``rse_routed_wns_func_SS``; the gate cases failed as they must.

Not run and open
----------------

- ``signoff run --release`` on the final revision: its whole run recorded
  its figures only at ``171e05d``, and a release run compares with them;
  there was no time left for a second whole run. No release is made.
- The views of either revision, and a matching pass on the new final
  layout (``make clock-match`` wrote one for f7, which is not applied: the
  taps keep run 048's matching stages).
- ``clk_skew_all_sinks``: the base's skew over all sinks, 61.0 ps on
  sign-off's SPEF. Three structures of the memory matching (run 047) and the
  core reset's early clock (run 048) came before it; a base without that
  early clock would read about 53 ps but start the reset's paths to the
  north outputs, which pass by 18.0 ps at SS, about 20 ps later.
- ``rse_routed_wns_func_SS``: the flow's routed timing reads the base at
  -0.94 ps, where sign-off passes it by +2.2 ps.
- The per-instance clock moves name registers and gates of this placement
  (``u_icg_copy2`` is a copy that placement made); a change of RTL or
  placement needs them taken again, as the matching stages do. The final
  revision's insertion delay now comes within 3.4 ps of the 380 ps limit,
  and its earliest sink is a register alone on its leaf.
