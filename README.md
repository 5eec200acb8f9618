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

![base revision, final layout, cell density (run 036)](doc/layout_final.png)

## Status

The base revision is **signed off**: `make signoff REVISIONS=base` from a
fresh clone of commit `5161673` (run 037) rebuilt it to GDS and its whole
sign-off run ended in SIGNOFF PASS, 28 groups. One target of the
specification that sign-off does not measure is missed: the clock tree's
insertion delay, 364.5 to 406.2 ps against 380 ps, after three recorded
attempts (`signoff/pending`). The RTL of `1208f14` was corrected once since
its freeze, at the cause of a fault that a new directed bench run found (the
refill logic took a flush acknowledge held from before a core reset as its
own; commit `92e9b71`, `runs/029-bench-gaps.rst`).

The final revision is built and laid out in the base's floorplan, and its
outline, pins, memories and grid match the base's, but its whole sign-off run
has not been made, so it is **not signed off** and release 1.0 is not tagged.
What has been run on it is in `doc/final_drop.rst`.

Figures for the base come from run 037 (`runs/signoff-037/whole.txt`,
`runs/037-make-signoff.rst`) unless another run is named; figures for the
final revision come from its layout final036 (same commit's flow, `make final
BUILD=build/final REVISION=final`, 8 threads) and the runs named.

## Targets against results

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups, 61 min at `-j 8` (run 037) | not run |
| setup after routing, func | >= 0 at SS, TT, FF | +12.1, +93.7, +128.8 ps (sign-off) | +4.8, +95.9, +131.1 ps (flow's routed timing) |
| hold after routing | >= 0 | +18.5, +12.4, +6.2 ps (sign-off) | +19.9, +13.5, +6.4 ps (flow's routed timing) |
| clk insertion delay at SS | <= 380 ps | **364.5 to 406.2 ps** (open) | not measured on sign-off's parasitics; same clock scripts |
| clk skew at SS | <= 60 ps | 41.7 ps | not measured |
| port registers against the mean clock arrival | <= 30 ps | -17.4 to +6.8 ps | not measured |
| routing, signals on M1 to M7 | no violation, open or short | router 0 violations; sign-off routing passes | router 0 violations |
| DRC (sign-off's sample of windows), LVS | pass | pass; DRC passes on a second draw of windows too (`--seed 2`) | not run |
| slew, capacitance | <= 320 ps | worst 288.5 ps | not run |
| static IR drop at SS | <= 3% per rail | 2.37% VDD, 2.10% VSS | not run |
| equivalence | proved | final netlist (sign-off) and synthesized netlist against the RTL | synthesized netlist against the patched RTL (CI) |
| bench, coverage, mutants, gate-level runs | pass | pass; lines and branches 100% with three exclusions; mutants 27 of 30, control 18 of 20 | bench 15 runs pass (`make final-bench`, CI); coverage and mutants passed before the refill correction |
| workload power at SS | figure | 271.9 mW | not measured |
| first window row after request; lanes x cycles a window | <= 7; <= 36 | 7; 5 x 7.000 = 35 | 7; 35 |
| hints for a block with every second-list source | 8 (own goal) | n/a | 8 (`make final-bench`, run `sustained`) |
| cells after synthesis, planned 82,000 | <= 164,000 | 92,649 | 93,112 |
| utilization (cells after scan plus memories, over the core) | <= 64% | 59.17% | 59.28% |
| die | 118,080 to 118,095 um2 | 290.412 x 406.62 um (118,087 um2) | same outline |
| outline, pins, memories and grid as the base's | identical | n/a | identical (`make frozen-compare`; sign-off's frozen check) |
| SLVT share | <= 35% | 11.53% | 12.13% |
| scan | 32 chains, shift test | 32 of 32 on the final netlist | not run |
| four-state reset test | no control output unknown | pass on RTL, synthesized and final netlists | not run |

Excerpts of the sign-off reports are in `runs/signoff-*/`; the figures that
sign-off records are in `runs/signoff.csv`. Open items stand in
`signoff/pending`. Each deciding run has a record in `runs/`, and
`runs/runs.csv` is the table of runs.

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
comparison and the router and slack gates. From a fresh clone with an empty HOME and `CI=true` (commit `5161673`), `make ci` passed in 43 min 9 s of wall time, with its jobs at four side by side and sign-off's at two cores, beside a whole sign-off run on the same machine. It was not timed at its defaults (six jobs, four cores) on an idle machine, so the aim of 30 minutes is not shown to be met.

Sign-off from a clean checkout, one whole run at a time:

    make signoff                   # both revisions
    make signoff REVISIONS=base    # the base alone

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
| `doc/` | specification, interface, integration notes, the final drop, protocol models, design review |
| `signoff/` | sign-off configurations of both revisions, locked limits, open items |
| `runs/` | run table and run records |

Build results go to `build/`, which is not committed.
