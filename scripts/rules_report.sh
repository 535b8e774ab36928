#!/usr/bin/env bash
# ==============================================================================
# rules_report.sh : manufacturability rules report and its fault cases
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
export RPTR_ROOT=$root
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
openroad=${OPENROAD:-openroad}
threads=${CHECK_THREADS:-2}

usage() {
  echo "usage: $0 DATABASE.odb"
  echo "       $0 --faults [DATABASE.odb]"
  exit 2
}

report() {
  RULES_ODB=$1 $openroad -exit -no_init -no_splash -threads "$threads" "$root/scripts/rules_report.tcl"
}

case "${1:-}" in
  "") usage ;;
  --faults) shift ;;
  -*) usage ;;
  *)
    [ -f "$1" ] || { echo "FAIL  database       $1 not found"; exit 1; }
    report "$1"
    exit $?
    ;;
esac

# ------------------------------------------------------------------------------
# Fault cases
# ------------------------------------------------------------------------------

# Each case plants one fault in a copy of the database and names the line
# that the report must then print. The two good cases route a trunk or a
# signal net correctly, so those items are seen to pass as well.
source_db=${1:-$root/build/flow/6_detail.odb}
[ -f "$source_db" ] || { echo "FAIL  database       $source_db not found"; exit 1; }
work=$root/build/checks/rules_fault
rm -rf "$work"
mkdir -p "$work"

cases=(
  "track|^FAIL  tracks +[1-9][0-9]* of"
  "track_patch|^FAIL  tracks +1 of [0-9]+ met3 shapes on 1 of [0-9]+ reserved tracks \\(one in 4\\): 1 patch"
  "padding|^FAIL  padding .* [1-9][0-9]* with a neighbour"
  "clock_bad|^FAIL  clock_layers +1 of 1 clock nets above the leaf level routed, [1-9]"
  "clock_good|^PASS  clock_layers +1 of 1 clock nets above the leaf level routed, 0"
  "signal_bad|^FAIL  signal_layers +1 of [0-9]+ signal nets routed, [1-9]"
  "signal_good|^PASS  signal_layers +1 of [0-9]+ signal nets routed, 0"
  "utilization|^FAIL  utilization "
)

caught=0
missed=0
for entry in "${cases[@]}"; do
  fault=${entry%%|*}
  expected=${entry#*|}
  copy=$work/$fault.odb
  start=$(date +%s)
  if ! RULES_ODB=$source_db RULES_PLANT=$fault RULES_COPY=$copy \
      $openroad -exit -no_init -no_splash -threads "$threads" "$root/scripts/rules_report.tcl" \
      > "$work/$fault.plant.log" 2>&1 || [ ! -f "$copy" ]; then
    echo "fault $fault: planting failed, see $work/$fault.plant.log"
    missed=$((missed + 1))
    continue
  fi
  report "$copy" > "$work/$fault.report.log" 2>&1 || true
  line=$(grep -E "$expected" "$work/$fault.report.log" || true)
  seconds=$(( $(date +%s) - start ))
  if [ -n "$line" ] && grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$work/$fault.report.log"; then
    echo "fault $fault: as expected (${seconds} s)"
    echo "  $line"
    caught=$((caught + 1))
  else
    echo "fault $fault: not as expected, see $work/$fault.report.log"
    missed=$((missed + 1))
  fi
done
echo "$caught passed, $missed failed"
[ $missed -eq 0 ]
