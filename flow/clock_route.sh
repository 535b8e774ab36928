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
  if [ -f "reports/$1.drc.rpt" ]; then last=$1; else last=""; fi
}

size_round() {
  CLOCK_ROUND=$1 CLOCK_INPUT=$2 CLOCK_SWAPS=$3 CLOCK_SIZE_APPLY=$4 session clock_size.tcl
}

rm -f clock_pass_*.odb clock_swaps_*.txt reports/first.* reports/repair[0-9].* reports/resize[0-9].* reports/clock_*

# Route and pin-access repair
route_pass first   7_cts.odb        clock_pass_1.odb
route_pass repair1 clock_pass_1.odb clock_pass_2.odb

# Two sizing rounds, each followed by a route of the changed nets and a repair
size_round 1 clock_pass_2.odb clock_swaps_1.txt 1
route_pass resize1 clock_pass_2.odb clock_pass_3.odb clock_swaps_1.txt
route_pass repair2 clock_pass_3.odb clock_pass_4.odb
size_round 2 clock_pass_4.odb clock_swaps_2.txt 1
route_pass resize2 clock_pass_4.odb clock_pass_5.odb clock_swaps_2.txt
route_pass repair3 clock_pass_5.odb clock_pass_6.odb

# Extraction, latency and wire signatures of the result
size_round final clock_pass_6.odb clock_swaps_final.txt 0
cp clock_pass_6.odb 7_2_clock.odb
