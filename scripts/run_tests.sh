#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

config=signoff/olm_slice.toml
passed=0
failed=0
failures=()

# Run one step and keep its log
step() {
  local name=$1
  shift
  local log=build/test/$name.log
  mkdir -p build/test
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log"
  fi
}

# Start a step in the background, and collect it later with finish
declare -A started
begin() {
  local name=$1
  shift
  mkdir -p build/test
  echo "=== $name: $* (in the background)"
  started[$name]=$SECONDS
  ( "$@" >"build/test/$name.log" 2>&1; echo $? >"build/test/$name.status" ) &
}

finish() {
  local name=$1
  while [ ! -f "build/test/$name.status" ]; do
    sleep 2
  done
  if [ "$(cat "build/test/$name.status")" = 0 ]; then
    passed=$((passed + 1))
    echo "=== $name: PASS ($((SECONDS - started[$name])) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started[$name])) s), last lines of build/test/$name.log:"
    tail -n 30 "build/test/$name.log"
  fi
}

# Run sign-off, whose exit status is 0 only for PASS, OPEN or PARTIAL
signoff_step() {
  local out=$1
  shift
  signoff run "$config" "$@" --out "$out" -j 8
}

step function signoff_step build/signoff/ci_function --only lock,design,bench,coverage,mutants

# Releases 1.1, 2.2 and 3.0: the patched benches, coverage and mutants on the
# patched copies, side by side. The 3.0 check runs on beside synthesis and placement.
rm -f build/test/*.status
step eco_source make eco-source
step metal_source make metal-source
step respin_source make respin-source
config=signoff/olm_slice_1_1.toml
begin eco_function signoff_step build/signoff/ci_eco_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice_2_2.toml
begin metal_function signoff_step build/signoff/ci_metal_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice_3_0.toml
begin respin_function signoff_step build/signoff/ci_respin_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice.toml
step metal_bench_case make metal-bench-case
finish eco_function
finish metal_function
step synthesis make synth
step cell_report make cell-report
step cell_report_case make cell-report-case
step lef_case make check-lef-case
step round_robin make round-robin
step placement make place
step floorplan make check-floorplan
step equivalence make equivalence NETLIST=build/flow/results/placed.v
step early signoff_step build/signoff/ci_early --early build/flow/results/placed.def

# Release 2.0: the grade's sources, synthesis at 1000 ps and placement, with its checks
step grade_source make grade-source
step grade_source_case make grade-source-case
step grade_synthesis make grade-synth
step grade_placement make grade-place
step grade_floorplan make grade-check-floorplan
step grade_equivalence make grade-equivalence
step grade_early make grade-early

# Release 2.1: the spare step in the grade's placement, with the spare report and chain check
step spare_placement make spare-place
step spare_report make spare-place-report
step spare_report_case make spare-place-report-case
step spare_floorplan make spare-check-floorplan
step spare_floorplan_case make spare-check-floorplan-case

# Release 2.2: the 2.2 copy's synthesis at 1000 ps
step metal_synthesis make metal-synth

# Release 3.0: the 3.0 copy's synthesis at 1000 ps, with its 139 clock gates kept
step respin_synthesis make respin-synth
step respin_port_arcs_case make respin-port-arcs-case
step compare_views_case make compare-views-case
finish respin_function

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
