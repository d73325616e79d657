#!/bin/bash
# Continuous-integration steps
cd "$(dirname "$0")/.." || exit 2

build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failed_steps=()

# Run one make target and log it
step() {
  local target=$1
  local start=$SECONDS
  echo "ci: $target"
  if make --no-print-directory "$target" > "$build/ci/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $target passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$target")
    echo "ci: $target FAILED in $((SECONDS - start)) s, last lines of $build/ci/$target.log:"
    tail -n 15 "$build/ci/$target.log" | sed 's/^/    /'
  fi
}

# Function
step model-test
step unit-test
step xprop
step function-part
step function-top

# Flow at full size through GDS at both levels, and its checks
for target in ${CI_FLOW_TARGETS:-gds-part views-part gds-top floorplan-check flow-check early-part early-top equiv-part equiv-top}; do
  step "$target"
done

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
