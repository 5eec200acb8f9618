Releases
========

A release is named by the commit that it ships. Its figures come from one
``make signoff`` run of both revisions from a fresh clone, at the commit given
with the run; later commits up to the release change only records, documents
and the list of open items. From release 1.3 on, ``runs/signoff.csv`` holds
the figures of the whole runs of the run that the release names. Each release
commit also carries a tag (``release-1.0``, ``release-1.1``, ``release-1.2``,
``release-1.3``, ``release-1.4``), which a fresh clone of the repository may not hold, so the
commit is the reference.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 32 30

   * - release
     - commit
     - results from
     - what changed
     - open
   * - 1.0
     - ``0ec0313``
     - run 038, ``make signoff`` of both revisions from a fresh clone of
       ``bd0422a``
     - first hand-off: the base and the final drop, both signed off
       (SIGNOFF PASS, 28 and 29 groups), with the hand-off views of both
       revisions and the integration notes
     - clk insertion delay at SS, 364.5 to 406.2 ps (base) and 358.4 to
       405.3 ps (final revision) against 380 ps; one branch of the refill
       logic not reached by the drop's testbench; the flow's own timing of
       the final revision 20.8 ps below sign-off's
   * - 1.1
     - ``622366e``
     - run 040, ``make signoff`` of both revisions from a fresh clone of
       ``9389cb5``
     - a pre-built clock distribution to eight taps tried and kept off
       (run 039); the drop's testbench reaches every branch; the final
       report and both revisions' ECO stages read the constraints again on
       the routed wires (flow within 3.8 and 6.1 ps of sign-off); the
       equivalence include named by its step
     - clk insertion delay at SS as in release 1.0, 364.5 to 406.2 ps and
       358.4 to 405.3 ps; the distribution to eight taps read 331.1 to
       418.2 ps (skew 87.1 ps) and 381.8 to 429.9 ps balanced
   * - 1.2
     - ``5b58816``
     - run 042, ``make signoff`` of both revisions from a fresh clone of
       ``58156e2``; the final revision, rebuilt from its ECO stage at
       ``e9e4e21``, by ``signoff run --release``; reproduced in one go by
       run 043, ``make signoff`` of both revisions from a fresh clone of
       ``5b58816`` (both SIGNOFF PASS, the same figures), whose final
       revision's figures stand in ``runs/signoff.csv``
     - the clock distribution by stations on shortest paths (run 041) is
       the default tree of both revisions: clk insertion 321.2 to 363.4 ps
       (base) and 310.1 to 354.1 ps (final revision), skew 42.2 and
       44.0 ps; the ECO stage repairs slew once more on the routed and
       extracted wires
     - none in ``signoff/pending``; workload power about 17 mW (6%) above
       release 1.1's; stations near the pin closer than planned; the base's
       latest register 3.4 ps over the plan's trial target of 360 ps
   * - 1.3
     - ``353f33a``
     - run 046, ``make signoff`` of both revisions from a fresh clone of
       ``836b074`` with the locked limits beside it, in one go (both
       SIGNOFF PASS, every own step passing); ``signoff run --release`` on
       each of its builds; its whole runs' figures stand in
       ``runs/signoff.csv``
     - power recovery: a clock gate for each memory beside its pin, 58
       register-group clock gates, smaller tree cells, a setup margin in
       the repairs and leakage recovery in the ECO stage; workload power
       204.2 mW (base) and 204.4 mW (final revision) with 68.6 and 68.5 mW
       of standard cells, against the goals of 220 and 70 mW; the ECO stage
       bounds the leakage recovery's slew and buffers bare input ports
       (run 045)
     - none in ``signoff/pending``; base hold at FF +2.0 ps on the input
       ``fs_req_ready``; matching stages tied to the placement; the
       stations' tree above the leaves still about 11 mW
   * - 1.4
     - ``62f57e9``
     - run 050, ``make signoff`` of both revisions from a fresh clone of
       ``6e00516`` with the locked limits beside it, in one go (both
       SIGNOFF PASS; every own step passing but the base's clock report,
       on its listed skew); ``signoff run --release`` on each of its
       builds; its whole runs' figures stand in ``runs/signoff.csv``
     - four faults mended (run 047): the ports of the ``clk`` domain gated
       by the core reset itself, resident columns refilled first,
       ``scan_en`` timed in shift, skew over every sink of ``clk``; both
       revisions laid out again with cheaper clock cells, the core reset's
       region and early clock, a routed setup repair in the ECO stage and
       matching stages that answer setup paths (run 048); the final
       revision's setup closed by clock moves within its taps (run 049);
       workload power 202.0 mW (base) and 204.3 mW (final revision), with
       66.4 and 68.5 mW of standard cells
     - ``clk_skew_all_sinks``: the base's skew over all sinks 61.0 ps
       against 60 ps; ``rse_routed_wns_func_SS``: the base at -0.94 ps in
       the flow's routed timing (sign-off +2.2 ps); the final revision's
       insertion delay 376.6 ps, 3.4 ps under the limit
