#!/bin/sh
# Faults that the router reported on a routed build: violations left by
# detailed routing and by the ECO stage's route, and open nets
# (tests/route_gate.sh REPORTS_DIR LOGS_DIR)
set -eu
[ $# -eq 2 ] || { echo "usage: tests/route_gate.sh REPORTS_DIR LOGS_DIR"; exit 1; }
reports=$1
logs=$2
status=0

# Violations in a router report, one 'violation type' record each
violations() {
  [ -f "$1" ] || { echo "route_gate: FAIL $1 is missing"; return 1; }
  count=$(grep -c '^violation type:' "$1" || true)
  if [ "$count" -gt 0 ]; then
    echo "route_gate: FAIL $count violations in $1"
    grep '^violation type:' "$1" | sort | uniq -c | sort -rn | head -5
    return 1
  fi
  echo "route_gate: no violation in $1"
}

# Detailed routing
# flow/route_post.tcl saves a route with open nets and says so in the log
route_log=$logs/5_2_route.log
route_report=$reports/5_route_drc.rpt
if [ ! -f "$route_log" ]; then
  echo "route_gate: FAIL $route_log is missing"
  status=1
elif grep -q '^route_post: the route leaves open nets' "$route_log"; then
  echo "route_gate: FAIL detailed routing left open nets ($route_log)"
  status=1
else
  echo "route_gate: detailed routing left no open net"
fi
violations "$route_report" || status=1

# ECO stage
# Its report has an 'after' line only where it routed again, and then its own
# router report must not be older than the first route's.
eco=$reports/5_3_eco.txt
eco_report=$reports/5_3_eco_drc.rpt
if [ ! -f "$eco" ]; then
  echo "route_gate: FAIL $eco is missing"
  status=1
elif grep -q '^no ECO: the route leaves open nets' "$eco"; then
  echo "route_gate: FAIL the ECO stage found open nets ($eco)"
  status=1
elif grep -q '^after ' "$eco"; then
  if [ -f "$eco_report" ] && [ "$eco_report" -ot "$route_report" ]; then
    echo "route_gate: FAIL $eco_report is older than $route_report"
    status=1
  else
    violations "$eco_report" || status=1
  fi
else
  echo "route_gate: the ECO stage routed nothing again"
fi

if [ $status -ne 0 ]; then
  echo "route_gate: FAIL"
  exit 1
fi
echo "route_gate: pass"
