#!/bin/bash
# Sign-off of every level and the project's own checks
cd "$(dirname "$0")/.." || exit 2

build=${BUILD:-build}
mkdir -p "$build/checks"
passed=0
failed=0
failed_steps=()

# Run one make target and log it
step() {
  local target=$1
  local start=$SECONDS
  echo "signoff: $target"
  if make --no-print-directory "$@" > "$build/checks/$target.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $target passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$target")
    echo "signoff: $target FAILED in $((SECONDS - start)) s, last lines of $build/checks/$target.log:"
    tail -n 15 "$build/checks/$target.log" | sed 's/^/    /'
  fi
}

# Layout of both levels as released, the feed points that it gives sign-off,
# and the release's ECO on the released top (ECO 3, which starts from ECO 2's)
eco=${SIGNOFF_ECO:-eco3}
for target in gds-part views-part gds-top power-sources; do
  step "$target"
done
for target in eco synth-eco eco-design; do
  step "$target" ECO_NAME="$eco"
done
if [ "$failed" -gt 0 ]; then
  echo "signoff: the layout did not finish, so nothing was signed off"
  echo "$passed passed, $failed failed"
  exit 1
fi

# The sign-off command, the partition first, then the released top and the ECO's top
step signoff-part
step signoff-top
step signoff-eco ECO_NAME="$eco"

# The project's own checks
for target in ${SIGNOFF_CHECKS:-flat-timing insertion-delay layout-check spare-check ir-sum scan-shift x-check}; do
  step "$target"
done

# The ECO's netlist against the patched RTL, its masks against the release,
# the patched unit benches and the project's own checks on the ECO's top
for target in equiv-eco eco-xor eco-unit-test; do
  step "$target" ECO_NAME="$eco"
done
for target in ${SIGNOFF_ECO_CHECKS:-flat-timing insertion-delay layout-check ir-sum scan-shift x-check}; do
  step "eco-$target" ECO_NAME="$eco"
done

echo "signoff: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
