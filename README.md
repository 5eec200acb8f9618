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

![base revision, final layout, cell density (run 040; written by make picture STAGE=6_final)](doc/layout_final.png)

## Status

Release 1.1 is commit `622366e` (tag `release-1.1`; every release with its
commit, results and open items is listed in `doc/releases.rst`). `make
signoff` of both revisions from a fresh clone of commit `9389cb5` (run 040)
built each to GDS, and the whole sign-off run of each ended in **SIGNOFF
PASS**: 27 groups for the base and 28 for the final revision (with the
frozen outline, pins and grid); the lock group, not applicable there because
no copy of the locked limits stood beside the clone, passed on its own for
both. One target of the specification that sign-off does not measure is
**not met** in either revision: the clock tree's insertion delay, about 405
ps against 380 ps. A pre-built distribution to eight taps (run 039) was the
third attempt with a structure of its own and did not beat the tree in use;
the bound and its cause are in `signoff/pending` and
`runs/039-clock-distribution.rst`. `signoff run --release` passes on both configurations (SIGNOFF PASS, 29 and 30 groups, run 040). The commits after
`9389cb5` up to the release change only records, documents and the list of
open items, none of the build's inputs. The RTL of `1208f14` was corrected
once since its freeze, at the cause of a fault that a directed bench run
found (commit `92e9b71`, `runs/029-bench-gaps.rst`).

Every figure below comes from run 040 (`runs/040-make-signoff.rst`,
`runs/signoff-040/`), at commit `9389cb5`, unless another run is named.

## Targets against results

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | **SIGNOFF PASS**, 27 groups (lock passed alone) | **SIGNOFF PASS**, 28 groups (lock passed alone) |
| setup after routing, func, SS / TT / FF | >= 0 | +12.1 / +93.7 / +128.8 ps | +10.0 / +96.2 / +137.2 ps |
| hold after routing, SS / TT / FF | >= 0 | +18.5 / +12.4 / +6.8 ps | +20.3 / +12.7 / +4.3 ps |
| clk insertion delay at SS (clock report) | <= 380 ps | **364.5 to 406.2 ps (open)** | **358.4 to 405.3 ps (open)** |
| clk skew at SS | <= 60 ps | 41.7 ps | 46.9 ps |
| port registers against the mean clock arrival | <= 30 ps | -17.4 to +6.8 ps | -16.3 to +11.2 ps |
| routing, signals on M1 to M7 | no violation, open or short | pass | pass |
| DRC on sign-off's windows, LVS | pass | pass (a second draw of windows, `--seed 2`, passed on run 037's layout) | pass; a second draw of windows (`--seed 2`) passed on run 038's identical layout |
| slew, capacitance | <= 320 ps, limits | 288.7 ps worst | 276.3 ps worst |
| static IR drop at SS | <= 3% per rail | 2.37% VDD, 2.10% VSS | 2.37% VDD, 2.10% VSS |
| equivalence | proved | final netlist against the synthesized one (sign-off), synthesized against the RTL (`make equiv`, CI) | the same, against the patched RTL (`make equiv-final`, CI) |
| bench, coverage, mutants, gate-level runs | pass | pass; lines and branches 100% with three exclusions; mutants 27 of 30, control 18 of 20 | pass, with the second-list runs; lines 1,386 of 1,386, branches 568 of 568 (the twelve design runs alone reach every branch); mutants 28 of 30, control 18 of 20 |
| workload power at SS | figure | 271.9 mW | 274.1 mW |
| first window row after request; lanes x cycles a window | <= 7; <= 36 | 7; 5 x 7 = 35 | 7; 35 |
| hints for a block with every second-list source | 8 (own goal) | n/a | 8 |
| cells after synthesis, planned 82,000 | <= 164,000 | 92,649 | 93,087 |
| utilization (cells after scan plus memories, over the core) | <= 64% | 59.17% | 59.28% |
| die | 118,080 to 118,095 um2 | 290.412 x 406.62 um (118,087 um2) | same outline |
| outline, pins, memories and grid as the base's | identical | n/a | identical (`make frozen-compare`; sign-off's frozen group) |
| SLVT share | <= 35% | 11.53% | 12.13% |
| scan | 32 chains, shift test | 32 of 32 on the final netlist | 32 of 32 on the final netlist |
| four-state reset test | no control output unknown | pass on the final netlist | pass on the final netlist |

Closed: every target above but the clock insertion delay. Open (listed in
`signoff/pending` with figures, bound and causes): the insertion delay in
both revisions. The flow's own timing now reads within 3.8 ps (base) and
6.1 ps (final revision) of sign-off's at SS and FF
(`runs/flow-correlation-038.rst`). The final revision's layout is
unchanged in run 040; the base's ECO stage inserted 110 hold buffers (108 in
run 038) and rerouted 286 nets (282), and its views were built again and pass
`make views-check`. The tables of `doc/integration.rst` keep run 038's
figures. Other weaknesses stand in `doc/final_drop.rst`,
`doc/integration.rst` and the run records. What the drop changed is in
`doc/final_drop.rst`; what chip integration needs, with the hand-off views,
in `doc/integration.rst`.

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
comparison and the router and slack gates. `.ci/run` from a fresh clone of commit `c2a037e`, with an empty HOME and
`CI=true` on an otherwise idle machine, passed in 1,302 s (22 min), within the
30-minute aim, at its defaults (six jobs, four sign-off cores); its build
folder came to 12 GB, so CI needs at least that much free disk (a full disk
stops it with "No space left on device", and `.ci/run` prints the free space
before and after). CI goes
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
