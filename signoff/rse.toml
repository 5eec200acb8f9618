include = ["signoff/rse.limits.toml", "signoff/rse_common.toml"]
design = "design.json"

# The flow's build folder; -D build=... judges another
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/orfs/results/asap7/rse/base/6_final.gds"

# Coverage
[[coverage.exclude]]
module = "hint_unit"
text = ["default: begin"]
reason = "the state register holds one of its six codes from reset on, so codes 6 and 7 and the case default are never reached"

# Directed benches: core reset releases with the core synchronizer's first
# flop one edge late, and the refill order of resident columns against the
# column ahead
[[extra_bench]]
top = "reset_release_tb"
files = ["tests/engine_models.sv", "tests/reset_release_tb.sv"]
plusargs = ["+hold=request", "+hold=token", "+hold=both +seed=3"]

[[extra_bench]]
top = "refill_order_tb"
files = ["tests/engine_models.sv", "tests/refill_order_tb.sv"]
plusargs = ["+input=fixed", "+input=random +seed=3"]

# The mutant check simulates a flattened design; the reset bench forces the
# core synchronizer's first flop, so that instance must keep its name
[[mutants.keep]]
module = "reset_sync"
reason = "the reset release bench forces dut.u_core_rst.stage1, which flattening would rename"

# Each directed bench fails on the fault it was written for
[[fault]]
name = "reset_copies_apart"
patch = "tests/faults/reset_copies_apart.patch"
command = "tests/run_bench.sh --top reset_release_tb"
says = "BENCH FAIL"

[[fault]]
name = "refill_ahead_first"
patch = "tests/faults/refill_ahead_first.patch"
command = "tests/run_bench.sh --top refill_order_tb"
says = "BENCH FAIL"
