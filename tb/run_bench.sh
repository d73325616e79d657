#!/bin/sh
# Build the top-level bench with Verilator and run its runs
cd "$(dirname "$0")/.." || exit 1

build=${BENCH_BUILD:-build/bench}
threads=${BENCH_THREADS:-4}
runs=${BENCH_RUNS:-tb/runs.txt}
mkdir -p "$build"

# Build, with the PLL model in place of the black box
echo "building the bench in $build"
verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Irtl --top-module cle_tb -Mdir "$build" -o cle_tb \
  -f tb/bench.f tb/cells/*.v rtl/*.v > "$build/build.log" 2>&1
if [ ! -x "$build/cle_tb" ]; then
  tail -40 "$build/build.log"
  exit 1
fi

# Run each line of the run list
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  case "$plusargs" in ''|'#'*) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,+' '___').log"
  start=$(date +%s.%N)
  "$build/cle_tb" $plusargs +period_ns=8.138 > "$log" 2>&1
  end=$(date +%s.%N)
  # Skip the lines that Verilator itself prints at the end, which start with "- "
  verdict=$(grep -v "^- " "$log" | tail -n 1)
  [ "$verdict" = "BENCH PASS" ] || { verdict="BENCH FAIL"; failed=$((failed + 1)); }
  printf '%-62s %-10s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
done < "$runs"
total_end=$(date +%s.%N)
printf 'all runs: %.2f s, %d failed\n' "$(echo "$total_end - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]
