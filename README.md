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

![base revision, final layout, cell density (run 048's base layout, by make picture STAGE=6_final)](doc/layout_final.png)

## Status

Release 1.3, power recovery, is commit `353f33a` (tag `release-1.3`), signed
off in run 046; every release with its commit, results and open items is
listed in `doc/releases.rst`.

The commits after it mend four faults (run 047,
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

Run 048 (`runs/048-power-setup-timers.rst`) laid both revisions out again and
brought the standard-cell power back under its goal (66.4 mW base, 68.9 mW
final revision, against 70 mW) with LVT copies of lightly loaded clock gates,
BUFx2 matching stages and LVT leaf buffers. The core reset's synchronizer has
a region by the ports it gates and an early clock, the ECO stage repairs setup
on routed wires, the matching stages also answer the worst setup paths, and
the flow's routed timing runs in OpenROAD's timer, which reads output budgets
as sign-off does. The whole sign-off of both revisions (`make signoff
REVISIONS="final base"` from a fresh clone of `5ac3fa9` with the locked limits
beside it) gives the base SIGNOFF PASS (29 groups) and the final revision
SIGNOFF OPEN: of its groups only slack fails, with setup at SS 8.2 ps short
on 8 endpoints from the scheduler's queue to its sequencer. The
project's own clock report on sign-off's SPEF then reads the base's skew over
all sinks at 61.0 ps against 60 ps; its earliest sink is the core reset's
early-clocked flop (52.8 ps without it). Both misses stand in
`signoff/pending`. No release has been made from it; `signoff run --release`,
the views and a new release were not run.

## Targets against results

The figures come from run 048's whole runs (`make signoff` from a fresh
clone of `5ac3fa9`, the locked limits beside it), whose layouts the later
commits rebuild byte for byte (they change the flow's own routed timing,
records and documents only); the flow's routed timing of the final
revision is `make routed-timing` at `86fd4af` on the same layout.

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | SIGNOFF PASS (29 groups) | SIGNOFF OPEN (28 groups passed; slack open) |
| standard-cell power at SS (workload power less the memories') | <= 70 mW | 66.43 mW (workload 202.02 mW) | 68.94 mW (workload 204.70 mW) |
| setup, func, SS / TT / FF (sign-off) | >= 0 | +2.2 / +84.2 / +115.8 ps | **-8.2** (8 endpoints, open) / +87.1 / +110.9 ps |
| hold, worst of both modes and corners (sign-off, at FF) | >= 0 | +8.6 ps | +6.3 ps |
| shift, setup at SS (sign-off, scan_en included) | >= 0 | +1,032.5 ps | +1,197.0 ps |
| setup at SS, the flow's routed timing (slack gate) | >= 0 | -0.94 ps (listed; CI rehearsal) | -5.98 ps (listed) |
| clk insertion delay at SS, all sinks (clock report on sign-off's SPEF) | <= 380 ps | 313.8 to 374.8 ps | 325.6 to 377.3 ps |
| clk skew at SS over all sinks (registers and memories) | <= 60 ps | **61.0 ps** (open; 52.8 ps without the core reset's flop) | 51.7 ps |
| port registers against the mean clock arrival | <= 30 ps | -10.0 to +20.0 ps | -16.8 to +12.3 ps |
| sign-off's clocks group (every corner, registers on port paths within 30 ps) | pass | pass (16 of 16) | pass (16 of 16) |
| bench, coverage, mutants, directed benches, faults | pass | passed in the whole run | passed in the whole run (no fault cases are listed for it) |

Release 1.3's figures (run 046) are in `doc/releases.rst` and
`runs/045-046-acceptance.rst`.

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
comparison and the router and slack gates. `.ci/run` from a fresh clone of commit `311ffaa` (the flow of run 048; the
later commits change records, documents and the open items' wording only),
with the locked limits beside it, an empty HOME and `CI=true`, passed in
2,206 s (37 min) at its defaults (six jobs, four sign-off cores), run after
the whole sign-off had ended; the routed slack gate passed the misses at SS
by the row `rse_routed_wns_func_SS` (base -0.94 ps, final revision -5.98
ps). Its build folder came to 13 GB, so CI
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
