# rse: row-synchronization engine

The row-synchronization engine sits between the source decoder and one encoder
core of a low-latency transcoder. It holds 19 rows of decoded luma in a source
ring of nine 256x256 SRAMs, a 96-row by 256-pixel window of the reference
picture in twelve 64x256 SRAMs, and two block rows of motion vectors in four
256x128 SRAMs. Decoded-row tokens from the decoder and reconstructed-row tokens
from the sibling core decide what it may serve: 16x16 source blocks, up to six
motion hints a block, and 32x32 reference windows on request, five rows a cycle
(`LANES` = 5). The target is ASAP7 at 1.41 GHz in one flat level, `rse`.

![final layout, cell density (run 028)](doc/layout_final.png)

This is the first full pass of the base revision: the full-size RTL, frozen at
commit `1208f14`, taken through synthesis, scan, placement, clock tree,
routing, the ECO stage and GDS in the fixed outline, and judged by whole
sign-off runs in both modes. The latest layout, run 028, is **signed off**:
its whole run ends in SIGNOFF PASS. One target of the specification that
sign-off does not measure is still missed: the clock tree's insertion delay,
360.6 to 399.9 ps against 380 ps by the project's clock report, listed in
`signoff/pending`. The layout figures come from run 028: RTL `1208f14`, flow
and constraints of commit `cfcb03a` (`make final`, 8 threads). Its sign-off
figures come from the whole run `signoff run signoff/rse.toml -j 8 -D
build=build/flow028 --record` unless the table names another run.

## Targets against results

| target (specification) | limit | result | from |
|---|---|---|---|
| whole sign-off, both modes, SS, TT, FF | SIGNOFF PASS | **SIGNOFF PASS**, 28 groups pass, 55 minutes at `-j 8` | run 028 (`runs/signoff-028/whole.txt`) |
| core clock, setup after routing | WNS >= 0 at SS, TT, FF | met: +18.9 ps at SS, +108.6 ps at TT, +140.9 ps at FF in func; shift met | run 028 |
| hold after routing | >= 0 | met: +19.2 ps at SS, +11.1 ps at TT, +5.5 ps at FF | run 028 |
| core clock, placed, ideal clocks (trial aim) | about -35 ps | **-56.6 ps** (refill to scheduler; listed in `signoff/pending`) | run 028, `make place-report` (CI's placement gives the same) |
| clk insertion delay at SS | <= 380 ps | **360.6 to 399.9 ps** (353 to 391 ps by the tree builder) | run 028, `flow/clock_report.tcl` with sign-off's SS parasitics |
| clk skew at SS | <= 60 ps | 39.4 ps | run 028, same report |
| port registers against the mean clock arrival | <= 30 ps (sign-off's bar 35.5 ps) | 19.9 ps at SS | run 028 |
| routing, signals on M1 to M7 | no violation, open or short | none; the router left 0 violations | run 028 |
| DRC (252 of 1,260 windows), LVS, parasitics of every loaded net | pass | pass | run 028 |
| slew, capacitance | <= 320 ps | met: worst 284.4 ps at SS | run 028 |
| static IR drop at SS | <= 3% per rail | 2.39% on VDD (15.1 mV), 2.12% on VSS, at a reference bank | run 028 |
| equivalence of the final netlist, scan_en 0 | proved | proved | run 028 |
| crossings, clocks, constraints, exceptions | pass | pass | run 028 |
| gate-level simulation of every bench run, workload power | pass | pass, 271.8 mW at SS | run 028 |
| first window row after request | <= 7 cycles | 7 | bench run `workload` (run 028's goals) |
| lanes x cycles per window | <= 36 | 5 x 7.000 = 35 | bench run `workload` (run 028's goals) |
| cells, planned 82,000 | <= 164,000 (limits) | 91,650 after synthesis | run 028 |
| utilization (cells after synthesis and scan plus macros, over core) | 59% at RTL freeze | 59.14% in the fixed outline | run 028, layout check |
| die | 1.4 tall to 1 wide | 290.412 x 406.62 um (118,087 um2) | `flow/config.mk` |
| SLVT share | <= 35% | 10.68% | run 028, layout check of the final DEF (which also finds no signal wire above M7, and fails on `tests/cases/wire_above_m7.tcl`) |
| scan | 32 chains, each in one clock | 29 on clk, 3 on dec_clk; shift test 32 of 32 | CI placement, `make scan-shift` |
| four-state reset test (R7) | no control output unknown | pass on the RTL and the synthesized netlist | `make reset-x reset-x-netlist` |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | run 010; mutants pass in CI and in run 028 |
| coverage, lines and branches | >= 90% | 99.62%, 99.45% | run 010; coverage passes in CI and in run 028 |

Excerpts of the sign-off reports are in `runs/signoff-023/`,
`runs/signoff-024/`, `runs/signoff-027/` and `runs/signoff-028/` (whole runs
of 024, 027 and 028). The figures
that sign-off records (`--record`) are in `runs/signoff.csv`.

Open items stand in `signoff/pending`. The records of each deciding run are in
`runs/` (`runs/runs.csv` is the table).

## Using it

The project needs the installed sign-off command `signoff`, the tools named in
`tools/README.rst` (synthesis, place and route, simulation and equivalence),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform in `$FLOW_HOME`,
Verilator, and rumur for the protocol models.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants`,
the four-state reset test on the RTL and its mutant case, synthesis, the
equivalence check of the synthesized netlist against the RTL, the four-state
reset test on the synthesized netlist, floorplan, placement and scan stitching
at full size, the scan_en tree report, the shift test through all 32 chains
and its cut-link case, a check that negative slack of the placed design is
listed in `signoff/pending`, `signoff run --early` on the placed DEF in both
modes, and the layout check of the placed design against the floorplan and
scan targets (`flow/check_layout.tcl`). CI stops at placement, because
the rest of the layout takes about 12 minutes with 8 threads and a whole
sign-off run about an hour with `-j 8`, most of it in DRC (runs 024, 027 and 028).
From a fresh clone on this shared machine, `make ci` took 27 min 50 s of wall
time (commit `890af33`), with the final DEF ready after 8 minutes and sign-off's
routing check of it as the longest job. The routed timing report and the two
equivalence checks were not yet in that commit, so they are not counted.

Other targets: `make final` (clock tree, routing, ECO, fill, final database,
DEF and GDS), `make signoff` (the whole sign-off run of the final DEF, one at
a time), `make clock-report CLOCK_STAGE=...` (insertion delay, skew and port
register arrivals at SS), `make ir-estimate IR_STAGE=...` (static drop with the
specification's memory powers, an estimate beside sign-off's), `make
measure-cases` (each measurement on its bad input), `make eqcheck-scan` (equivalence of the stitched netlist; gives no
answer so far), `make bench`, `make model` (the Murphi models, outside CI),
`make place-report STAGE=...`, `make picture STAGE=...`. The clock report,
the drop estimate and the picture write the stage's DEF again first, so they
should not run while a sign-off run reads that DEF.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, `rtl/files.f` in order |
| `tb/`, `tests/` | testbench, reference model, memory models, run scripts |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and by clock and interface; `flow.sdc` for the flow |
| `flow/` | flow settings and floorplan, pin, grid, scan and check scripts |
| `tools/` | the tool command lines and synthesis script, and which tool runs each step |
| `model/` | Murphi models of the token protocol and the G stage |
| `doc/` | specification, interface, protocol models, design review |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |

Build results go to `build/`, which is not committed.
