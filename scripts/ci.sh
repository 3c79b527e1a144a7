#!/usr/bin/env bash
# Integration checks, in the order that their inputs are built
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

# Run one step, log it and count its result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - start)) s, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# Check the verdict line of a partial sign-off run
signoff_partial() {
  local out=$1
  shift
  signoff run "$@" --out "$out" || return 1
  grep -q '"verdict": *"PARTIAL"\|"verdict": *"OPEN"\|"verdict": *"PASS"' "$out/report.json"
}

# Start a step in the background; finish collects its result
declare -A started_at pids
start() {
  local name=$1
  shift
  echo "== $name (in the background): $*"
  started_at[$name]=$SECONDS
  "$@" > "$log_dir/$name.log" 2>&1 &
  pids[$name]=$!
}

finish() {
  local name=$1
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
    echo "   $name passed in $((SECONDS - ${started_at[$name]})) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   $name FAILED in $((SECONDS - ${started_at[$name]})) s, last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# The testbench checks build the bench on one thread each, so they run beside the flow
# Start the longest first. Each builds its own bench, and beside the flow they
# take 20 to 24 minutes, longer than the flow itself.
start mutants signoff_partial build/ci/mutants signoff/tfe.toml --only mutants
start signoff-pipe signoff_partial build/ci/signoff-pipe signoff/tfe_pipe.toml --only lock,design,bench
start coverage make coverage
start signoff-top signoff_partial build/ci/signoff-top signoff/tfe.toml --only lock,design,bench
# Every rule that reads a partition view builds it first, on a copy with no build folder
step view-deps make view-deps
start view-deps-faults make view-deps-test
step bench-variants make bench-variants
step synth make synth
step place make place
step floorplan make check-floorplan
step floorplan-faults make check-floorplan-test
step drop-faults make drop-estimate-test
step early-pipe signoff_partial build/ci/early-pipe signoff/tfe_pipe.toml --early build/tfe_pipe/place/tfe_pipe.def
step early-top signoff_partial build/ci/early-top signoff/tfe.toml --early build/tfe/place/tfe.def
step route make final-pipe final-top
step layout-gate make layout-gate
step layout-gate-faults make layout-gate-test
# Check between the macros beside the next steps
# The -o options keep this make off the layouts' stamps, which the steps
# beside it may rewrite.
start macro-drc make -o build/tfe_pipe/final/tfe_pipe.gds -o build/tfe/final/tfe.gds macro-drc
step netlist make netlist-checks
step equivalence make equivalence
step equivalence-faults make equivalence-test
step utilization make utilization
step handoff make handoff-views
step flat-timing make flat-timing
step flat-timing-faults make flat-timing-test
step utilization-faults make utilization-test
finish view-deps-faults
finish macro-drc
step macro-drc-faults make macro-drc-test
finish coverage
step coverage-faults make coverage-test
finish signoff-top
finish signoff-pipe
finish mutants

echo "ci: ${passed} passed, ${failed} failed"
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
