# rse: row-synchronization engine

The row-synchronization engine sits between the source decoder and one encoder
core of a low-latency transcoder. It holds 19 rows of decoded luma in a source
ring of nine 256x256 SRAMs, a 96-row by 256-pixel window of the reference
picture in twelve 64x256 SRAMs, and two block rows of motion vectors in four
256x128 SRAMs. Decoded-row tokens from the decoder and reconstructed-row tokens
from the sibling core decide what it may serve: 16x16 source blocks, up to six
motion hints a block, and 32x32 reference windows on request, five rows a cycle
(`LANES` = 5). The target is ASAP7 at 1.41 GHz in one flat level, `rse`.

![final layout, cell density (run 024)](doc/layout_final.png)

This is the first full pass of the base revision: the full-size RTL, frozen at
commit `1208f14`, taken through synthesis, scan, placement, clock tree,
routing, the ECO stage and GDS in the fixed outline. It is **not signed off**.
On the latest layout (run 024) the route is connected and LVS-clean, and
setup misses only at SS, in the functional mode, by 71.9 ps; the clock tree's
insertion delay is over its limit, and DRC, the routing check and the
gate-level simulation have not been judged: a whole sign-off run (run 023, on
the previous floorplan) was stopped in its DRC after an hour, with 54 of 252
windows done. The layout figures come from run 024: RTL `1208f14`, flow and
constraints of commit `f84a397` (`make final`, 8 threads); its sign-off
figures from `signoff run ... --only` groups on that layout, as the table
names them. Other rows name their runs.

## Targets against results

| target (specification) | limit | result | from |
|---|---|---|---|
| core clock, setup after routing | WNS >= 0 at SS, TT, FF | **-71.9 ps** at SS, func (361 ends, 3.3 ns), from `enc_win_ready` to the output head's clock-gate enable; met at TT, FF and in shift | run 024, sign-off `--only slack` |
| hold after routing | >= 0 | met at SS, TT, FF in both modes | run 024, sign-off `--only slack` |
| core clock, placed, ideal clocks (trial aim) | about -35 ps | **+15.9 ps**, TNS 0 | run 024, `make place-report` (CI's placement gives the same) |
| clk insertion delay at SS | <= 380 ps | **502 to 542 ps** (tree builder) | run 024, clock tree log |
| clk skew at SS | <= 60 ps | 40 ps (tree builder) | run 024, clock tree log |
| routing, signals on M1 to M7 | no violation, no open, no short | 32 router violations left; LVS (opens, shorts) passes; no signal wire above M7 | run 024 detailed route and ECO; sign-off `--only lvs` |
| parasitics of every loaded net | all | all | run 024, sign-off `--only parasitics` |
| slew | <= 320 ps | **1** pin over at SS, 335 ps (a hold buffer) | run 024, sign-off `--only electrical` |
| equivalence of the final netlist, scan_en 0 | proved | proved | run 024, sign-off `--only equiv` |
| crossings | every crossing listed | pass | run 024, sign-off `--only crossings` |
| power grid (every supply pin on its net, check_power_grid) | pass | pass | run 024, sign-off `--only grid` |
| first window row after request | <= 7 cycles | 7 | bench run `workload` |
| lanes x cycles per window | <= 36 | 5 x 7.000 = 35 | bench run `workload` |
| cells, planned 82,000 | <= 164,000 (limits) | 91,675 after synthesis | run 019 synthesis |
| utilization (cells after synthesis and scan plus macros, over core) | 59% at RTL freeze | 59.14% in the fixed outline | run 023, layout check of the floorplan |
| die | 1.4 tall to 1 wide | 290.412 x 406.62 um (118,087 um2) | `flow/config.mk` |
| SLVT share | <= 35% | 9.55% | run 024, layout check of the final DEF (which also finds no signal wire above M7, and fails on `tests/cases/wire_above_m7.tcl`) |
| scan | 32 chains, each in one clock | 29 on clk, 3 on dec_clk; shift test 32 of 32 | CI placement, `make scan-shift` |
| four-state reset test (R7) | no control output unknown | pass on the RTL and the synthesized netlist | `make reset-x reset-x-netlist` |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | run 010; mutants pass in CI |
| coverage, lines and branches | >= 90% | 99.62%, 99.45% | run 010; coverage passes in CI |
| static IR drop at SS | <= 3% per rail | **7.65%** on VDD, 7.31% on VSS, at a reference bank | run 024, sign-off `--only ir` |
| gate-level simulation of every bench run, and power of the workload | pass | pass | run 024, sign-off `--only gatesim,power` |
| clocks (slews, port skew against the mean), constraints, exceptions | pass | pass | run 024, sign-off `--only clocks,sdc,constrained,exceptions` |
| DRC, whole sign-off | SIGNOFF PASS | **not reached**: run 023 stopped in DRC | sign-off run 023 |

Excerpts of the sign-off reports are in `runs/signoff-023/` and
`runs/signoff-024/`.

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
routing takes about 20 minutes and a whole sign-off run about 40 minutes and
36 GB.

Other targets: `make final` (clock tree, routing, ECO, fill, final database,
DEF and GDS), `make signoff` (the whole sign-off run of the final DEF, one at
a time), `make clock-report CLOCK_STAGE=...` (insertion delay, skew and port
register arrivals at SS), `make measure-cases` (each measurement on its bad
input), `make eqcheck-scan` (equivalence of the stitched netlist; gives no
answer so far), `make bench`, `make model` (the Murphi models, outside CI),
`make place-report STAGE=...`, `make picture STAGE=...`.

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
