Run 040: make signoff of both revisions for release 1.1
=======================================================

``make signoff REVISIONS="final base"`` was run once in a fresh clone of
commit 9389cb5 with an empty build folder, alone on the machine. The target
took 102 min 45 s of wall time (6,165 s): synthesis and both layouts at 8
threads, two whole sign-off runs of 46 and 41 minutes to their last group
(DRC, 2,743 s and 2,470 s), and the own scripts. The clock tree is run
038's (run 039 kept the distribution to eight taps off). What changed from
run 038 is that the base's ECO stage reads the constraints again on the
routed wires, as the final revision's already did, and that the drop's
testbench holds the frame store's request port off in its stress run.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - step
     - verdict
     - figures
   * - final_base_layout
     - PASS
     - the base to GDS; its ECO stage now reads the constraints, so the DEF
       differs from run 038's (the ECO stage inserted 110 hold buffers
       against 108, and rerouted 286 nets against 282)
   * - final_layout
     - PASS
     - 93,087 cells after synthesis, router clean; the DEF is byte-identical
       to run 038's
   * - final_signoff
     - PASS (SIGNOFF PASS, 28 groups; lock N/A, see below)
     - setup +10.0 / +96.2 / +137.2 ps at SS / TT / FF; hold +20.3 / +12.7 /
       +4.3 ps; IR 2.37% VDD, 2.10% VSS; worst slew 276.3 ps; workload
       power 274.1 mW; frozen 5 of 5; goal of 8 hints met; lines 1,386 of
       1,386 and branches 568 of 568 (was 567); mutants 28 of 30, control
       18 of 20
   * - final_frozen
     - PASS
     - pins, memories and 150,186 supply wires as the base's, none differ
   * - final_clock_report
     - FAIL
     - clk 358.4 to 405.3 ps (mean 376.6) against 380 ps; skew 46.9 ps; port
       registers -16.3 to +11.2 ps from the mean
   * - final_layout_check
     - PASS
     - utilization 59.28%, SLVT 12.13%, no signal above M7
   * - final_scan_shift
     - PASS
     - 32 of 32 chains on the final netlist
   * - final_reset_x
     - PASS
     - the reset test on the final netlist
   * - base_layout
     - PASS
     - nothing left to build
   * - base_signoff
     - PASS (SIGNOFF PASS, 27 groups; lock N/A, see below)
     - setup +12.1 / +93.7 / +128.8 ps; hold +18.5 / +12.4 / +6.8 ps (FF
       was +6.2 ps in run 038); IR 2.37% and 2.10%; worst slew 288.7 ps;
       power 271.9 mW
   * - base_clock_report
     - FAIL
     - clk 364.5 to 406.2 ps (mean 384.7) against 380 ps; skew 41.7 ps;
       port registers -17.4 to +6.8 ps, as in run 038
   * - base_layout_check
     - PASS
     - utilization 59.17%, SLVT 11.53%
   * - base_scan_shift
     - PASS
     - 32 of 32 chains
   * - base_reset_x
     - PASS
     - the reset test on the final netlist

The target exits non-zero, as it must while the clock reports fail. The two
misses stay in ``signoff/pending`` (``rse_clk_insertion``,
``rse_final_clk_insertion``). Excerpts are in ``runs/signoff-040/base.txt``
and ``runs/signoff-040/final.txt`` (written by ``runs/excerpt.py``), and
the recorded figures in ``runs/signoff.csv``.

No copy of the locked limits stood beside this clone, so both whole runs
read the lock group as not applicable. ``signoff run --only lock`` on the
same builds, with the limits in place, passed for both (2 of 2 and 1 of 1
items), and the release runs below judge it too. No other group depends on
that copy.

The clock reports now print the latest register's clock path stage by
stage. In both revisions it is a capture register of the source ring
(``u_src_ring.g_capture[7].held``), reached through the trunk and its tap
in 141.4 ps (base) and 154.3 ps (final revision), and then through seven
and five buffer levels with one clock gate.

Release runs
------------

``signoff run --release`` was run on each revision's configuration on the
builds above, one after the other, once the target had ended
(``--out build/flow/signoff_release`` and ``build/final/signoff_release``,
no ``--record``). Their verdicts are below.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - time
   * - ``signoff/rse.toml`` (base)
     - SIGNOFF PASS, 29 groups (lock 2 of 2, record 19 of 19 against
       ``runs/signoff.csv``)
     - 2,356 s
   * - ``signoff/rse_final.toml`` (final revision)
     - SIGNOFF PASS, 30 groups (lock, frozen and record included)
     - 3,062 s

At a release the drop's three extra runs do not count toward coverage and
mutants. The twelve design runs alone reach every line and branch of the
final revision and catch 28 of 30 mutants and 18 of 20 control mutants, so
those groups pass there as in the whole run. The release bars pass with the
two rows of ``signoff/pending`` in place, since those rows are the project's
own (the clock report's insertion target), which sign-off does not judge.
Excerpts are in ``runs/signoff-040/base_release.txt`` and
``runs/signoff-040/final_release.txt``.

After the release runs, ``make views`` and ``make views-check`` were run on
the base's build (the final revision's layout is unchanged from run 038,
whose views passed). Both passed in under three minutes: the abstract, pin
access and the flat timing (func SS setup 8.3 ps, hold 18.5 ps; shift SS
setup 2,616.8 ps, hold 18.5 ps), as in run 038.
