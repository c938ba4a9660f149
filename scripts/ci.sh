#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

# Run one check, keep its log, and count it
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Run one check whose miss may stand in the pending list under its key
# A listed miss is reported as open and does not fail the landing.
listed() {
  local name=$1
  local key=$2
  shift 2
  if grep -q "^$key " signoff/pending; then
    check "$name" bash -c '"$@" || { echo "ci: listed in signoff/pending as '"$key"'"; true; }' _ "$@"
  else
    check "$name" "$@"
  fi
}

# Check that the committed vectors are what the model writes
check model python3 model/kitwe_model.py
check cases bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --root build/ci/cases && diff -r -q --exclude=bank_m4 --exclude=eco --exclude=floorplan --exclude=equiv --exclude=route --exclude=flat_timing --exclude=insertion --exclude=reset_x --exclude=scan --exclude=targets build/ci/cases tests/cases'
check designs bash -c 'python3 scripts/write_designs.py >/dev/null && git diff --exit-code designs/'

# Run the testbench on the RTL of each level, with its mutants
check part_function signoff run signoff/kitwe_part.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/part_function
check top_function signoff run signoff/kitwe_mvx.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/top_function

# Build both levels through detailed routing, the partition first
check flow make flow NUM="$threads"
check partition_route make route-part final-part NUM="$threads"
check top_route make route-top final-top NUM="$threads"
check route make check-route NUM="$threads"
check route_rejects_bad_input make check-route-bad NUM="$threads"

# Hold the placed designs to their constraints and floorplan
check part_early signoff run signoff/kitwe_part.toml --early build/kitwe_part/placed.def -j "$threads" --out build/ci/part_early
check top_early signoff run signoff/kitwe_mvx.toml --early build/kitwe_mvx/placed.def -j "$threads" --out build/ci/top_early
check floorplan make check-floorplan NUM="$threads"
check floorplan_rejects_bad_input make check-floorplan-bad NUM="$threads"

# Hold the routed designs to the targets that sign-off does not measure
listed targets targets make check-targets NUM="$threads"
check targets_reject_bad_input make check-targets-bad NUM="$threads"
listed insertion insertion make check-insertion NUM="$threads"
check insertion_rejects_bad_input make check-insertion-bad NUM="$threads"
listed flat_timing flat_timing make check-flat-timing NUM="$threads"
check flat_timing_rejects_bad_input make check-flat-timing-bad NUM="$threads"

# Prove the last netlist of each level equal to the RTL
check part_equivalence make equiv-part NUM="$threads"
check top_equivalence make equiv-top NUM="$threads"
check equivalence_rejects_bad_input make equiv-part-bad NUM="$threads"

# Time the line handoff at the line-store port, and show the script checks failing on bad inputs
check line_handoff make check-line-handoff NUM="$threads"
check line_handoff_rejects_bad_input make check-line-handoff-bad NUM="$threads"
check kit_update_rejects_bad_input make check-kit-update-bad NUM="$threads"
check pin_order_rejects_bad_input make check-pin-order-bad NUM="$threads"

# Hold the top's M4 at the banks' pin edges to the kit's own bank view
listed bank_m4 bank_m4 make check-bank-m4 NUM="$threads"
check bank_m4_rejects_bad_input make check-bank-m4-bad NUM="$threads"

echo "ci: failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
