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
