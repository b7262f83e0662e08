#!/usr/bin/env bash
# Continuous-integration checks, in order; every step runs and the summary counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s)"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

model_cases() {
  python3 model/acq_model.py --selftest || return 1
  for case in tests/cases/*/; do
    [ -f "$case/fe.hex" ] || continue
    python3 model/acq_model.py "$case" > /dev/null || { echo "model disagrees with $case"; return 1; }
  done
}

# MODEL AND BENCH
# Release 1.6 is release 1.1's RTL, bench and model with the patches under eco/ applied to a copy.
step model model_cases
step source make rel16-source
step release-model python3 build/rel16/src/model/acq_model.py --selftest
step function signoff run signoff/barrow_acq_rel16.toml -j "${NUM_THREADS:-8}" --out build/ci/function --only lock,design,bench,coverage,mutants

# FLOW THROUGH PLACEMENT
step flow make rel16-flow-ci
step floorplan make rel16-check
step equiv make rel16-equiv EQUIV_DIR=build/rel16/equiv
step early signoff run signoff/barrow_acq_rel16.toml -j "${NUM_THREADS:-8}" --out build/ci/early --early build/rel16/placed.def

# OWN CHECKS
step xprop make rel16-check-xprop
step wake make rel16-check-wake
step reset-arcs make rel16-check-reset-arcs
step scan make rel16-check-scan
step xfer make rel16-check-xfer
step toggle make rel16-check-toggle
step history make rel16-check-history-clock

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
