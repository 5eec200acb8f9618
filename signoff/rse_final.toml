include = "signoff/rse.limits.toml"
design = "$build/final/design.json"

# The flow's build folder, whose final/ holds the patched copy of rtl/ and tb/
# and its design file (eco/design_final.py); -D build=... judges another
[vars]
build = "build/flow"

# Memories, with the project's models (as for the base)
[[macro]]
name = "fakeram7_256x256"
model = ["$build/final/tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["$build/final/tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["$build/final/tb/models/fakeram_256x128.v"]

# Second-list runs of the drop's testbench, beside the base's twelve
[[extra_bench]]
top = "rse_tb"
files = [
  "$build/final/tb/models/fakeram7_256x256.v",
  "$build/final/tb/models/fakeram_256x128.v",
  "$build/final/tb/models/fakeram7_64x256.v",
  "$build/final/tb/rse_model_pkg.sv",
  "$build/final/tb/rse_tb.sv",
]
plusargs = [
  "+test=second_list +seed=16",
  "+test=sustained +seed=17",
  "+test=examples +seed=18",
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# Coverage
[[coverage.exclude]]
module = "hint_unit"
text = ["default: begin"]
reason = "the state register holds one of its codes from reset on, so the unused codes and the case default are never reached"

# The layout part (files, modes, ports, crossings, the [frozen] table against
# the base layout) follows with the drop's layout.
