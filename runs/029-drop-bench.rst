Run 029: testbench of the final drop
====================================

The final drop adds up to two second-list candidates to each block's hints.
Its reference model and testbench are the base's, patched by
``eco/model.patch`` and ``eco/tb.patch``, which make applies with the RTL
patch to the copy under ``$(BUILD)/final``. Both were written from the
interface specification (Motion hints, Second-list candidates) and not from
the RTL. The protocol models in ``model/`` need no change, because the drop
changes no token rule.

What the patches add
--------------------

The model forms the base's list and then walks the second-list vectors of the
four co-located 8 by 8 blocks. Each component is negated in full integer
width before the product with ``scale_l1``, rounded and clamped as the first
list is, and skipped when its candidate is already listed. Two are taken at
most, and none when the picture has no reference or ``dist_l1`` is 0. Every
hint also carries its source and stored vector, so the testbench can count
which cases it has checked. The model gives the interface's three worked
examples exactly, and the examples run checks this at its start.

Each picture of the testbench now has a vector kind. The base's runs keep the
hashed vectors, whose second-list fields the drop now reads, so every base run
also checks second-list hints. Their ``scale_l1`` now equals ``scale_l0``
(it was 4095 - ``scale_l0``, which made a component that rounds at a half
rare), and one block in eight has second-list components at -8192, 8191, 0,
+-1 and +-2. Without that, the base runs passed on the drop with scaling
before negation, and only two of them failed with negation in 14 bits, so
sign-off's bench check, which runs only the base's twelve, would have missed
both. Directed pictures give each 16 by 16 block one of six kinds: first list only (with noise in the second-list
fields), backward only (noise in the first-list fields), bi-predicted,
extreme components (-8192, 8191, -8191, 0, +-1, +-2 and a few more),
duplicates (the second list equal to the negated first list, zero, or the
same in all four 8 by 8 blocks) and no vector. Three runs are added:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - run
     - stimulus
     - fails unless
   * - ``test=second_list,seed=16``
     - eight directed pictures: scales (l0, l1) of (256, 256), (4095, 4095),
       (256, 0), (0, 1) and (512, 768), one picture with ``dist_l1`` = 0, one
       without reference, one 64 pixels wide; the sibling holds R at 16, at
       40 and in between
     - second-list hints from bi-predicted and backward blocks, first-list-only
       blocks, -8192 and 8191 in each axis, a half rounded up, x at 96, y at
       R = 16 and at R = 40, a window moved up to the rows present, sources
       skipped as duplicates (a zero among them), blocks of seven and eight
       hints and blocks without second-list distance were all checked
   * - ``test=sustained,seed=17``
     - the base's workload run with every 8 by 8 block bi-predicted
     - a block reaches eight hints; first row within 7 cycles and 7 cycles a
       window, as in the base
   * - ``test=examples,seed=18``
     - the interface's examples of eight, seven and six hints at block 16 of
       block row 10 of 320 by 192 pictures, whose clamps leave the examples'
       origins as they are
     - the model gives the typed beats, and all three example blocks were
       checked at R = 40

Every run prints the blocks by hint count and the second-list cases it
checked. The runs that measure throughput also print
``FIGURE hint_candidates_max``, the most hints seen in one block.

The design file holds twelve runs at most and the base uses all twelve, so
the three runs are an extra bench in ``signoff/rse_final.toml``. Sign-off's
bench check runs only the design file's twelve, while coverage and mutants
run all fifteen. An extra bench does not count at a release.
``eco/design_final.py`` writes the copy's design file, which lists the
patched sources and the base's twelve runs.

Results on the drop
-------------------

All runs were built with Verilator as ``tests/run_bench.sh`` does (the last
builds without its DFG pass, ``-fno-dfg``, which takes ten of the eleven
minutes of a build), on the RTL patch of commit 2047513 of the drop's branch
with ``eco/model.patch`` and ``eco/tb.patch`` applied to a copy
(``patch -p1 --fuzz=0``).

.. list-table::
   :header-rows: 1

   * - run
     - base RTL
     - drop RTL
     - seconds (drop)
   * - the base's twelve runs
     - all fail at the first block's hints
     - all pass
     - 22.4 together
   * - ``test=second_list,seed=16``
     - fails
     - passes
     - 1.0
   * - ``test=sustained,seed=17``
     - fails
     - passes
     - 2.4
   * - ``test=examples,seed=18``
     - fails
     - passes
     - 3.3

On the drop the second-list run checked 914 hints of 240 blocks, of which 14
blocks had eight hints and 13 had seven. It saw 66 second-list hints from
bi-predicted blocks and 47 from backward blocks, 210 sources skipped as
duplicates (137 of them zero), -8192 in 6 hints on x and 10 on y, 8191 in 8
and 4, 41 components rounded at a half, and 14 hints at y = +-16 with R = 16.
In the sustained run all 384 blocks had eight hints. The base's workload run
had 65 blocks of eight hints and 128 of seven, and met -8192 and 8191 in both
axes.

