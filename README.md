# rse: row-synchronization engine

The row-synchronization engine sits between the source decoder and one encoder
core of a low-latency transcoder. It holds 19 rows of decoded luma in a source
ring of nine 256x256 SRAMs, a 96-row by 256-pixel window of the reference
picture in twelve 64x256 SRAMs, and two block rows of motion vectors in four
256x128 SRAMs. Decoded-row tokens from the decoder and reconstructed-row tokens
from the sibling core decide what it may serve: 16x16 source blocks, motion
hints, and 32x32 reference windows on request, five rows a cycle (`LANES` = 5).
The target is ASAP7 at 1.41 GHz in one flat level, `rse`, in two revisions:
the base, with up to six hints a block, and the final drop, which adds up to
two second-list hints (`doc/final_drop.rst`) in the same outline and pinout.

![base revision, final layout, cell density (made by make picture STAGE=6_final from run 048's base layout, to which run 050's is byte-identical)](doc/layout_final.png)

![final revision, final layout, cell density (made by make picture STAGE=6_final from run 049's second final layout, to which run 050's is byte-identical)](doc/layout_final_drop.png)

## Status

Release 1.4 is commit `62f57e9` (tag `release-1.4`), from run 050
(`runs/050-release-1.4.rst`). The final revision is signed off; the base is
not, because its clk skew over all sinks is 61.0 ps against 60 ps. Every
release with its commit, results and open items is listed in
`doc/releases.rst`.

Since release 1.3 it mends four faults (run 047,
`runs/047-reset-refill-clock.rst`):

- The ports of the `clk` domain are gated by the core reset itself. Copies
  with synchronizers of their own could open a port one edge before the
  logic behind it, which then dropped a window request or a sibling token.
- A resident column whose slot waits for an earlier answer is refilled
  before the column ahead and the next block row.
- `scan_en` is timed in the shift mode, against the 4 ns test clock.
- The clock report counts every sink of `clk` in the skew, the 25 memory
  clock pins as well as the registers.

Two directed benches (`make directed`, in CI and in sign-off's coverage and
mutant checks) fail on the two RTL faults and pass on the mended RTL.

Both revisions are laid out anew (run 048, `runs/048-power-setup-timers.rst`)
with LVT copies of lightly loaded clock gates, BUFx2 matching stages and LVT
leaf buffers, which keep the standard-cell power under its goal. The core
reset's synchronizer has a region by the ports it gates and an early clock,
the ECO stage repairs setup on routed wires, the matching stages also answer
the worst setup paths, and the flow's routed timing runs in OpenROAD's timer,
which reads output budgets as sign-off does. In the final revision, moves of
single registers and gates within their clock taps (run 049,
`runs/049-final-setup-clock-moves.rst`, set in `flow/final.mk`) close setup
at SS from the scheduler's queue head to its sequencer: the sequencer's
registers take their clock from BUFx2 cells of their own about 10 ps after
their leaves, and the queue head's gate copies hang from a buffer of their
own on the tap, the busiest as an ICGx4DC. No ECO or metal-change script was
retired: both revisions are laid out by the flow from the RTL, and the ECO
stage runs in every layout.

Two items stay open in `signoff/pending`: the base's skew over all sinks,
61.0 ps against 60 ps (its earliest sink is the core reset's early-clocked
second flop; 52.8 ps without it), and the flow's routed timing of the base
at SS, -0.94 ps where sign-off reads +2.2 ps.

## Targets against results

