#!/usr/bin/env bash
# Runs the landing checks in order and counts them; a failed step does not stop the later ones.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  nice signoff run "$@" 2>&1 | tee "build/ci/$log.log" | tail -40
  local status=${PIPESTATUS[0]}
  grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)' "build/ci/$log.log" && [ "$status" -eq 0 ]
}

# DOCUMENTS
step "documents" make --no-print-directory docs
step "review id check" make --no-print-directory review_ids_bad

# HAND-OFF CLAIMS
step "hand-off manifest check" make --no-print-directory handoff_manifest_bad

# FUNCTION
step "partition bench" signoff_step bench_partition signoff/conv_partition.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_conv_partition
step "top bench" signoff_step bench_top signoff/conv_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_conv_engine
step "gated scrub" make --no-print-directory gated_scrub gated_scrub_bad gated_scrub_mutants

# PARTITION THROUGH PLACEMENT
step "partition flow" make --no-print-directory LEVEL=conv_partition place
step "partition equivalence" make --no-print-directory LEVEL=conv_partition equivalence
step "partition against release 2.0" make --no-print-directory LEVEL=conv_partition equivalence_release
step "equivalence bad inputs" make --no-print-directory equivalence_release_bad
step "partition floorplan rules" make --no-print-directory LEVEL=conv_partition check_floorplan
step "partition voter drivers" make --no-print-directory LEVEL=conv_partition check_sets

# CONSTRAINTS BEFORE ROUTING
step "partition early" signoff_step early_partition signoff/conv_partition.toml --early build/flow/conv_partition/6_place.def --out build/signoff/ci_early_conv_partition
step "partition views" make --no-print-directory LEVEL=conv_partition abstract ABSTRACT_STAGE=6_place
step "top synthesis" make --no-print-directory LEVEL=conv_engine synth check_sets_synth
step "top weight macro resets" make --no-print-directory weight_macro_resets_synth weight_macro_resets_bad
step "top early" signoff_step early_top signoff/conv_engine.toml --early build/flow/conv_engine/synth.v --out build/signoff/ci_early_conv_engine

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