.. list-table:: Figures of the drop (bench of the sign-off run below)
   :header-rows: 1

   * - figure
     - base (run 028)
     - drop
   * - ``first_row_cycles``
     - 7
     - 7
   * - ``window_cycles``
     - 7.000
     - 7.000 (workload and sustained)
   * - ``hint_candidates_max``
     - not printed
     - 8 (workload and sustained)

Checks seen to fail
-------------------

Each new check was run once on a bad input. The model faults were made in a
copy of the patched model in the build folder, selected by a plusarg that the
committed testbench does not have, and were run on the bench as first
committed, before the base runs' second-list vectors changed. The RTL faults
are the drop's own mutant patches (``eco/mutants``) on the copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bad input
     - what failed
   * - the base RTL under the drop's testbench
     - every run, at its first block: ``hint ... candidate 3 ... last 1,
       expected ... last 0`` and ``ends after 4 of 5 candidates``
   * - the base RTL, with the model's second list switched off (an earlier
       form of the bench)
     - the sustained run: ``at most 6 hints in a block, expected 8``; the
       second-list run: ``second-list run did not reach every directed
       case``; the examples run: ``model: 6 hints in the example of 7``
   * - model negates in 14 bits
     - the second-list run at picture 16, block row 0, block 0, candidate 5:
       the engine gave (96, 0) from a stored x of -8192, the model (-96, 0).
       The examples and sustained runs pass, since neither holds -8192.
   * - model scales before it negates
     - all three runs. The examples run: ``model: example of 6 hints,
       index 4: (-1, 0, 247, 152), expected (3, 2, 251, 154)``, and the
       second-list run at block 2: the engine (-96, -10), the model (-96, -9)
   * - directed vectors replaced by hashed ones
     - the second-list run: ``second-list run did not reach every directed
       case``
   * - model keeps one second-list candidate
     - all three runs; the examples run: ``model: 7 hints in the example of
       8``
   * - RTL negates in 14 bits
     - every run but the sustained one; the second-list run at the same
       hint (engine (-96, 0), model (96, 0)), the workload run at picture 17,
       block row 3, block 2, candidate 6
   * - RTL scales before it negates
     - every run but the stress run; the workload run at picture 17, block
       row 0, block 3, candidate 5: engine (0, -40), model (1, -40)
   * - RTL counts candidates in 3 bits
     - every run, at the RTL's own assertion in the hint unit. Built without
       assertions, every run fails at the first block of eight: ``candidate 7
       ... last 0, expected ... last 1``, then ``extra hint``

Sign-off
--------

The copy was made by hand (``cp -r rtl tb model``, then the patches of
``eco/`` in name order with ``--fuzz=0``, then ``eco/design_final.py``),
because ``eco/final.mk`` was still on its own branch::

    signoff run signoff/rse_final.toml -D build=build/drop \
      --only bench,coverage,mutants --out build/signoff_drop -j 2

It ended in SIGNOFF PARTIAL with bench, coverage and mutants passed (22
minutes at -j 2, 20.4 s of RTL simulation for all fifteen runs):

.. code-block:: text

    PASS  coverage     4 of 4 items passed, 448 s
    PASS  bench        16 of 16 items passed, 687 s
    PASS  mutants      2 of 2 items passed, 1303 s
    figures: bench_first_row_cycles=7 bench_window_cycles=7 bench_lanes=5 bench_hint_candidates_max=8

.. list-table::
   :header-rows: 1

   * - figure
     - bar
     - base (run 010)
     - drop
   * - lines covered
     - 90%
     - 99.62%
     - 99.64% (1,378 of 1,383)
   * - branches covered
     - 90%
     - 99.45%
     - 99.47% (565 of 568)
   * - mutants caught, all modules
     - 26 of 30
     - 27
     - 28
   * - mutants caught, control logic
     - 14 of 20
     - 18
     - 18

The same configuration with ``--only design`` passes its 14 items on the
copy's design file. The bench of commit 4b12b6b gave the same figures. The hint unit's state
default is still the one excluded point, and the
exclusion's reason now speaks of the unused codes in general. The three
points left are the base's (``ref_fill.sv`` line 721 and ``src_ring.sv``
lines 225 and 315). No mutant of the hint unit survived. The four survivors
are of the kinds that run 010 lists for the base: the sibling capture's ready
stuck at 1 in reset, the source ring's rewind condition stuck at 1 (it acts
only on a start of picture inside an open row), and two lanes' P-stage valid
stuck at 1 or set in reset. No better test was written for them here.

Not run and open
----------------

Gate-level simulation, equivalence and every layout check of the drop were
not run here, and ``signoff/rse_final.toml`` has no layout part yet. The three
drop runs are outside the bench check and do not count at a release. The
patches apply only to the base testbench as it stands at commit a5f890c, so a
later change to ``tb/rse_tb.sv`` or ``tb/rse_model_pkg.sv`` stops
``final-sources`` until they are made again. ``eco/final.mk`` does not yet
run ``eco/design_final.py``.

The testbench judges each block's hints at the range that the engine
reports, within what the rows present allow, as the base does. The examples
are checked in 320 by 192 pictures and not in the interface's 3840 by 2160
one. The base runs meet -8192 and 8191 in about one block in eight, but only
the directed run counts them and fails when they are missing.
