#!/bin/sh
# Build a testbench in Verilator and run each of its runs: the main one from
# design.json, or with --top NAME a directed bench from signoff/rse.toml
# (tests/run_bench.sh [--top NAME] [part of a run name])
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
top=rse_tb
if [ "${1:-}" = "--top" ]; then
  top=$2
  shift 2
fi
out=$root/build/tb/$top
mkdir -p "$out"
cd "$root"

files=$(sed 's/#.*//' rtl/files.f)

# The kit's clock-gate cell, as a latch, for this script only
cat > "$out/kit_cells.v" <<'CELLS'
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
CELLS
models="tb/models/fakeram7_256x256.v tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v"

if [ "$top" = rse_tb ]; then
  bench="tb/rse_model_pkg.sv tb/rse_tb.sv"
  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
else
  python3 - "$top" "$out/runs.txt" <<'TOML'
import sys
import tomllib
benches = [bench for bench in tomllib.load(open("signoff/rse.toml", "rb")).get("extra_bench", [])
           if bench["top"] == sys.argv[1]]
if not benches:
    sys.exit(f"run_bench: no extra_bench {sys.argv[1]} in signoff/rse.toml")
with open(sys.argv[2], "w") as runs:
    runs.write("".join(f"{args}\n" for args in benches[0]["plusargs"]))
    runs.write(" ".join(benches[0]["files"]) + "\n")
TOML
  bench=$(tail -1 "$out/runs.txt")
  sed -i '$d' "$out/runs.txt"
fi

# Verilator's DFG pass alone takes over ten minutes on this design, and the
# runs are hardly slower without it
# shellcheck disable=SC2086
verilator --binary --timing -j 2 -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module "$top" -Irtl --Mdir "$out/obj" -o "$top" \
  $files "$out/kit_cells.v" $models $bench > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

filter=${1:-}
status=0
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  case "$name" in *"$filter"*) ;; *) continue ;; esac
  log=$out/$(echo "$name" | tr '=,+' '__-').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/$top" $args +period_ns=0.7092 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  printf '%-36s %-24.24s %5.1f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done < "$out/runs.txt"
exit $status
