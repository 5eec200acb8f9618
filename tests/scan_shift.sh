#!/bin/sh
# Scan shift simulation of a stitched netlist
# (tests/scan_shift.sh [--case SED] NETLIST CHAIN_TABLE OUT, simulator command in SIMULATOR)
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

case_file=""
if [ "${1:-}" = "--case" ]; then
  case_file=$2
  shift 2
fi
[ $# -eq 3 ] || { echo "usage: tests/scan_shift.sh [--case SED] NETLIST CHAIN_TABLE OUT"; exit 1; }
netlist=$1
table=$2
out=$3
[ -n "${SIMULATOR:-}" ] || { echo "scan_shift: SIMULATOR is not set"; exit 1; }
[ -f "$netlist" ] || { echo "scan_shift: $netlist is missing"; exit 1; }
[ -f "$table" ] || { echo "scan_shift: $table is missing"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# Netlist, or the altered copy of a bad case
if [ -n "$case_file" ]; then
  sed -f "$case_file" "$netlist" > "$out/netlist.v"
  if cmp -s "$netlist" "$out/netlist.v"; then
    echo "scan_shift: $case_file changes nothing"
    exit 1
  fi
else
  cp "$netlist" "$out/netlist.v"
fi

# The kit models its cells at RVT only: the LVT and SLVT cells are copies
# with their module names changed and the shared primitives left out.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
: > "$out/files.f"
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
  echo "$model" >> "$out/files.f"
  for vt in L SL; do
    copy=$out/$(basename "$model" .v | sed "s/_RVT_/_${vt}VT_/").v
    awk -v vt="$vt" '
      /^primitive / { skip = 1 }
      !skip {
        if ($1 == "module") {
          sub(/_ASAP7_75t_R/, "_ASAP7_75t_" vt)
        }
        print
      }
      /^endprimitive/ { skip = 0 }
    ' "$model" > "$copy"
    echo "$copy" >> "$out/files.f"
  done
done
for model in "$root"/tb/models/*.v; do
  echo "$model" >> "$out/files.f"
done
echo "$out/netlist.v" >> "$out/files.f"
echo "$root/tb/scan_shift_tb.sv" >> "$out/files.f"

# Chain number, length and inversion from the stitch table
awk '!/^#/ { print $1, $3, $4 }' "$table" > "$out/chains.txt"
[ "$(wc -l < "$out/chains.txt")" -eq 32 ] || { echo "scan_shift: $table does not list 32 chains"; exit 1; }

status=0
# shellcheck disable=SC2086
$SIMULATOR -f "$out/files.f" +chains="$out/chains.txt" > "$out/sim.log" 2>&1 || status=$?
grep -E '^chain .*(length|cycle)' "$out/sim.log" | head -40
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1)
if [ -z "$summary" ]; then
  tail -20 "$out/sim.log"
  echo "scan_shift: the simulation gave no result (exit $status)"
  exit 1
fi
echo "$summary"
if [ $status -ne 0 ] || [ "${summary#* passed, }" != "0 failed" ]; then
  echo "scan_shift: FAIL (exit $status)"
  exit 1
fi
echo "scan_shift: pass"
