#!/bin/bash
# ==============================================================
# run.sh  Build and check the Murphi protocol models
# ==============================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/murphi}
mode=${1:-all}
threads=4
limit=300
failed=0

mkdir -p "$out"
if ! command -v rumur >/dev/null 2>&1; then
  echo "FAIL rumur not found (Debian package rumur)"
  exit 1
fi

# --------------------------------------------------------------
# Steps
# --------------------------------------------------------------

# derive NAME SOURCE KEY=VALUE...: copy a model with constants changed
derive() {
  local name=$1 source=$2
  shift 2
  cp "$here/$source" "$out/$name.m"
  for pair in "$@"; do
    local key=${pair%%=*} value=${pair#*=}
    if ! grep -q "^  $key *: " "$out/$name.m"; then
      echo "FAIL $name: no constant $key in $source"
      return 1
    fi
    sed -i "s/^\(  $key *: \)[a-z0-9]*;/\1$value;/" "$out/$name.m"
  done
}

# check NAME: generate, compile and run one verifier
check() {
  local name=$1
  rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m" \
    > "$out/$name.rumur.log" 2>&1 || return 2
  cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
    > "$out/$name.cc.log" 2>&1 || return 2
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
}

summary() {
  grep -E '^\s+[0-9]+ states,' "$out/$1.log" | sed 's/^\s*//'
}

# The counterexample without the progress lines and undefined fields.
trace() {
  sed -n '/error trace for the error/,/End of the error trace/p' "$out/$1.log" \
    | grep -vE 'Undefined|^\s*$' > "$out/$1.trace"
}

expect_pass() {
  local name=$1 source=$2
  shift 2
  derive "$name" "$source" "$@" || { failed=1; return; }
  check "$name"
  local status=$?
  if [ $status -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
    echo "PASS $name: $(summary "$name")"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name: over $limit s"
    failed=1
  elif [ $status -eq 2 ]; then
    echo "FAIL $name: model did not build, see $out/$name.rumur.log"
    failed=1
  else
    trace "$name"
    echo "FAIL $name: $(grep -m1 -E 'failed|deadlock' "$out/$name.log" | sed 's/^\s*//')"
    failed=1
  fi
}

# A model with one fix removed must fail with the named message.
expect_counterexample() {
  local name=$1 source=$2 message=$3
  shift 3
  derive "$name" "$source" "$@" || { failed=1; return; }
  check "$name"
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "$message" "$out/$name.log"; then
    trace "$name"
    echo "PASS $name: counterexample \"$message\", $(grep -c '^Rule' "$out/$name.trace") steps"
  else
    echo "FAIL $name: expected \"$message\" (status $status)"
    failed=1
  fi
}

# --------------------------------------------------------------
# Design
# --------------------------------------------------------------
if [ "$mode" = all ] || [ "$mode" = design ]; then
  expect_pass messages_one_port   wmc_messages.m
  expect_pass messages_two_ports  wmc_messages.m PORTS=2 SPINE_DEPTH=1 CACHE_CREDITS=1
  expect_pass pipeline_two_slots  wmc_tile_pipeline.m
  expect_pass pipeline_overflow   wmc_tile_pipeline.m LINES=3 SECTORS=1 WARP_SLOTS=1
fi

# --------------------------------------------------------------
# Review fixes removed
# --------------------------------------------------------------
if [ "$mode" = all ] || [ "$mode" = variants ]; then
  expect_counterexample no_credit_issue   wmc_messages.m \
    "spine buffer overflow" CREDIT_ISSUE=false
  expect_counterexample no_drain_window   wmc_messages.m \
    "credit above CACHE_CREDITS" DRAIN_WINDOW=false
  expect_counterexample no_drain_sectors  wmc_messages.m \
    "reply for a tag with nothing outstanding" DRAIN_SECTORS=false
  expect_counterexample no_drain_credits  wmc_messages.m \
    "credit above CACHE_CREDITS" DRAIN_CREDITS=false

  expect_counterexample no_repeated_compare wmc_tile_pipeline.m \
    "hit on a cleared merge entry" COMPARE_EVERY_CYCLE=false
  expect_counterexample no_cleared_qualifier wmc_tile_pipeline.m \
    "hit on a cleared merge entry" CLEARED_QUALIFIER=false
  expect_counterexample no_allocation_bypass wmc_tile_pipeline.m \
    "one request per line and pass" ALLOCATION_BYPASS=false
  expect_counterexample no_slot_clear wmc_tile_pipeline.m \
    "reply sector matched no waiting thread" SLOT_CLEAR=false LINES=3 SECTORS=1 WARP_SLOTS=1
  expect_counterexample no_free_after_close wmc_tile_pipeline.m \
    "slot reused while a thread still waits" FREE_AFTER_CLOSE=false
  expect_counterexample no_oldest_load_first wmc_tile_pipeline.m \
    "oldest load passed" OLDEST_LOAD_FIRST=false
  expect_counterexample no_reserve_sum wmc_tile_pipeline.m \
    "reservations above REPLY_ENTRIES" RESERVE_SUM=false
fi

exit $failed