Both revisions' figures come from run 050: `make signoff REVISIONS="final
base"` from a fresh clone of `6e00516` with the locked limits beside it, and
`signoff run --release` on each of its builds. The clock figures
are the project's clock report on sign-off's SPEF; the slack gate's are from
the CI rehearsal of run 050.

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS (29 groups; `signoff run --release` SIGNOFF PASS, 30 groups) | SIGNOFF PASS (29 groups; `signoff run --release` SIGNOFF PASS, 30 groups) |
| standard-cell power at SS (workload power less the memories') | <= 70 mW | 66.43 mW (workload 202.02 mW) | 68.46 mW (workload 204.26 mW) |
| setup, func, SS / TT / FF, register and output paths (sign-off) | >= 0 | +2.2 / +84.2 / +115.8 ps | +5.0 / +97.5 / +139.2 ps |
| hold, worst of both modes and corners (sign-off, at FF) | >= 0 | +8.6 ps | +8.0 ps |
| shift, setup at SS (sign-off, scan_en included) | >= 0 | +1,032.5 ps | +1,297.8 ps |
| setup at SS, the flow's routed timing (slack gate) | >= 0 | -0.94 ps (listed) | +5.52 ps |
| clk insertion delay at SS, all sinks (clock report on sign-off's SPEF) | <= 380 ps | 313.8 to 374.8 ps | 326.8 to 376.6 ps |
| clk skew at SS over all sinks (registers and memories) | <= 60 ps | **61.0 ps** (open; 52.8 ps without the core reset's flop) | 49.8 ps |
| registers joined to a port through buffers and inverters alone, against the mean clock arrival (clock report, SS) | <= 30 ps | -10.0 to +20.0 ps | -18.2 to +12.2 ps |
| every register on a port path against the mean, the core reset's second flop and the registers behind the gated valid and ready outputs included (sign-off's clocks group, every corner) | <= 35.46 ps | 30.5 ps (`u_core_rst.stage2` at SS; 16 of 16 items pass) | 22.6 ps (`u_core_rst.stage2` at SS; 16 of 16 items pass) |
| bench, coverage, mutants, directed benches, faults | pass | passed in the whole run (mutants 27 of 30 and 18 of 20 caught; the survivors are listed in run 050's record) | passed in the whole run (mutants 28 of 30 and 18 of 20; no fault cases are listed for it) |

Earlier releases' figures are in `doc/releases.rst` and the run records it
names.

## Using it

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`,
Verilator, and rumur for the protocol models.

The test command, which CI runs:

    make ci

It runs one make graph of jobs side by side (`tests/signoff.mk`): sign-off's
lock, design, bench, coverage and mutant checks, the four-state reset tests,
synthesis and its equivalence with the RTL, the full-size layout through
placement, clock tree, routing, the ECO stage and GDS, then the router gate,
sign-off's placement, macro, grid and routing checks and `--early` on the
final DEF, the routed slack gate at SS and FF in both modes (negative slack
fails unless `signoff/pending` lists it), the scan shift through all 32 chains
with its cut-link case, the reset test and layout check on the final netlist
and DEF, and the equivalence of the final netlist with the synthesized one.
Beside them it applies the final drop's patches and runs its synthesis and
equivalence, its bench with the second-list runs, the hint unit's directed
test and mutants, and its layout in the base's floorplan with the frozen
comparison and the router and slack gates. `.ci/run` from a fresh clone of commit `6e00516` (the flow of release
1.4; the later commits change records, documents and open items only),
with the locked limits beside it, an empty HOME and `CI=true`, passed in
2,759 s (46 min) at its defaults (six jobs, four sign-off cores) in run 050;
the routed slack gate read setup at SS at +5.52 ps in the final revision
and passed the base's -0.94 ps by the row `rse_routed_wns_func_SS`. Its build folder came to 13 GB, so CI
needs at least that much free disk (a full disk stops it with
"No space left on device", and `.ci/run` prints the free space before and
after). CI goes
through GDS and the gates above for both revisions; sign-off's slack,
electrical, IR, power, DRC, LVS and gate-level groups run only in `make
signoff`.

Sign-off from a clean checkout, one whole run at a time:

    make signoff                   # both revisions, about two hours
    make signoff REVISIONS=base    # the base alone (REVISIONS=final: the final
                                   # revision, with the base's layout it reads)

Each revision is built to GDS, judged by its whole sign-off run (recorded in
`runs/signoff.csv`), and then by the project's own scripts on its final
layout: the clock report (insertion, skew, port registers), the layout check,
the scan shift through all chains and the four-state reset test on the final
netlist, and for the final revision the frozen comparison with the base. One
summary line a verdict follows; any failure fails the target.

Other targets: `make final` (layout to GDS; `BUILD=build/final
REVISION=final` for the final revision), `make views` (GDS, LEF abstract,
Liberty at SS, TT and FF, netlist, SPEF by corner, SDC by mode, see
`doc/integration.rst`), `make routed-timing STAGE=6_final` (setup and hold of
a routed stage by corner and mode, in OpenROAD's timer), `make clock-match`
(the next matching stages of a built layout, from its clock, stage and
setup path reports), `make clock-report CLOCK_STAGE=6_final`,
`make frozen-compare`, `make equiv`, `make equiv-final`, `make bench`, `make
final-bench`, `make ir-estimate`, `make picture STAGE=...`. The clock report,
the drop estimate and the picture write the stage's DEF again first, so they
should not run while a sign-off run reads that DEF.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, `rtl/files.f` in order |
| `tb/`, `tests/` | testbench, reference model, memory models, run scripts and gates |
| `eco/` | the final drop as patches, and its make targets |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and by clock and interface; `flow.sdc` for the flow |
| `flow/` | flow settings and floorplan, pin, grid, clock, ECO, view and check scripts |
| `tools/` | the tool command lines and synthesis script, and which tool runs each step |
| `model/` | Murphi models of the token protocol and the G stage |
| `doc/` | specification, interface, integration notes, the final drop, protocol models, design review, releases |
| `signoff/` | sign-off configurations of both revisions, locked limits, open items |
| `runs/` | run table and run records |

Build results go to `build/`, which is not committed.
