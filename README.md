# rse: row-synchronization engine

The row-synchronization engine sits between the source decoder and one encoder
core of a low-latency transcoder. It holds 19 rows of decoded luma in a source
ring of nine 256x256 SRAMs, a 96-row by 256-pixel window of the reference
picture in twelve 64x256 SRAMs, and two block rows of motion vectors in four
256x128 SRAMs. Decoded-row tokens from the decoder and reconstructed-row tokens
from the sibling core decide what it may serve: 16x16 source blocks, up to six
motion hints a block, and 32x32 reference windows on request, five rows a cycle
(`LANES` = 5). The target is ASAP7 at 1.41 GHz in one flat level, `rse`.

![placed layout, density (run 011)](doc/layout_place.png)

This is the trial netlist: the full-size RTL passes its testbench, mutants and
coverage, and the design is placed on its planned floorplan. It is **not signed
off**: placed timing misses the clock, and the clock tree, routing, GDS and a
whole sign-off run have not been done. The figures below come from the RTL of
commit `595767c` with the flow of commit `1c80409` (run 012), unless the table
names another run.

## Targets against results

| target (specification) | limit | result | from |
|---|---|---|---|
| core clock at SS, placed, ideal clocks | WNS >= 0 (aim at this stage: about -35 ps) | **-58.0 ps**, TNS -2.2 ns | run 012, `make place-report` |
| hold at placement, ideal clocks | >= 0 | +23.4 ps | run 012 |
| first window row after request | <= 7 cycles | 7 | bench run `workload` |
| lanes x cycles per window | <= 36 | 5 x 7.000 = 35 | bench run `workload` |
| cells at first synthesis, planned 82,000 | LANES nearest 82,000 | 81,464 at LANES 5 (89,687 at 6) | run 003 |
| cells now | <= 164,000 (limits) | 91,416 | run 011 synthesis |
| utilization (cells after synthesis and scan plus macros, over core) | 59% at RTL freeze, final <= 64% | 61.56% on the provisional 280 x 392 um core | run 011, layout check |
| mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 | run 010, signoff `--only mutants` |
| coverage, lines and branches | >= 90% | 99.62%, 99.45% | run 010, signoff `--only coverage` |
| clock insertion delay, skew | <= 380 ps, <= 60 ps | not measured on this netlist (380 to 398 ps in trial run 005) | run 005 |
| SLVT share | <= 35% | not measured on this netlist (7.3% at run 009) | run 009 |
| static IR drop | <= 3% per rail | not run | |
| signals on M1 to M7 | | flow setting and layout check pass | run 012 |
| DRC, LVS, whole sign-off | SIGNOFF PASS | not run | |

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
synthesis, the equivalence check of the synthesized netlist against the RTL,
floorplan and placement at full size, a check that negative slack of the placed
design is listed in `signoff/pending`, `signoff run --early` on the placed DEF in
both modes, and the layout check of the placed design against the floorplan and
scan targets (`flow/check_layout.tcl`). Other targets: `make bench` (the
testbench runs in Verilator), `make model` (the Murphi models, outside CI),
`make synth floorplan place cts route final`, `make place-report STAGE=...`,
`make picture STAGE=...`.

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
