#!/usr/bin/env bash
# ============================================================================
# check_placed_faults.sh  The placement gate must fail on planted faults
# ============================================================================
# Usage: check_placed_faults.sh LAYOUT_TOOL [PLACED_DIR [DESIGN]]
# Plants each fault in a copy of the placed database, and a constraint that
# matches nothing in a copy of the flow constraints, and requires the gate to
# fail on each with its own message.
set -euo pipefail

tool=$1
placed=${2:-build/oec_top}
export DESIGN=${3:-oec_top}
bad=${placed}_faults
mkdir -p "$bad"

expect_failure() {
  local name=$1 message=$2 log=$bad/$1.log
  shift 2
  if "$@" > "$log" 2>&1; then
    echo "check_placed_faults: $name passed the gate"
    exit 1
  fi
  if ! grep -q "$message" "$log"; then
    echo "check_placed_faults: $name failed without '$message', see $log"
    exit 1
  fi
  echo "check_placed_faults: $name fails as it must"
}

for fault in macro supply; do
  FAULT=$fault BAD_DIR=$bad/$fault PLACED_DIR=$placed $tool -no_init -no_splash -exit tests/cases/break_placed.tcl > "$bad/break_$fault.log" 2>&1
done

expect_failure macro "macros .* overlap" \
  env RESULTS_DIR=$bad/macro STAGE=place_global $tool -no_init -no_splash -exit flow/check_placed.tcl
expect_failure supply "supply pins unconnected" \
  env RESULTS_DIR=$bad/supply STAGE=place_global $tool -no_init -no_splash -exit flow/check_placed.tcl

sed -e "s#\[file join \[file dirname \[info script\]\] \(oec_top[a-z_]*\.sdc\)\]#$PWD/constraints/\1#" \
  constraints/oec_top_flow.sdc > $bad/unmatched.sdc
echo 'set_false_path -from [get_ports no_such_port]' >> $bad/unmatched.sdc
expect_failure constraint "match nothing" \
  env RESULTS_DIR=$placed STAGE=place_global SDC_FILE=$bad/unmatched.sdc \
  $tool -no_init -no_splash -exit flow/check_placed.tcl

# Constraints that forget ring_clk leave the ring registers unclocked
echo 'create_clock -name clk -period 1250 [get_ports clk]' > $bad/unclocked.sdc
expect_failure endpoint "unconstrained endpoints" \
  env RESULTS_DIR=$placed STAGE=place_global SDC_FILE=$bad/unclocked.sdc \
  $tool -no_init -no_splash -exit flow/check_placed.tcl
