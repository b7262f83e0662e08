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
step model model_cases
step function signoff run signoff/barrow_acq.toml -j "${NUM_THREADS:-8}" --out build/ci/function --only lock,design,bench,coverage,mutants

# RELEASE 1.2
# The patched copy of the RTL, model and bench, and its bench under the ECO's configuration
step eco-source make eco-source
step eco-model python3 build/eco/src/model/acq_model.py --selftest
step eco-function signoff run signoff/barrow_acq_eco.toml -j "${NUM_THREADS:-8}" --out build/ci/eco --only lock,design,bench

# RELEASE 1.3
step eco2-source make eco2-source
step eco2-model python3 build/eco2/src/model/acq_model.py --selftest
step eco2-function signoff run signoff/barrow_acq_eco2.toml -j "${NUM_THREADS:-8}" --out build/ci/eco2 --only lock,design,bench

# FLOW THROUGH PLACEMENT
step flow make flow-ci
step floorplan make check
step equiv make equiv
step early signoff run signoff/barrow_acq.toml -j "${NUM_THREADS:-8}" --out build/ci/early --early build/flow/placed.def

# OWN CHECKS
step xprop make check-xprop
step wake make check-wake
step reset-arcs make check-reset-arcs
step scan make check-scan
step xfer make check-xfer
step history make check-history-clock

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
