#!/bin/bash
# Checks of every landing; prints one line per step and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

mkdir -p build/ci

step function signoff run signoff/gateway_engine.toml --only lock,design,bench,mutants,coverage -j "$THREADS" --out build/signoff-ci
step eco-function bash -c "make build/fix/src/design.json && signoff run signoff/gateway_engine_fix.toml \
  --only lock,design,bench,coverage -j $THREADS --out build/signoff-ci-fix"
step flow make ci-flow THREADS="$THREADS"
step early signoff run signoff/gateway_engine.toml --early build/place/gateway_engine_global.odb -j "$THREADS" --out build/signoff-early
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
