Run 029: equivalence of the final netlist
=========================================

The stitched netlist had never been proved equal to the RTL. Its check, a
target now dropped, compared a stitched placement of run 012 with the RTL,
with scan_en held at 0 and scan_out taken off both sides, and gave no answer
after 14 min 40 s. That log was not kept, so we ran the same job again on the
final netlist of run 028 (``6_final.v``, RTL of commit ``1208f14``), this time
with the synthesis stages of the same run as hints and a budget of 900 s. It
again gave no answer, after 13 min 45 s at 4 threads. The search for a
relation between the registers used up its share at 822 s, 39,571 registers
were left without a partner, and no difference reached a port.

Cause
-----

Against the RTL, the reference holds word-level registers with no names from
the netlist, so the equivalence checker has to work out which flop is which
register bit. The hints from synthesis describe the synthesized netlist, and
the final netlist no longer looks like it in two ways that matter. Every flop
except the 14 reset synchronizer flops is a scan flop (33,286), whose next
state is a mux of D and SI that becomes D only once the held scan_en has been
carried through its buffer tree. The clock tree step also copies each clock
gate for every 64 registers, so the 33 gates of the synthesized netlist have
become 526, and 493 of them have no counterpart in the RTL or in the
synthesized netlist.

The copies are what stops a one-to-one pairing. A first try of the final
netlist against the synthesized one, with registers paired by name, gave no
answer after 52 s. It left 493 registers without a partner, all of them clock
gates, and 253 of the 256 it listed were ``*_copyN`` gates.

Fix
---

The proof is now made in two steps. ``make equiv`` (renamed by
its step) proves the synthesized netlist equal to the RTL, as before.
``make equiv-final`` proves the final netlist equal to the synthesized one.
The layout renames no register, because the scan swap only changes the master,
so registers are paired by name. scan_en is held at 0, scan_out is a wire in
both copies (only the final netlist drives it, from the chains), and a clock
gate is read as the enable of its flops, so a copy needs no partner of its
own. test_mode is left free. Buffers, the clock tree, hold cells, tie cells
and resizing need nothing special. Taken together the two steps say that the
final netlist equals the RTL with scan_en at 0.

.. list-table:: Run 028 before and after (4 threads)
   :header-rows: 1

   * - check
     - result
     - wall time
   * - final netlist against the RTL, as the dropped target did it
     - no answer (fails)
     - 13 min 45 s
   * - final netlist against the synthesized one, registers paired, gates as
       cells
     - no answer (fails), 493 gate copies without a partner
     - 52 s
   * - ``make equiv-final`` (final netlist against the synthesized one)
     - equivalent: 74,351 points (1,513 outputs, 66,699 register inputs,
       6,139 memory pins), 33,333 registers and gates against 33,826
     - 12 s
   * - the same on the routed netlist before fill (``5_2_route``, written
       from the database without taps)
     - equivalent
     - 11 s
   * - ``make equiv`` (synthesized netlist against the RTL)
     - equivalent, 25 memories compared at their pins
     - 26 s

Bad inputs
----------

``make equiv-final-case`` applies ``tests/cases/scan_swap_data.sed`` to the
final netlist, which swaps the D and SI pins of the scan flop
``u_ref_fill.need_reassign[0]``. With scan_en at 0 that flop then loads from
the chain. The target passes only if the check fails with a difference, and
on run 028 it did, in 11 s, with a single difference at that flop's data
input. We also tried other changes to run 028's final netlist by hand:

.. list-table::
   :header-rows: 1

   * - change
     - result
   * - the first ``AND2x2`` (``_096443_``) made an ``OR2x2``
     - difference, at the data of ``g_lane[1].u_win_lane.row_data[*]``, with
       ``_096443_`` named as the suspect
   * - the enable of one gate copy
       (``g_lane[0].u_win_lane.u_gate_x.u_icg_copy1``) moved to the enable
       net of ``u_gate_p``
     - difference, at ``g_lane[0].u_win_lane.words[*]``, with the copy named
   * - the SI pins of ``u_ref_fill.need_reassign[0]`` and ``[1]`` swapped
     - equivalent, as expected, since the scan path is held off
   * - a wall budget of 1 s
     - no answer, and ``make equiv-final`` fails

Not checked
-----------

The scan path is not compared, so a swapped or broken chain link passes this
proof. Only the scan shift simulation catches such a fault, and CI runs it on
the placed netlist, so a chain change made after placement is not caught
there. Because there are two clocks, glitches on clocks and resets and the
clock crossings are not checked, and a gate copy is compared only as the
enable of its flops. The memories are compared at their pins. The check reads
the netlist that the flow writes beside the final database, and does not
compare it with the DEF that sign-off reads. ``make equiv-final`` needs the
final netlist of ``$(BUILD)`` and fails without it, so it cannot run in CI
until CI reaches the final stage. A routed stage can be checked by writing its
netlist first (``make scan-netlist STAGE=5_2_route``, then ``make equiv-final
FINAL_NETLIST=build/flow/5_2_route.v``).
