#!/bin/bash
# Figures of the release 1.1 layout
#
# Reads the router's logs of the functional ECO, the timing repair and the final
# stage, and prints the columns of the runs table. A missing log or line fails.
set -euo pipefail

logs=$1
reports=$2

fail() {
  echo "eco figures: FAIL $*"
  exit 1
}

# Read one figure, or fail
figure() {
  local name=$1 value=$2
  [ -n "$value" ] || fail "no $name"
  printf '%-34s %s\n' "$name" "$value"
}

for file in "$logs/5_5_functional_eco.log" "$logs/5_6_repair.log" "$reports/6_finish.rpt"; do
  [ -f "$file" ] || fail "$file is missing"
done
echo "eco figures: $logs"

# Setup and hold of the final report
figure "setup WNS, slow corner (ps)" "$(sed -n 's/^worst slack max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "setup TNS, slow corner (ps)" "$(sed -n 's/^tns max \(-\?[0-9.]*\)/\1/p' "$reports/6_finish.rpt")"
figure "hold slack, fast corner (ps)" "$(awk '/^finish report_checks -path_delay min$/ { on = 1 } on && /slack \(/ { print $1; exit }' "$reports/6_finish.rpt")"

# Each stage's summary and the overflow that its incremental global route left
for stage in 5_5_functional_eco 5_6_repair; do
  log=$logs/$stage.log
  figure "$stage overflow (tracks)" "$(sed -n 's/.*\[INFO GRT-9010\] [0-9]* gcell edges exceed the adjusted capacity by \([0-9]*\) tracks.*/\1/p' "$log" | tail -1)"
  figure "$stage cells" "$(grep -E '^eco: +cells added' "$log" | sed 's/^eco: *//' | tail -1)"
  figure "$stage nets" "$(grep -E '^eco: +nets rerouted' "$log" | sed 's/^eco: *//' | tail -1)"
  figure "$stage checks" "$(grep -E '^eco: +placement faults' "$log" | sed 's/^eco: *//' | tail -1)"
  grep -q '^eco: PASS' "$log" || fail "$stage did not pass"
done
