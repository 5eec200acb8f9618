include = ["signoff/rse.limits.toml", "signoff/rse_common.toml"]
design = "$build/src/design.json"

# The final revision's build folder, whose src/ holds the patched copy of
# rtl/, tb/ and model/ with its design file, and the base's build folder,
# whose final layout the frozen comparison reads; -D build=... -D base=...
# judge others
[vars]
build = "build/final"
base = "build/flow"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/orfs/results/asap7/rse/base/6_final.gds"

# Outline and pinout as the base's, and the top supply layer untouched: M8
# and the vias under it carry only the grid, which the final revision reads
# from the base's floorplan
[frozen]
start = "$base/6_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "V7"]
reason = "the final revision ships in the base's outline and pinout, with the base's macro places and power grid"

# Second-list runs of the drop's testbench, beside the base's twelve
[[extra_bench]]
top = "rse_tb"
files = [
  "$build/src/tb/models/fakeram7_256x256.v",
  "$build/src/tb/models/fakeram_256x128.v",
  "$build/src/tb/models/fakeram7_64x256.v",
  "$build/src/tb/rse_model_pkg.sv",
  "$build/src/tb/rse_tb.sv",
]
plusargs = [
  "+test=second_list +seed=16",
  "+test=sustained +seed=17",
  "+test=examples +seed=18",
]

# The base's directed benches, which the drop does not patch, on the drop's RTL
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

# Coverage
[[coverage.exclude]]
module = "hint_unit"
text = ["default: begin"]
reason = "the state register holds one of its codes from reset on, so the unused codes and the case default are never reached"

# The drop's own figure: a block with every second-list source takes eight hints
[[goal]]
figure = "bench_hint_candidates_max"
min = 8
