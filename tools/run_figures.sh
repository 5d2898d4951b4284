#!/bin/bash
# Figures of one layout run
#
# Reads the router's logs and reports of a run and prints the columns of the
# runs table. Every figure must be found: a missing log or line fails.
set -euo pipefail

logs=$1
reports=$2

fail() {
  echo "run figures: FAIL $*"
  exit 1
}

# Read one figure, or fail
figure() {
  local name=$1 value=$2
  [ -n "$value" ] || fail "no $name"
  printf '%-34s %s\n' "$name" "$value"
}

for file in "$logs/5_1_grt.log" "$logs/5_2_route.log" "$logs/5_4_eco.log" "$reports/6_finish.rpt" "$reports/5_route_drc.rpt"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "run figures: $logs"

# Setup and hold of the flow's final report
figure "setup WNS, slow corner (ps)" "$(sed -n 's/^worst slack max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "setup TNS, slow corner (ps)" "$(sed -n 's/^tns max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "hold slack, fast corner (ps)" "$(awk '/^finish report_checks -path_delay min$/ { on = 1 } on && /slack \(/ { print $1; exit }' "$reports/6_finish.rpt")"

# Global route: the last congestion table's total overflow and the tightest area
figure "global route overflow (tracks)" "$(awk '/^Total / { total = $NF } END { print total }' "$logs/5_1_grt.log")"
figure "global route tightest area" "$(sed -n 's/.*\[INFO GRT-9011\] Tightest area \(.*\) um: \([0-9]*%\).*/\1 um, \2/p' "$logs/5_1_grt.log" | tail -1)"

# Detailed route violations, as the last report lists them
figure "router violations" "$(grep -c 'violation type' "$reports/5_route_drc.rpt" || true)"
figure "ECO stage" "$(grep -E '^eco: nothing to repair|^eco: +cells added' "$logs/5_4_eco.log" | sed 's/^eco: *//' | tail -1)"
figure "ECO checks" "$(grep -E '^eco: +placement faults' "$logs/5_4_eco.log" | sed 's/^eco: *//' | tail -1)"
figure "design area (um2, SRAMs included)" "$(sed -n 's/^Design area \([0-9.]*\) um^2.*/\1/p' "$logs/5_2_route.log" | tail -1)"
