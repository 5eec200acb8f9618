#!/bin/sh
# Negative setup or hold slack of a saved stage must stand in signoff/pending
# (tests/slack_gate.sh REPORT [PENDING])
set -eu
report=$1
pending=${2:-signoff/pending}
[ -f "$report" ] || { echo "slack_gate: $report is missing"; exit 1; }

status=0
for key in wns whs; do
  value=$(awk -v k=$key '$1 == k {print $2}' "$report")
  [ -n "$value" ] || { echo "slack_gate: no '$key' line in $report"; exit 1; }
  if awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
    row=rse_placed_$key
    if [ -f "$pending" ] && grep -q "^$row[[:space:]]" "$pending"; then
      echo "slack_gate: $key $value ps, listed as $row"
    else
      echo "slack_gate: FAIL $key $value ps is negative and $row is not in $pending"
      status=1
    fi
  else
    echo "slack_gate: $key $value ps"
  fi
done
exit $status
