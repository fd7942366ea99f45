#!/usr/bin/env bash
# CI checks: sign-off's function group with the faults planted in the STREAM_CAUSE logic and in the
# extractor's reset, the flow through placement with its own checks, equivalence of the synthesized
# and placed netlists, the bench with its chip-enable and clock-gate checks, the bridge and register
# file's unit bench at both core periods, the surface unit bench and the core resets in phase 3, and
# early sign-off on the placed DEF. The
# compact derivative joins with its own flow through placement, its floorplan check and its early
# sign-off; the speed grade with its bench at 800 ps, its flow through placement, its floorplan
# check, equivalence of its own synthesized and placed netlists, the core resets in phase 3 at
# 800 ps and its early sign-off.
set -uo pipefail
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    echo "== $name: FAILED"
  fi
}

# The compact derivative's steps run beside the block's, with their output kept until they end
compact() {
  make CONFIG=compact place report check \
    && signoff run signoff/tfm_engine_compact.toml --early build/compact/3_place.def --out build/ci/compact-early
}
fast() {
  signoff run signoff/tfm_engine_fast.toml --only lock,design,bench --out build/ci/fast-function \
    && make CONFIG=fast place report check \
    && make CONFIG=fast equiv \
    && make CONFIG=fast reset-phase3 \
    && signoff run signoff/tfm_engine_fast.toml --early build/fast/3_place.def --out build/ci/fast-early
}
mkdir -p build/ci
compact > build/ci/compact.log 2>&1 &
compact_job=$!
fast > build/ci/fast.log 2>&1 &
fast_job=$!
finish() {
  wait "$1"
  local status=$?
  cat "$2"
  return $status
}

step function signoff run signoff/tfm_engine.toml --only lock,design,bench,coverage,mutants,faults --out build/ci/function
step flow make place report check
step equiv make equiv
step power make powercheck
step control make unit-control
step reset make unit-surface reset-phase3
step early signoff run signoff/tfm_engine.toml --early build/flow/3_place.def --out build/ci/early
step compact finish "$compact_job" build/ci/compact.log
step fast finish "$fast_job" build/ci/fast.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
