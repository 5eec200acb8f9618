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

![base revision, final layout, cell density (run 046's base layout, drawn from trial s2's byte-identical DEF by make picture STAGE=6_final)](doc/layout_final.png)

## Status

Release 1.3, power recovery, is commit `353f33a` (tag `release-1.3`; every
release with its commit, results and open items is listed in
`doc/releases.rst`). It meets the specification's two power goals in both
revisions, at most 220 mW of workload power and 70 mW of standard-cell power
at SS, against 289.0 and 79.1 mW (base) and 292.9 and 82.9 mW (final
revision) in release 1.2, with every other target kept. The measures,
priced first (`runs/043-power-price.rst`) and built in the trials of run
044 (`runs/044-power-trials.rst`): a clock gate for each of the 25 memories
beside its pin, 58 clock gates for 5,265 enable flops, smaller cells in the
clock tree, a setup margin in the repairs and leakage recovery in the ECO
stage. The release's first whole sign-off (run 045) failed one slew pin that
the leakage recovery had caused, and a trial then found an input port
without its buffer; the ECO stage now bounds the one and mends the other
(`runs/045-046-acceptance.rst`).

`make signoff REVISIONS="final base"` from a fresh clone of commit
`836b074`, with the specification's locked limits beside it and in one go
(run 046), ended in **SIGNOFF PASS** for both revisions (final revision 29
groups, frozen included; base 28 groups; lock in both) and every own script
passing, in 1 h 45 min. `signoff run --release` on each of its builds then
read **SIGNOFF PASS** on both: 29 groups for the base (lock and record
included) and 30 for the final revision (lock, frozen and record included),
every item as in the whole runs. The commits after `836b074` up to the
release change only records and documents. Release 1.2 is commit `5b58816`, reproduced by run
043.

Every figure below comes from run 046 (`runs/045-046-acceptance.rst`,
`runs/signoff-046/`), the whole sign-off runs of `make signoff` at commit
`836b074`, unless another run is named; figures in brackets are release
1.2's (run 043).

## Targets against results

| target (specification) | limit | base revision | final revision |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups; `--release` 29 (record included) | **SIGNOFF PASS**, 29 groups (frozen included); `--release` 30 (record included) |
| workload power at SS (`test=workload,seed=1`) | <= 220 mW | 204.2 mW (289.0) | 204.4 mW (292.9) |
| standard-cell power at SS (workload power less the memories') | <= 70 mW | 68.6 mW (79.1) | 68.5 mW (82.9) |
| setup after routing, func, SS / TT / FF | >= 0 | +30.3 / +105.8 / +129.6 ps | +28.5 / +108.2 / +147.6 ps |
| hold after routing, SS / TT / FF | >= 0 | +25.8 / +11.8 / +2.0 ps | +23.9 / +12.9 / +6.4 ps |
| clk insertion delay at SS, registers (clock report) | <= 380 ps | 315.6 to 355.9 ps | 316.2 to 357.8 ps |
| clk insertion delay at SS, memory clock pins (clock report) | <= 380 ps | 304.0 to 355.0 ps | 294.8 to 369.9 ps |
| clk skew at SS | <= 60 ps | 40.3 ps | 41.6 ps |
| port registers against the mean clock arrival | <= 30 ps | -21.4 to +9.0 ps | -18.9 to +17.6 ps |
| routing, signals on M1 to M7 | no violation, open or short | pass | pass |
| DRC on sign-off's windows, LVS | pass | pass | pass |
| slew, capacitance; inputs buffered | <= 320 ps, limits | 294.3 ps worst; pass | 313.8 ps worst; pass |
| static IR drop at SS | <= 3% per rail | 1.72% VDD, 1.51% VSS | 1.69% VDD, 1.49% VSS |
| equivalence | proved | final netlist against the synthesized one (sign-off), synthesized against the RTL (`make equiv`, CI) | the same, against the patched RTL (`make equiv-final`, CI) |
| bench, coverage, mutants, gate-level runs | pass | pass; lines and branches 100% with three exclusions | pass, with the second-list runs; the twelve design runs alone reach every branch |
| first window row after request; lanes x cycles a window | <= 7; <= 36 | 7; 5 x 7 = 35 | 7; 35 |
| hints for a block with every second-list source | 8 (own goal) | n/a | 8 |
| cells after synthesis, planned 82,000 | <= 164,000 | 85,483 | 86,636 |
| utilization (cells after scan plus memories, over the core) | <= 64% | 58.54% | 58.66% |
| die | 118,080 to 118,095 um2 | 290.412 x 406.62 um (118,087 um2) | same outline |
| outline, pins, memories and grid as the base's | identical | n/a | identical (`make frozen-compare`; sign-off's frozen group) |
| SLVT share | <= 35% | 10.12% | 10.30% |
| scan | 32 chains, shift test | 32 of 32 on the final netlist | 32 of 32 on the final netlist |
| four-state reset test | no control output unknown | pass on the final netlist | pass on the final netlist |

Closed: every target above. `signoff/pending` is empty. Most of the saving
is the memories' clock gates, and most of that is the fakeram views' clock
energy on idle edges, which a real memory with its own chip-enable gate would
not spend; the specification's fixed 106 mW of memory power does not move.
The standard cells stay above release 1.1's 62 and 64 mW because the
stations' tree above the gate copies and leaf buffers remains (about 11 mW,
run 044). The thinnest margin is the base's hold at FF, +2.0 ps on the
input `fs_req_ready` into the refill logic (a port budget); the worst slew
of the final revision is 6.2 ps under its limit. The matching stages of the
clock tree depend on the placement, so any change to the RTL or the
placement needs them taken again (the specification, Clock tree). Other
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
comparison and the router and slack gates. `.ci/run` from a fresh clone of commit `c3625fb` (release 1.3's RTL and flow;
later commits change records and documents only), with an empty HOME and
`CI=true` on an otherwise idle machine, passed in 1,065 s (18 min) at its
defaults (six jobs, four sign-off cores), and its layouts of both revisions
are DEFs byte-identical to run 046's; its build folder came to 12 GB, so CI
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
