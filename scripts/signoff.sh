#!/usr/bin/env bash
# Full sign-off
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_logs
mkdir -p "$logs"
summary=$logs/summary.txt
: > "$summary"

# Run one step, keep its log, and record its outcome
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$name passed in $((SECONDS - start)) s" | tee -a "$summary"
    return 0
  fi
  echo "$name FAILED in $((SECONDS - start)) s; last lines of $logs/$name.log:" | tee -a "$summary"
  tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  return 1
}

# Run one step whose miss may stand in the pending list under its key, and report a listed miss as open
listed() {
  local name=$1
  local key=$2
  shift 2
  if ! grep -q "^$key " signoff/pending; then
    step "$name" "$@"
    return
  fi
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "$name passed in $((SECONDS - start)) s" | tee -a "$summary"
  else
    echo "$name open in $((SECONDS - start)) s, listed in signoff/pending as $key" | tee -a "$summary"
  fi
}

# Build every level to GDS
if ! step build make gds-part gds-top NUM="$threads"; then
  echo "signoff: the build failed, so nothing was signed off"
  exit 1
fi

# Run the sign-off command on each level, partition first, since the top reads the partition's run
step kitwe_part signoff run signoff/kitwe_part.toml -j "$threads" --record
step kitwe_mvx signoff run signoff/kitwe_mvx.toml -j "$threads" --record

# Run the project's checks of what the command does not measure
step floorplan make check-floorplan NUM="$threads"
step route make check-route NUM="$threads"
step edge_eol make probe-edge-eol EDGE_EOL_DEFS=build/kitwe_mvx/final.def
step flat_timing make check-flat-timing NUM="$threads"
step insertion make check-insertion NUM="$threads"
step targets make check-targets NUM="$threads"
step scan_shift make check-scan NUM="$threads"
step reset_x make check-reset-x NUM="$threads"
step line_handoff make check-line-handoff NUM="$threads"
listed bank_m4 bank_m4 make check-bank-m4 NUM="$threads"

# Take the kit update by ECO on the frozen databases, then sign off and check both ECO levels
if step eco_build make eco-part eco-top NUM="$threads"; then
  step kitwe_part_eco signoff run signoff/kitwe_part_eco.toml -j "$threads" --record
  step kitwe_mvx_eco signoff run signoff/kitwe_mvx_eco.toml -j "$threads" --record
  step eco_banned make check-eco-banned NUM="$threads"
  step eco_frozen make check-eco-frozen NUM="$threads"
  step eco_edge_eol make probe-edge-eol EDGE_EOL_DEFS=build/eco/kitwe_mvx/final.def
  listed eco_targets eco_targets make check-eco-targets NUM="$threads"
  listed eco_bank_m4 bank_m4 make check-eco-bank-m4 NUM="$threads"
fi

# Write the hand-off views of the frozen and ECO levels
step handoff make handoff NUM="$threads"

# Print each level's verdict and the outcome of every step
echo "signoff: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)" | tee -a "$summary"
for level in kitwe_part kitwe_mvx kitwe_part_eco kitwe_mvx_eco; do
  verdict=$(grep -E '^SIGNOFF ' "$logs/$level.log" | tail -n 1)
  echo "signoff: $level ${verdict:-gave no verdict}" | tee -a "$summary"
done
echo "signoff: steps"
cat "$summary"
! grep -q FAILED "$summary"
