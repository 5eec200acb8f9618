#!/bin/sh
# Negative setup or hold slack of a saved stage must stand in signoff/pending
# (tests/slack_gate.sh [--routed] REPORT [PENDING])
set -eu
routed=0
if [ "${1:-}" = "--routed" ]; then
  routed=1
  shift
fi
[ $# -ge 1 ] || { echo "usage: tests/slack_gate.sh [--routed] REPORT [PENDING]"; exit 1; }
report=$1
pending=${2:-signoff/pending}
[ -f "$report" ] || { echo "slack_gate: $report is missing"; exit 1; }

status=0

# $1 figure, $2 value in ps, $3 pending row
judge() {
  if ! awk -v v="$2" 'BEGIN {exit !(v == v + 0)}'; then
    echo "slack_gate: FAIL $1 '$2' is not a number"
    status=1
  elif awk -v v="$2" 'BEGIN {exit !(v < 0)}'; then
    if [ -f "$pending" ] && grep -q "^$3[[:space:]]" "$pending"; then
      echo "slack_gate: $1 $2 ps, listed as $3"
    else
      echo "slack_gate: FAIL $1 $2 ps is negative and $3 is not in $pending"
      status=1
    fi
  else
    echo "slack_gate: $1 $2 ps"
  fi
}

# Placed stage: 'wns' and 'whs' lines, rows rse_placed_wns and rse_placed_whs
if [ $routed -eq 0 ]; then
  for key in wns whs; do
    value=$(awk -v k=$key '$1 == k {print $2}' "$report")
    [ -n "$value" ] || { echo "slack_gate: no '$key' line in $report"; exit 1; }
    judge "$key" "$value" "rse_placed_$key"
  done
  exit $status
fi

# Routed stage: a line 'MODE CORNER wns W tns T whs W ths T' in ps for every
# mode and corner, rows rse_routed_wns_MODE_CORNER and rse_routed_whs_MODE_CORNER
modes=${ROUTED_MODES:-func shift}
corners=${ROUTED_CORNERS:-SS FF}
bad=$(awk 'NF && $1 !~ /^#/ && !(NF == 10 && $3 == "wns" && $5 == "tns" && $7 == "whs" && $9 == "ths")' "$report")
if [ -n "$bad" ]; then
  echo "slack_gate: FAIL lines of $report not in the form 'MODE CORNER wns W tns T whs W ths T':"
  echo "$bad" | head -5
  exit 1
fi
for mode in $modes; do
  for corner in $corners; do
    line=$(awk -v m="$mode" -v c="$corner" '$1 == m && $2 == c' "$report")
    if [ -z "$line" ]; then
      echo "slack_gate: FAIL no line for $mode at $corner in $report"
      status=1
      continue
    fi
    if [ "$(echo "$line" | wc -l)" -ne 1 ]; then
      echo "slack_gate: FAIL more than one line for $mode at $corner in $report"
      status=1
      continue
    fi
    set -- $line
    judge "$mode $corner wns" "$4" "rse_routed_wns_${mode}_$corner"
    judge "$mode $corner whs" "$8" "rse_routed_whs_${mode}_$corner"
  done
done
exit $status
