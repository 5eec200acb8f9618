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

![base revision, final layout, cell density (run 047's base layout of the present RTL, by make picture STAGE=6_final)](doc/layout_final.png)

## Status

Release 1.3, power recovery, is commit `353f33a` (tag `release-1.3`), signed
off in run 046; every release with its commit, results and open items is
listed in `doc/releases.rst`.

The commits after it mend four faults, and none of them is signed off yet
(run 047, `runs/047-reset-refill-clock.rst`):

- The ports of the `clk` domain are gated by the core reset itself. Copies
  with synchronizers of their own could open a port one edge before the
  logic behind it, which then dropped a window request or a sibling token.
- A resident column whose slot waits for an earlier answer is refilled
  before the column ahead and the next block row.
- `scan_en` is timed in the shift mode, against the 4 ns test clock.
- The clock report counts every sink of `clk` in the skew, the 25 memory
  clock pins as well as the registers. The memories are now matched like
  the taps, with stages below their tap's station.

Two directed benches (`make directed`, in CI and in sign-off's coverage and
mutant checks) fail on the two RTL faults and pass on the mended RTL.

Sign-off ran on an earlier form of the reset mend (commit `d0e6c84`, whose
copies took the core synchronizer's first flop): the final revision's whole
run failed only sign-off's crossings check on that structure before it was
stopped in DRC, and trials of the electrical, slack and power groups passed
on both revisions. Those trials also put the standard-cell power at about
71.0 mW (base) and 70.7 mW (final revision), over the 70 mW goal. That is
open in `signoff/pending`. The layouts of the present RTL are judged by the
flow alone, below.

## Targets against results

The figures below are the flow's own (the ECO stage's extraction and `make
routed-timing`) on the layouts of commit `5f5e805` (run 047), unless another
run is named. None of them is sign-off's.

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | not run on this RTL | not run on this RTL; at `d0e6c84`, SIGNOFF FAIL on crossings (the earlier reset mend), every other finished group passing |
| standard-cell power at SS (workload power less the memories') | <= 70 mW | about 71.0 mW (trial at `d0e6c84`) | about 70.7 mW (whole run at `d0e6c84`) |
| setup after routing, func, SS / TT / FF | >= 0 | +11.4 / +87.3 / +116.8 ps | **-47.6** / +32.9 / +81.7 ps (open) |
| hold after routing, SS / TT / FF | >= 0 | +25.3 / +16.6 / +8.9 ps | +21.0 / +12.6 / +6.8 ps |
| shift, setup at SS (scan_en included) | >= 0 | +1,076.5 ps | +959.3 ps |
| clk insertion delay at SS, all sinks (clock report) | <= 380 ps | 306.7 to 351.4 ps | 308.5 to 364.0 ps |
| clk skew at SS over all sinks (registers and memories) | <= 60 ps | 44.7 ps (47.7 ps at FF) | 55.5 ps (59.4 ps at FF) |
| port registers against the mean clock arrival | <= 30 ps | -20.5 to +9.5 ps | one of 230 over 30 ps (open) |
| routing, signals on M1 to M7 | no violation, open or short | router clean | router clean |
| bench, coverage, mutants, directed benches, faults | pass | pass (`signoff run --only lock,design,bench,coverage,mutants,faults` at `0989979`'s RTL and `make directed` at `5f5e805`) | the drop's bench and directed benches in CI |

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
comparison and the router and slack gates. `.ci/run` from a fresh clone of commit `f672022` (the flow and RTL of
`5f5e805`; later commits change the README only), with an empty HOME and
`CI=true` on an otherwise idle machine, passed in 1,470 s (25 min) at its
defaults (six jobs, four sign-off cores), with the final revision's setup
miss at SS passed by its row in `signoff/pending`; its build folder came to
13 GB, so CI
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
a routed stage by corner and mode), `make clock-report CLOCK_STAGE=6_final`,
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
