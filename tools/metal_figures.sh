#!/bin/bash
# Figures of the release 2.2 layout
#
# Reads the router's logs of the fix, the routing of the changed nets and the final
# stage, and prints the columns of the runs table. A missing log or line fails.
set -euo pipefail

logs=$1
reports=$2

fail() {
  echo "metal figures: FAIL $*"
  exit 1
}

# Read one figure, or fail
figure() {
  local name=$1 value=$2
  [ -n "$value" ] || fail "no $name"
  printf '%-34s %s\n' "$name" "$value"
}

for file in "$logs/5_5_metal_fix.log" "$logs/5_6_metal_route.log" "$reports/6_finish.rpt"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "metal figures: $logs"

# Setup and hold of the final report
figure "setup WNS, slow corner (ps)" "$(sed -n 's/^worst slack max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "setup TNS, slow corner (ps)" "$(sed -n 's/^tns max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "hold slack, fast corner (ps)" "$(awk '/^finish report_checks -path_delay min$/ { on = 1 } on && /slack \(/ { print $1; exit }' "$reports/6_finish.rpt")"

# The fix and the routing of its nets
figure "spares wired" "$(grep -cE '^metal_fix: rev_[a-z0-9_]+ +[A-Z0-9]+ +spare_g' "$logs/5_5_metal_fix.log" || true)"
figure "nets with changed pins" "$(sed -n 's/^metal_fix: \([0-9]*\) nets change their pins.*/\1/p' "$logs/5_5_metal_fix.log")"
figure "cells" "$(sed -n 's/^metal_fix: all \([0-9]*\) cells in place with their masters/\1 in place/p' "$logs/5_5_metal_fix.log")"
figure "nets held as special wiring" "$(sed -n 's/^metal_route: [0-9]* nets to route, \([0-9]*\) held.*/\1/p' "$logs/5_6_metal_route.log")"
figure "changed nets routed (um)" "$(sed -n 's/^metal_route: [0-9]* nets routed, \([0-9.]*\) um of wire/\1/p' "$logs/5_6_metal_route.log")"
figure "router violations" "$(sed -n 's/^metal_route: detailed routing left \([0-9]*\) violations/\1/p' "$logs/5_6_metal_route.log")"
