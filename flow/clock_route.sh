#!/usr/bin/env bash
# ==============================================================================
# clock_route.sh : clock route, sizing on its wires and repair passes
# ==============================================================================

set -euo pipefail

flow=$(cd "$(dirname "$0")" && pwd)
openroad=${OPENROAD:-openroad}
cd "$FLOW_BUILD"

session() {
  "$openroad" -exit -no_init -no_splash -threads "$FLOW_CORES" "$flow/$1"
}

# Each pass after the first also reroutes the nets in the last one's violations
last=""
route_pass() {
  CLOCK_PASS=$1 CLOCK_INPUT=$2 CLOCK_OUTPUT=$3 CLOCK_SWAPS=${4:-} CLOCK_LAST_DRC=$last session clock_route.tcl
  if [ -f "reports/$1.violations.txt" ]; then last=$1; else last=""; fi
}

size_round() {
  CLOCK_ROUND=$1 CLOCK_INPUT=$2 CLOCK_SWAPS=$3 CLOCK_SIZE_APPLY=$4 session clock_size.tcl
}

rm -f clock_pass_*.odb clock_swaps_*.txt reports/first.* reports/repair_* reports/resize_* reports/clock_*

# Repair passes until one routes nothing, at most ten
repair() {
  local input=$1 tag=$2 step
  for step in 1 2 3 4 5 6 7 8 9 10; do
    route_pass repair_${tag}_$step "$input" clock_pass_${tag}_$step.odb
    input=clock_pass_${tag}_$step.odb
    grep -q . reports/repair_${tag}_$step.nets.txt || break
  done
  current=$input
}

# Route, then two sizing rounds, each followed by a route of the changed nets
route_pass first 7_cts.odb clock_pass_0.odb
repair clock_pass_0.odb 0
for round in 1 2; do
  size_round $round "$current" clock_swaps_$round.txt 1
  route_pass resize_$round "$current" clock_pass_resize_$round.odb clock_swaps_$round.txt
  repair clock_pass_resize_$round.odb $round
done

# A violation between fixed clock wires cannot be mended by any later stage
if [ -n "$last" ] && grep -q "violation type" "reports/$last.violations.txt"; then
  echo "clock_route: violations left after the last repair pass, reports/$last.violations.txt" >&2
  exit 1
fi

# Extraction, latency and wire signatures of the result
size_round final "$current" clock_swaps_final.txt 0
cp "$current" 7_2_clock.odb
