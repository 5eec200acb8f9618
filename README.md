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

![base revision, final layout, cell density (run 042; written by make picture STAGE=6_final)](doc/layout_final.png)

## Status

Release 1.2 is commit `5b58816` (tag `release-1.2`; every release with its
commit, results and open items is listed in `doc/releases.rst`). It closes
the last open target: the clock tree's insertion delay, now a distribution
by stations on shortest paths (run 041), reads 321.2 to 363.4 ps (base) and
310.1 to 354.1 ps (final revision) against 380 ps. `make signoff` of both
revisions from a fresh clone of commit `58156e2` (run 042) ended in **SIGNOFF
PASS** for the base (28 groups, lock included) and every own script passing
on both revisions; the final revision's whole run failed one pin over the
slew limit in its ECO stage, which was changed (commit `e9e4e21`), and the
final revision rebuilt from that stage in the same clone is signed off by
`signoff run --release` (SIGNOFF PASS, 30 groups, lock, frozen and record included). `signoff run --release` on the base
reads SIGNOFF PASS, 29 groups (lock and record included). The commits after `e9e4e21` up to the release change only
records, documents and the list of open items. The base's layout is the
same under the changed ECO stage (its ECO DEF is byte-identical). The RTL of
`1208f14` was corrected once since its freeze, at the cause of a fault that
a directed bench run found (commit `92e9b71`, `runs/029-bench-gaps.rst`).

Release 1.3, power recovery, is in progress on `main` and not yet signed
off. Its specification asks for at most 220 mW of workload power and 70 mW
of standard-cell power in both revisions, against 289.0 and 79.1 mW (base)
and 292.9 and 82.9 mW (final revision) in release 1.2, which `make
signoff` from a fresh clone of `5b58816` reproduces (run 043). The measures
are priced in `runs/043-power-price.rst` and built in the trials of run 044
(`runs/044-power-trials.rst`): a clock gate for each macro, clock gates for
5,265 enable flops, smaller cells in the clock tree, a setup margin in the
repairs and leakage recovery in the ECO stage. With the flow's defaults
as committed (trial p6, layouts of commit `9158225`), sign-off's power group
reads 204.2 mW with 68.6 mW of standard cells (base) and 204.4 with 68.5 mW
(final revision), and every setup and hold item of its slack group passes
(hold at FF +2.0 and +7.0 ps). The release's whole sign-off has not been
run, so the table below is still release 1.2's.

Every figure below comes from run 042 (`runs/042-make-signoff.rst`,
`runs/signoff-042/`): the base from the whole run at commit `58156e2`, the
final revision from its release run at commit `baf0cd8 (layout of e9e4e21)`, unless another
run is named.

## Targets against results

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups | **SIGNOFF PASS**, 30 groups (release run, frozen included) |
| setup after routing, func, SS / TT / FF | >= 0 | +11.0 / +95.8 / +138.8 ps | +17.5 / +80.4 / +103.7 ps |
| hold after routing, SS / TT / FF | >= 0 | +23.8 / +13.8 / +8.2 ps | +18.6 / +11.9 / +5.8 ps |
| clk insertion delay at SS (clock report) | <= 380 ps | 321.2 to 363.4 ps | 310.1 to 354.1 ps |
| clk skew at SS | <= 60 ps | 42.2 ps | 44.0 ps |
| port registers against the mean clock arrival | <= 30 ps | -17.1 to +6.2 ps | -10.3 to +12.4 ps |
| routing, signals on M1 to M7 | no violation, open or short | pass | pass |
| DRC on sign-off's windows, LVS | pass | pass | pass |
| slew, capacitance | <= 320 ps, limits | 282.3 ps worst | 294.0 ps worst |
| static IR drop at SS | <= 3% per rail | 2.39% VDD, 2.11% VSS | 2.38% VDD, 2.11% VSS |
| equivalence | proved | final netlist against the synthesized one (sign-off), synthesized against the RTL (`make equiv`, CI) | the same, against the patched RTL (`make equiv-final`, CI) |
| bench, coverage, mutants, gate-level runs | pass | pass; lines and branches 100% with three exclusions | pass, with the second-list runs; the twelve design runs alone reach every branch |
| workload power at SS | figure | 289.0 mW (271.9 mW with run 038's tree) | 292.9 mW (274.1 mW with run 038's tree) |
| workload power at SS, release 1.3 (open) | <= 220 mW | 289.0 mW; 204.2 mW in trial p6 (run 044) | 292.9 mW; 204.4 mW in trial p6 (run 044) |
| standard-cell power at SS, release 1.3 (open) | <= 70 mW | 79.1 mW; 68.6 mW in trial p6 (run 044) | 82.9 mW; 68.5 mW in trial p6 (run 044) |
| first window row after request; lanes x cycles a window | <= 7; <= 36 | 7; 5 x 7 = 35 | 7; 35 |
| hints for a block with every second-list source | 8 (own goal) | n/a | 8 |
| cells after synthesis, planned 82,000 | <= 164,000 | 92,649 | 93,087 |
| utilization (cells after scan plus memories, over the core) | <= 64% | 59.17% | 59.28% |
| die | 118,080 to 118,095 um2 | 290.412 x 406.62 um (118,087 um2) | same outline |
| outline, pins, memories and grid as the base's | identical | n/a | identical (`make frozen-compare`; sign-off's frozen group) |
| SLVT share | <= 35% | 12.95% | 14.01% |
| scan | 32 chains, shift test | 32 of 32 on the final netlist | 32 of 32 on the final netlist |
| four-state reset test | no control output unknown | pass on the final netlist | pass on the final netlist |

Closed: every target above but release 1.3's two power goals.
`signoff/pending` is empty. The stations cost
clock power: workload power rose by about 17 mW in each revision (6%), and
the SLVT share by 1.4 and 1.9 points. The stations near the pin stand 18 to
66 um apart where the vector store's memories leave only two strips of
rows, not 100 to 110 um as planned, and the latest register of the base is
363.4 ps against the plan's trial target of 360 ps (run 041). Other
weaknesses stand in `doc/final_drop.rst`, `doc/integration.rst` and the run
records. What the drop changed is in `doc/final_drop.rst`; what chip
integration needs, with the hand-off views, in `doc/integration.rst`.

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
before and after). That rehearsal predates release 1.2's flow changes
(the clock distribution by stations and the ECO stage's second slew round);
`.ci/run` was not rehearsed again on them, but CI's layout gates (router
gate, routed slack gate in both modes at SS and FF, `--early`, layout check,
scan shift, reset test, gate cases, frozen comparison) passed on run 042's
builds of both revisions. CI goes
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
