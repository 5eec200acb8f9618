Run 050: acceptance of release 1.4
==================================

The commits since release 1.3 mend four faults (run 047: the ports' reset
gating, the refill order of resident columns, the timing of ``scan_en`` in
shift and the clock's skew over every sink), lay both revisions out again
(run 048) and close the final revision's setup with clock moves within its
taps (run 049). Run 050 is their acceptance in one go: ``make signoff`` of
both revisions from one fresh clone with the locked limits beside it,
``signoff run --release`` on each of its builds, the views of both builds,
and a rehearsal of continuous integration. Nothing in the RTL, the
constraints or the flow changed for it.

Whole run
---------

``make signoff REVISIONS="final base"`` from a fresh clone of ``6e00516``
with the locked limits beside it (8 threads), from 23:25 to 02:04 (158 min): the
base's and the final revision's layouts to 23:43, the final revision's
sign-off to 00:51 and its own steps to 00:55, the base's sign-off to 02:00
and its own steps to 02:04. Every step
passed but the base's clock report, on the listed skew over all sinks:

.. list-table::
   :header-rows: 1

   * - revision
     - verdicts
     - figures
   * - final
     - SIGNOFF PASS, 29 groups (``final_signoff``); frozen comparison,
       clock report, layout check, scan shift and reset test passed
     - setup at SS +5.0 ps (``queue[14]`` to ``seq_phase[0]``), TT
       +97.5 ps, FF +139.2 ps (the core reset's second flop to
       ``fs_req_row[11]``); hold +8.0 ps at FF; shift setup at SS
       +1,297.8 ps (``scan_en``); workload power 204.26 mW, standard cells
       68.46 mW; IR drop 1.69% (``VDD``) and 1.50% (``VSS``); clk 326.8 to
       376.6 ps on sign-off's SPEF, skew 49.8 ps over all 31,126 sinks;
       registers joined to a port -18.2 to +12.2 ps; every register on a
       port path within 22.6 ps of the mean (sign-off's clocks group)
   * - base
     - SIGNOFF PASS, 29 groups (``base_signoff``); layout check, scan
       shift and reset test passed; the clock report FAIL on the skew over
       all sinks, 61.0 ps against 60 ps (``clk_skew_all_sinks``, listed)
     - setup at SS +2.2 ps (``head_data[127]`` to
       ``stream_width_words[5]``), TT +84.2 ps and FF +115.8 ps (both the
       core reset's second flop to ``fs_req_tag[2]``); hold +8.6 ps at
       FF; shift setup at SS +1,032.5 ps (``scan_en``); workload power
       202.02 mW, standard cells 66.43 mW; IR drop 2.00% (``VDD``) and
       1.85% (``VSS``); clk 313.8 to 374.8 ps on sign-off's SPEF, skew
       61.0 ps over all 30,851 sinks (52.8 ps without the core reset's
       second flop); registers joined to a port -10.0 to +20.0 ps; every
       register on a port path within 30.5 ps of the mean (the core reset's
       second flop at SS)

Both layouts are byte-identical DEFs to the ones signed off before: the
base's to run 048's (and run 049's first run), the final revision's to run
049's second run, and each sign-off's line of recorded figures equals theirs. Excerpts:
``runs/signoff-050/base.txt`` and ``final.txt``.

Release runs
------------

``signoff run --release`` on each build of the whole run, one after the
other and nothing else of size beside them, against the
``runs/signoff.csv`` that the whole run had recorded:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - time
   * - ``signoff run signoff/rse_final.toml --release -j 8 -D
       build=build/final -D base=build/flow``
     - SIGNOFF PASS, 30 groups (lock 1 of 1, frozen 5 of 5, record 21 of
       21); every item as in the whole run
     - 02:04 to 03:18 (4,422 s to its last group)
   * - ``signoff run signoff/rse.toml --release -j 8``
     - SIGNOFF PASS, 30 groups (lock 2 of 2, faults 2 of 2, record 20 of
       20); every item as in the whole run
     - 03:18 to 04:30 (4,120 s to its last group)

Excerpts: ``runs/signoff-050/base_release.txt`` and ``final_release.txt``.

Views
-----

``make views`` and ``make views-check`` (4 threads) were run on both builds
of the clone while the final revision's whole sign-off ran, as soon as
both layouts were built; both passed: the GDS in
KLayout, the abstract timed at SS, TT and FF, an access point on each of
the 2,010 signal pins, and the flat timing of the netlist with the views'
SPEF and constraints in both modes. In ``func`` at SS the flat timing reads
setup -0.9 ps and hold +25.6 ps for the base, and +5.5 ps and +22.9 ps for
the final revision: the views' SPEF is the flow's extraction, on which the
flow's routed timing reads the base at -0.94 ps (listed), against
sign-off's +2.2 ps. ``runs/view_figures.py`` wrote
``runs/signoff-050/views_base.txt`` and ``views_final.txt``, with the
check's lines added below; ``doc/integration.rst`` takes its clock,
Liberty, boundary, drop and power figures from them and from this run's
reports.

Continuous integration
----------------------

``.ci/run`` from a fresh clone of ``6e00516`` with the lock beside it, an
empty home folder and ``CI=true``, once both release runs had ended and
nothing else ran: exit 0 after 2,759 s, a 13 GB build folder. Its layouts
of both revisions are DEFs byte-identical to the whole run's. The routed
slack gate read setup at SS at +5.52 ps in the final revision and -0.94 ps
in the base, the latter listed under ``rse_routed_wns_func_SS``; the gate
cases failed as they must. A first rehearsal, started beside the whole
run's final sign-off, was stopped after about 15 minutes when the free
memory fell to 4 GB, since two sign-off processes side by side had
exhausted the 47 GB once before (run 049).

Open, and not run
-----------------

- ``clk_skew_all_sinks``: the base's skew over all sinks, 61.0 ps on
  sign-off's SPEF against 60 ps, stays listed in ``signoff/pending``
  after the attempts of runs 047 and 048 (three structures of the memory
  matching, then the core reset's early clock). The final revision reads
  49.8 ps.
- ``rse_routed_wns_func_SS``: the flow's routed timing, and with it the
  views' flat timing, reads the base at -0.94 ps, where sign-off passes it
  by +2.2 ps.
- The final revision's insertion delay, 376.6 ps, is 3.4 ps from the 380 ps
  limit; its clock moves name instances of this placement and must be taken
  again after any change of RTL or placement.
- Surviving mutants. Sign-off's mutant group passes both revisions (base
  27 of 30 over the whole design and 18 of 20 over the control logic;
  final revision 28 of 30 and 18 of 20), and the survivors were read
  against the RTL and the interface, and simulated in a scratch copy with a
  second, mutated engine beside the original on the reset release bench's
  stimulus (12,213 edges, three core resets, every output compared each
  edge; a flipped bit of a lane's row data was caught at edge 203):

  - Bit 109 of vector-store macro 1 stuck at 0 (base only): bit 7 of the
    second-list vertical vector of one block, which the base never reads.
    The final revision reads it, and a bench of a picture whose lower
    vector rows carry only that block's second-list vector of +128 failed
    on the mutant in the scratch copy; the final revision's own mutant
    draw does not hold this mutant.
  - ``capture_ready`` of the token throttle set to 1 in reset (both): the
    engine takes a sibling token offered in its last reset cycle one edge
    early. Under the interface's hold rule the same offer transfers at the
    next edge anyway; only a sibling that withdraws its offer, which the
    interface forbids, shows it.
  - ``rewind`` stuck at 1 in the source ring (both): ``row_open`` stays 0.
    Only a start of picture inside a row, which the interface does not
    allow, shows a difference.
  - ``beat_valid_p`` of a window lane stuck at 1, or reset to 1 (both):
    it only enables the clock of the lane's output register at cycles where
    that register is written with 0 and already holds 0.

  No stimulus within the interface reaches any of them, so no better test
  was added. This rests on reading the RTL and on one simulated scenario;
  a formal proof of the lane mutants did not finish within 15 minutes.
