#!/bin/sh
# Build the testbench in Verilator and run each run that design.json lists
# (tests/run_bench.sh [part of a run name])
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/tb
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

# Verilator's DFG pass alone takes over ten minutes on this design, and the
# runs are hardly slower without it
verilator --binary --timing -j 2 -fno-dfg -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module rse_tb -Irtl --Mdir "$out/obj" -o rse_tb \
  $files "$out/kit_cells.v" $models tb/rse_model_pkg.sv tb/rse_tb.sv > "$out/build.log" 2>&1 || {
  tail -40 "$out/build.log"
  exit 1
}

filter=${1:-}
status=0
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  case "$name" in *"$filter"*) ;; *) continue ;; esac
  log=$out/$(echo "$name" | tr '=,+' '__-').log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/rse_tb" $args +period_ns=0.7092 > "$log" 2>&1 || true
  end=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | tail -1)
  printf '%-36s %-24.24s %5.1f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
  grep '^FIGURE' "$log" || true
  [ "$verdict" = "BENCH PASS" ] || status=1
done < "$out/runs.txt"
exit $status
