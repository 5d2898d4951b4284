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

# Releases 1.1, 2.2, 3.0 and 3.1: the patched benches, coverage and mutants on the
# patched copies, side by side. The 3.0 and 3.1 checks run on beside synthesis and
# the 3.1 placement.
rm -f build/test/*.status
step eco_source make eco-source
step metal_source make metal-source
step respin_source make respin-source
step takeover_source make takeover-source
config=signoff/olm_slice_1_1.toml
begin eco_function signoff_step build/signoff/ci_eco_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice_2_2.toml
begin metal_function signoff_step build/signoff/ci_metal_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice_3_0.toml
begin respin_function signoff_step build/signoff/ci_respin_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice_3_1.toml
begin takeover_function signoff_step build/signoff/ci_takeover_function --only lock,design,bench,coverage,mutants
config=signoff/olm_slice.toml
step metal_bench_case make metal-bench-case
step takeover_cases_fault make takeover-cases-fault
finish eco_function
finish metal_function
step synthesis make synth
step cell_report make cell-report
step cell_report_case make cell-report-case
step lef_case make check-lef-case
step round_robin make round-robin

# Releases 2.0, 2.2 and 3.0: the sources and synthesis at 1000 ps, 3.0 with its 139
# clock gates kept. Their layouts are built and checked by make signoff.
step grade_source make grade-source
step grade_source_case make grade-source-case
step grade_synthesis make grade-synth
step metal_synthesis make metal-synth
step respin_synthesis make respin-synth
step respin_port_arcs_case make respin-port-arcs-case
step compare_views_case make compare-views-case

# Release 3.1, the delivered release: synthesis, placement with its own checks, the
# floorplan, scan and spare checks with their cases, the proof of the placed netlist
# with its case on 3.0's netlist, and the early sign-off run
step takeover_synthesis make takeover-synth
step takeover_placement make takeover-place
step takeover_floorplan make takeover-check-floorplan
step takeover_floorplan_case make takeover-check-floorplan-case
step takeover_spare_report make takeover-place-report
step takeover_spare_report_case make takeover-place-report-case
step takeover_equivalence make takeover-equivalence
step takeover_equivalence_case make takeover-equivalence-case
step takeover_early make takeover-early
finish respin_function
finish takeover_function

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
