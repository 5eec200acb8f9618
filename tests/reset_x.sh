#!/bin/sh
# Four-state reset test in the simulator, one run for each reset case
# tests/reset_x.sh [--netlist FILE | --stitched FILE | --mutant] [both] [core] [dec]
#
# --netlist runs a synthesized netlist (copied, never changed) on the kit's
# cell models instead of the RTL, and --stitched a netlist with its scan
# chains, whose scan_out is then not checked. --mutant runs the RTL with the
# change in tests/cases/reset_x_mutant.sed and passes only if every case fails.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/xprop_dev
seed=1

netlist=
stitched=0
flags=
mutant=0
case "${1:-}" in
  --netlist)
    netlist=${2:?"--netlist needs a file"}
    shift 2
    ;;
  --stitched)
    netlist=${2:?"--stitched needs a file"}
    stitched=1
    flags=+stitched
    shift 2
    ;;
  --mutant)
    mutant=1
    shift
    ;;
esac
cases=${*:-both core dec}

if [ "$stitched" = 1 ]; then
  run=stitched
elif [ -n "$netlist" ]; then
  run=netlist
elif [ "$mutant" = 1 ]; then
  run=mutant
else
  run=rtl
fi
dir=$out/$run
rm -rf "$dir"
mkdir -p "$dir"

# Kit cell models: the RVT views, renamed for the LVT and SLVT cells, with the
# primitives once
kit=${FLOW_HOME:?"FLOW_HOME is not set"}/platforms/asap7/verilog/stdcell
cells=$out/cells
mkdir -p "$cells"
test -f "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" || { echo "kit cell models missing in $kit"; exit 1; }
awk '/^primitive/ {p = 1} p {print} /^endprimitive/ {p = 0}' \
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$cells/primitives.v"
: > "$cells/files.f"
echo "$cells/primitives.v" >> "$cells/files.f"
for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  for flavour in R L SL; do
    awk '/^primitive/ {p = 1} !p {print} /^endprimitive/ {p = 0}' "$kit/asap7sc7p5t_$group.v" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$cells/${group}_$flavour.v"
    echo "$cells/${group}_$flavour.v" >> "$cells/files.f"
  done
done

# Design files
list=$dir/files.f
if [ -n "$netlist" ]; then
  test -f "$netlist" || { echo "$netlist is missing"; exit 1; }
  cp "$netlist" "$dir/netlist.v"
  ls -l "$netlist" > "$dir/netlist.txt"
  { echo rtl/rse_pkg.sv; echo "$dir/netlist.v"; } > "$list"
elif [ "$mutant" = 1 ]; then
  mkdir -p "$dir/rtl"
  sed -f tests/cases/reset_x_mutant.sed rtl/ref_fill.sv > "$dir/rtl/ref_fill.sv"
  if cmp -s rtl/ref_fill.sv "$dir/rtl/ref_fill.sv"; then
    echo "the mutation does not apply to rtl/ref_fill.sv"
    exit 1
  fi
  sed -e 's://.*$::' -e 's:#.*$::' -e '/^ *$/d' -e "s:^rtl/ref_fill.sv$:$dir/rtl/ref_fill.sv:" rtl/files.f > "$list"
else
  sed -e 's://.*$::' -e 's:#.*$::' -e '/^ *$/d' rtl/files.f > "$list"
fi
{ echo "-f $cells/files.f"; echo "-f tb/reset_x.f"; } >> "$list"

passed=0
failed=0
for name in $cases; do
  log=$dir/$name.log
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  tools/simulate.sh "$list" tb "$seed" "+case=$name" $flags > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  checks=$(sed -n 's/^reset_x: \([0-9]* checks, [0-9]* failed\)$/\1/p' "$log")
  if [ "$mutant" = 1 ]; then
    # Caught only by the bench's own checks, not by a build error
    if [ "$status" -ne 0 ] && grep -q '^reset_x: FAIL' "$log"; then
      verdict="caught"
      passed=$((passed + 1))
    else
      verdict="missed (exit $status)"
      failed=$((failed + 1))
    fi
  elif [ "$status" -eq 0 ] && grep -q '^reset_x: PASS' "$log"; then
    verdict="pass"
    passed=$((passed + 1))
  else
    verdict="FAIL (exit $status)"
    failed=$((failed + 1))
  fi
  printf '%-8s %-5s %-20s %-30s %5.1f s\n' "$run" "$name" "$verdict" "$checks" "$seconds"
  if [ "$verdict" != pass ] && [ "$verdict" != caught ]; then
    grep -E 'ERROR|error' "$log" | head -5 || tail -5 "$log"
  fi
done
echo "reset_x: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
