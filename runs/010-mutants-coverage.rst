Run 010: mutants and coverage of the testbench
==============================================

We ran the sign-off command's function checks on the RTL with the
testbench's runs as design.json lists them::

    signoff run signoff/rse.toml --only lock,design,bench,mutants,coverage \
      --out build/signoff_mut -j 4

The first run (bench of commit 4f957db, eleven runs) was the first in which
the mutants check started, after the source ring fix of commit 63463e9. Every
run passed, and coverage passed, but only 24 of the 30 mutants drawn over all
modules were caught, against a bar of 26.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - before (bench 4f957db)
     - after (bench 1d6706f)
     - with the exclusion (8d329c4)
   * - mutants caught, all modules
     - 26 of 30
     - 24 (80%)
     - 27 (90%)
     - 27 (90%)
   * - mutants caught, control logic
     - 14 of 20
     - 18 (90%)
     - 18 (90%)
     - 18 (90%)
   * - lines covered
     - 90%
     - 99.46%
     - 99.47%
     - 99.62%
   * - branches covered
     - 90%
     - 99.08%
     - 99.27%
     - 99.45%
   * - simulation time of all runs
     - 40 s
     - 12.5 s
     - 13.1 s
     - 13.7 s

Each run used the RTL of the working tree at its start, which the pipeline
changes to the window side, refill, source ring and hint unit were moving at
the time (the last run on commit 309c1e0 with further uncommitted changes to
the configuration, hint unit, vector store, refill and scheduler), so the draw
is not exactly the same set of mutants in all three. The last run drew the
same survivors as the second.

Survivors and the tests added
-----------------------------

Three survivors of the first run changed behaviour that a compliant
neighbour can see:

- The decoder reset synchronizer's bypass in test mode, stuck so that the
  decoder side stays in reset whenever ``test_mode`` is 1. No run drove
  ``test_mode``. The decoder reset run now starts with a test-mode step. It
  runs traffic with both reset inputs high and requires luma or records and
  source blocks or hints to move, then lowers each reset input and requires
  every ready and valid output of that reset's domains to be 0 before the
  next clock edge. It leaves test mode while the reset input is still low,
  so the release goes through the synchronizers. Caught in run
  ``test=dec_reset,seed=8``.
- The source ring's flag of a current picture, set from reset on. It shows
  only when a picture that follows picture 0 modulo 256 is released whole by
  picture 0's token.
- One bit of the release limit stuck at 1. It shows only when a later
  picture's token releases every row while the count of committed rows has
  that bit at 0.

Both need a picture released whole by the next picture's token before any
row of the next picture is in the ring, which the decoder's write-ahead of
three rows had always prevented. The new run ``test=release,seed=15``
numbers its first picture 255 and holds the luma of the next picture until
the token of picture 0 has been taken, and does the same again at 128
committed rows. It fails when the held luma is not taken within 4,000
cycles. Both mutants hang the ring there and are caught in that run.

Survivors left
--------------

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - vector store write data bit 109 stuck at 0
     - bit 51 of the right block, a second-list vector field, which the base
       revision stores and never reads
   * - sibling capture's accepted bit set during reset
     - a token offered at the last edge of a reset is taken one edge early;
       the sender must hold it until the transfer one edge later, and nothing
       reads the count before a configuration is applied
   * - source ring row-open flag cleared every cycle
     - it matters only for a start of picture inside an open row, which the
       luma rules never allow (a decoder reset writes an abort entry first)
   * - two lanes' P-stage valid (stuck at 1, and set in reset)
     - each only keeps the P register's clock gate open for longer; the
       register then loads 0, which it already holds between beats

All four kinds are below the bars, so signoff/pending carries no row for
mutants or coverage.

Coverage left
-------------

The hint unit's state default is excluded in signoff/rse.toml, because the
state register takes only its six codes from reset on. Three points remain
unreached: a start of picture inside an open row and a row of one beat in
the source ring, which the luma rules exclude, and a resident column of the
refill moving to the next block row with fewer rows loaded than the top of
its new band, which needs the refill to trail the window side by a whole
block row. They are left without an exclusion because a port could reach
them.

Not run here: gate-level simulation, and the mutants' replacement proofs,
which the command leaves undecided on a design of this size.
