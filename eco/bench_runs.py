#!/usr/bin/env python3
"""The design file with the final revision's extra bench runs added to its run
list, for the bench script (eco/bench_runs.py DESIGN_JSON FINAL_TOML)."""
import json
import sys
import tomllib

with open(sys.argv[1]) as source:
    design = json.load(source)
with open(sys.argv[2], "rb") as source:
    config = tomllib.load(source)
# only the runs of the main testbench; directed benches have tops of their own
top = design["bench"]["top"]
extra = [args for bench in config.get("extra_bench", []) if bench.get("top") == top for args in bench.get("plusargs", [])]
if not extra:
    sys.exit("bench_runs: no extra bench runs in " + sys.argv[2])
design["bench"]["plusargs"] = design["bench"]["plusargs"] + extra
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
