#!/usr/bin/env bash
# Clock tree trial on a copy of a placed level
set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 part|top PLACED_BUILD TRIAL_BUILD [VIEWS_BUILD] [spares-off|spares-hung]" >&2
  exit 2
fi
level=$1
placed=$(realpath "$2")
trial=$(realpath -m "$3")
views=$(realpath "${4:-$2}")
spares_off=0
spares_hang=0
case "${5:-}" in
  "") ;;
  spares-off) spares_off=1 ;;
  spares-hung) spares_off=1; spares_hang=1 ;;
  *) echo "FAIL clock trial: unknown option $5" >&2; exit 2 ;;
esac
design=cle_$level
source_results=$placed/flow/$design/results/asap7/$design/base
results=$trial/flow/$design/results/asap7/$design/base

# Copy the placed database and the views that the tree builder reads
echo "clock trial $level: placement of $placed, partition views of $views, spare flops off $spares_off, hung $spares_hang"
if [ -e "$trial" ] && [ ! -f "$trial/cts.log" ]; then
  echo "FAIL clock trial: $trial exists and holds no earlier trial" >&2
  exit 1
fi
rm -rf "$trial"
mkdir -p "$results"
for file in 1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc 3_place.def; do
  cp "$source_results/$file" "$results/"
done
if [ "$level" = top ]; then
  mkdir -p "$trial/flow/cle_part/views"
  cp "$views"/flow/cle_part/views/cle_part{.lef,_ss.lib,_ff.lib} "$trial/flow/cle_part/views/"
fi

# Build the tree with the flow's own step and the trial's hooks
# The placed DEF is marked old, so that make builds nothing before the tree.
post=flow/cts_repair.tcl
[ "$level" = top ] && post=flow/cts_root_top.tcl
TRIAL_SPARES_OFF=$spares_off TRIAL_SPARES_HANG=$spares_hang TRIAL_POST_CTS_TCL=$PWD/$post \
  TRIAL_MUX_PIN=u_clock_reset.u_core_clock_mux.u_ao/Y TRIAL_PART_CLOCK=clk_core \
  make cts-$level BUILD="$trial" NUM_CORES="${TRIAL_THREADS:-3}" -o "$results/3_place.def" \
  PRE_CTS_TCL="$PWD/scripts/cts_trial_pre.tcl" POST_CTS_TCL="$PWD/scripts/cts_trial_post.tcl" \
  > "$trial/cts.log" 2>&1 || { tail -20 "$trial/cts.log"; echo "FAIL clock trial $level in $trial"; exit 1; }

# Show the tree builder's summary of each clock and the trial's own lines
log=$trial/flow/$design/logs/asap7/$design/base/4_1_cts.log
grep -E "clock trial|Created [0-9]+ clock buffers|Path depth|Latency .* skew|has [0-9]+ sinks" "$log"
rm -f "$results"/{4_1_cts.odb,3_place.odb,3_place.def,1_2_yosys.v}
echo "PASS clock trial $level in $trial"
