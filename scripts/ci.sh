#!/bin/bash
# Continuous-integration steps
cd "$(dirname "$0")/.." || exit 2

build=${BUILD:-build}
results="$build/ci/results"
mkdir -p "$build/ci"
rm -f "$results"

# Pin the thread counts, so that runs repeat and the two branches below share the machine
export NUM_CORES=${NUM_CORES:-6}
export VERIFY_THREADS=${VERIFY_THREADS:-3}

# Run one make target, log it and record its outcome
step() {
  local target=$1
  local start=$SECONDS
  echo "ci: $target"
  if make --no-print-directory "$target" > "$build/ci/$target.log" 2>&1; then
    echo "$target passed" >> "$results"
    echo "ci: $target passed in $((SECONDS - start)) s"
  else
    echo "$target FAILED" >> "$results"
    echo "ci: $target FAILED in $((SECONDS - start)) s, last lines of $build/ci/$target.log:"
    tail -n 15 "$build/ci/$target.log" | sed 's/^/    /'
  fi
}

# Function checks, beside the flow
# They read only the RTL and the benches, so they run while the layout is built.
(
  step model-test
  step unit-test
  step xprop
  step function-part
  step function-top
  step function-eco
  step eco-unit-test
) &
function_checks=$!

# Flow at full size through GDS at both levels, and its checks
# The partition's own checks run while the top is laid out on its views.
step gds-part
(
  step early-part
  step equiv-part
) &
partition_checks=$!
for target in ${CI_FLOW_TARGETS:-views-part gds-top floorplan-check spare-check spare-check-selftest flow-check early-top equiv-top \
    eco-metal equiv-eco}; do
  step "$target"
done

wait "$partition_checks" "$function_checks"

# Count the outcomes
passed=$(grep -c ' passed$' "$results")
failed=$(grep -c ' FAILED$' "$results")
echo "ci: failed steps: $(grep ' FAILED$' "$results" | cut -d' ' -f1 | tr '\n' ' ')"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 20 ]
