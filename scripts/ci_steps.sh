#!/bin/bash
# Runs the landing checks one after another and counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - started)) s"
  fi
  tail -n 15 "build/ci/$name.log"
}

# FUNCTION
step partition-function signoff run signoff/hcm_partition.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_partition
step top-function signoff run signoff/hcm_top.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_top

# BENCH RUNS OUTSIDE SIGN-OFF'S TWELVE
# The result stream runs and the reset edges at the partition ports
step top-bench make bench

# CLOCK GATE CHECKS ON THE RTL AND ON GATES THAT MISS LOADS
step gating-checks make gating-checks
step gating-checks-fails make gating-checks-bad

# BANK BYPASS PROOF, WITH A WRONG PROPERTY THAT MUST FAIL AND COVERS THAT MUST BE REACHED
step bank-bypass-proof make proof-bank-bypass

# ANTENNA MARKER COUNT ON A REPORT WITH ONE MARKER
step antenna-count-fails make antenna-top-bad

# METAL3 AREA PROBE ON A PATCH AS SMALL AS THE EXTRA RULES' MARKER
step metal-area-fails make metal-area-bad

# METAL2 RULE PROBE ON A PATCH LEFT STICKING OUT
step metal-rule-fails make metal-rule-bad

# KIT DRC RUNNER AND MARKER COUNT ON THE SAME PATCHES
step kit-drc-fails make drc-kit-bad

# PORT DELAY READER OF THE FINAL REPORT ON GOOD AND BAD FILES
step final-report-ports make final-report-ports-bad

# HAND-OFF VERDICT ON AN OPEN ITEM THAT IS NOT A TOOL ROW
step handoff-verdict-fails make handoff-verdict-bad
step handoff-outline-fails make outline-bad

# POWER BREAKDOWN ON A GOOD CASE AND ITS BROKEN COPIES
step power-breakdown-fails make power-breakdown-bad

# FOUR-STATE RESET CHECK
step reset-xcheck make xcheck
step reset-xcheck-fails make xcheck-bad

# PARTITION FLOW
step partition-place make place-partition
step partition-floorplan-check make check-floorplan-partition
step partition-floorplan-check-fails make check-floorplan-partition-bad
step partition-equivalence make equivalence-partition
step partition-layout make layout-partition

# TOP FLOW
step top-place make place-top
step top-layout make layout-top

# SCAN SHIFT THROUGH BOTH LEVELS
step scan-shift make scan-shift
step scan-shift-fails make scan-shift-bad

# EARLY SIGN-OFF
step partition-early make early-partition
step top-early make early-top

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
