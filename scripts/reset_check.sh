#!/usr/bin/env bash
# ==============================================================================
# reset_check.sh : four-state reset check of rptr in Icarus
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram=sky130_sram_1kbyte_1rw1r_32x256_8
usage="usage: $0 [--fault | --netlist NETLIST | --netlist-fault]"

netlist=""
case "${1:-}" in
  "")              mode=rtl;           work=$root/build/checks/reset ;;
  --fault)         mode=rtl_fault;     work=$root/build/checks/reset_fault ;;
  --netlist)       mode=netlist;       work=$root/build/checks/reset_netlist; netlist=${2:-} ;;
  --netlist-fault) mode=netlist_fault; work=$root/build/checks/reset_netlist_fault ;;
  *)               echo "$usage"; exit 2 ;;
esac
if [ $mode = netlist ]; then
  [ -n "$netlist" ] || { echo "$usage"; exit 2; }
  [ -f "$netlist" ] || { echo "FAIL  netlist           $netlist does not exist"; exit 1; }
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "FAIL  tools             $tool is not installed"; exit 1; }
done

# ------------------------------------------------------------------------------
# Run-time SRAM model
# ------------------------------------------------------------------------------

# The kit model's $display lines index the memory, which Icarus cannot
# compile. Each one becomes an empty statement, so the if above it keeps
# its body.
sed -E 's/^([[:space:]]*)\$display\(.*\);[[:space:]]*$/\1;/' \
  "$kit/sky130_sram_macros/verilog/$sram.v" > "$work/$sram.v"
if grep -q '\$display' "$work/$sram.v"; then
  echo "FAIL  sram model        a \$display line is left in $work/$sram.v"
  exit 1
fi

mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
[ ${#files[@]} -gt 0 ] || { echo "FAIL  design.json       lists no RTL files"; exit 1; }

# Summary and phase lines of one run; a simulator error, a time-out or a
# missing summary is a failure, whatever the phase lines say.
judge_log() {
  local log=$1 status=$2 summary phases
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || grep -q 'VVP ERROR\|^ERROR' "$log" || [ -z "$summary" ]; then
    echo "FAIL  simulation        exit $status, no complete summary or a simulator error in $log"
    return 1
  fi
  phases=$(grep -cE '^(PASS|FAIL)  ' "$log" || true)
  if [ "$phases" -ne 4 ]; then
    echo "FAIL  simulation        $phases phase lines in $log, 4 expected"
    return 1
  fi
}

# ==============================================================================
# Netlist runs
# ==============================================================================

# Gate models that start unknown are too pessimistic for this design. The
# encoder's parity register has no reset and is cleared at each group's first
# word, but synthesis builds that clear so that an unknown parity bit still
# reaches the line, and the SRAM model's unknown data between reads does the
# same. Each netlist therefore runs twice, with every flip-flop, latch and
# SRAM word starting at 0 and then at 1, and the SRAM model drives that
# constant where it would drive unknown data. The outputs must stay known and
# be equal in both runs, so that no output depends on a value that a reset
# should have set.
netlist_check() {
  local netlist=$1 start status
  local pids=()

  for start in 0 1; do
    mkdir -p "$work/start$start"

    sed -E "s/^(    reg Q;)$/\1\n    initial Q = 1'b$start;/" \
      "$kit/sky130_fd_sc_hd/verilog/primitives.v" > "$work/start$start/primitives.v"
    if [ "$(grep -c "initial Q = 1'b$start;" "$work/start$start/primitives.v")" -ne \
         "$(grep -c '^    reg Q;$' "$kit/sky130_fd_sc_hd/verilog/primitives.v")" ]; then
      echo "FAIL  cell models       not every sequential primitive has a start value"
      return 1
    fi

    sed -E -e "s/32'bx/{DATA_WIDTH{1'b$start}}/" \
      -e "s/^(  reg \[DATA_WIDTH-1:0\]  dout[01]);/\1 = {DATA_WIDTH{1'b$start}};/" \
      -e "s/^(reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];)/\1\n  initial for (int i = 0; i < RAM_DEPTH; i++) mem[i] = {DATA_WIDTH{1'b$start}};/" \
      "$work/$sram.v" > "$work/start$start/$sram.v"
    if [ "$(grep -c "1'b$start}}" "$work/start$start/$sram.v")" -ne 5 ] || grep -q "'bx" "$work/start$start/$sram.v"; then
      echo "FAIL  sram model        the start value was not set in $work/start$start/$sram.v"
      return 1
    fi

    if ! iverilog -g2012 -s rptr_reset_check -o "$work/start$start/reset_check.vvp" \
        -DFUNCTIONAL -DUNIT_DELAY=#1 -DPOWER_UP_RESET \
        -l "$work/start$start/primitives.v" \
        -l "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
        "$work/start$start/$sram.v" "$netlist" "$root/scripts/reset_check.sv" \
        > "$work/start$start/compile.log" 2>&1; then
      tail -n 20 "$work/start$start/compile.log"
      echo "FAIL  compile           see $work/start$start/compile.log"
      return 1
    fi
  done

  for start in 0 1; do
    ( timeout 600 vvp -n "$work/start$start/reset_check.vvp" +stream="$root/tests/cases/stream/rx_ports.hex" \
        > "$work/start$start/reset_check.log" 2>&1; echo $? > "$work/start$start/status" ) &
    pids+=($!)
  done
  wait "${pids[@]}"

  for start in 0 1; do
    echo "start $start:"
    grep -E '^(PASS|FAIL|NOTE) ' "$work/start$start/reset_check.log" | sed 's/^/  /' || true
    judge_log "$work/start$start/reset_check.log" "$(cat "$work/start$start/status")" || return 1
  done

  status=0
  grep -q '^FAIL  ' "$work/start0/reset_check.log" "$work/start1/reset_check.log" && status=1
  while read -r name; do
    for kind in control data; do
      first=$(grep -E "^DIGEST $name +control" "$work/start0/reset_check.log" |
        awk -v kind=$kind '{ for (i = 1; i < NF; i++) if ($i == kind) print $(i + 1) }')
      second=$(grep -E "^DIGEST $name +control" "$work/start1/reset_check.log" |
        awk -v kind=$kind '{ for (i = 1; i < NF; i++) if ($i == kind) print $(i + 1) }')
      if [ -z "$first" ] || [ -z "$second" ] || [[ "$first$second" == *x* ]]; then
        printf 'FAIL  %-17s %-7s outputs unknown or not sampled in a run\n' "$name" "$kind"
        status=1
      elif [ "$first" != "$second" ]; then
        printf 'FAIL  %-17s %-7s outputs differ between the two power-up states (%s, %s)\n' \
          "$name" "$kind" "$first" "$second"
        status=1
      else
        printf 'PASS  %-17s %-7s outputs equal from both power-up states\n' "$name" "$kind"
      fi
    done
  done < <(printf '%s\n' "power-up" "rx_rst_n alone" "tx_rst_n alone" "ring_rst_n alone")
  return $status
}

if [ $mode = netlist ]; then
  start=$(date +%s)
  status=0
  netlist_check "$netlist" || status=1
  echo "run time $(( $(date +%s) - start )) s, logs in $work"
  exit $status
fi

# ------------------------------------------------------------------------------
# Netlist fault
# ------------------------------------------------------------------------------

# The framer's start_delay loses its reset, and the flow's own synthesis makes
# the netlist. The RTL run misses it, because an unknown start_delay only
# reaches the condition that picks the FRAME_START word. A netlist that starts
# with start_delay at 1 sends a FRAME_START word as the tx reset ends.
if [ $mode = netlist_fault ]; then
  start=$(date +%s)
  flow_home=${FLOW_HOME:-/opt/orfs/flow}
  views=$root/build/flow/views
  for file in "$flow_home/Makefile" "$views/$sram.lef" "$views/$sram.lib"; do
    [ -f "$file" ] || { echo "FAIL  synthesis         $file does not exist (make synth builds the SRAM views)"; exit 1; }
  done

  mkdir -p "$work/rtl"
  faulty=()
  for file in "${files[@]}"; do
    cp "$root/$file" "$work/rtl/"
    faulty+=("$work/rtl/$(basename "$file")")
  done
  target=$work/rtl/rptr_framer.sv
  python3 - "$target" <<'EOF' || true
import sys
path = sys.argv[1]
text = open(path).read()
reset = "    if (!rst_n) begin\n      start_delay  <= '0;\n      window_delay <= '0;\n"
if text.count(reset) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(reset, "    if (!rst_n) begin\n      window_delay <= '0;\n"))
EOF
  removed=$(diff "$root/rtl/rptr_framer.sv" "$target" | grep -c '^<' || true)
  if [ "$removed" -ne 1 ]; then
    echo "FAIL  fault             the start_delay reset was not found in rptr_framer.sv"
    exit 1
  fi

  result=$work/orfs/results/sky130hd/rptr/fault/1_2_yosys.v
  if ! RPTR_ROOT=$root RPTR_VIEWS=$views RPTR_INTERLEAVE_DEPTH=${RPTR_INTERLEAVE_DEPTH:-4} RPTR_RTL_FILES="${faulty[*]}" \
      make --no-print-directory -f "$flow_home/Makefile" DESIGN_CONFIG="$root/flow/config.mk" \
        WORK_HOME="$work/orfs" FLOW_VARIANT=fault NUM_CORES=2 "$result" > "$work/synth.log" 2>&1; then
    tail -n 20 "$work/synth.log"
    echo "FAIL  synthesis         see $work/synth.log"
    exit 1
  fi

  status=0
  netlist_check "$result" > "$work/netlist_check.log" 2>&1 || status=$?
  cat "$work/netlist_check.log"
  echo "run time $(( $(date +%s) - start )) s, logs in $work"
  if [ $status -ne 0 ] && grep -qE '^ *FAIL  .*(unknown|outputs differ)' "$work/netlist_check.log" &&
     ! grep -qE '^FAIL  (simulation|compile|cell models|sram model)' "$work/netlist_check.log"; then
    echo "fault start_delay reset removed: caught"
    exit 0
  fi
  echo "fault start_delay reset removed: not caught"
  exit 1
fi

# ==============================================================================
# RTL runs
# ==============================================================================

# ------------------------------------------------------------------------------
# RTL, or a copy with one reset removed
# ------------------------------------------------------------------------------

sources=()
if [ $mode = rtl_fault ]; then
  mkdir -p "$work/rtl"
  for file in "${files[@]}"; do
    cp "$root/$file" "$work/rtl/"
    sources+=("$work/rtl/$(basename "$file")")
  done

  # bcd_turn keeps whatever it held before its domain's reset
  target=$work/rtl/rptr_turnaround.sv
  sed -i '/^ *bcd_turn *<= *1'"'"'b0;/d' "$target"
  removed=$(diff "$root/rtl/rptr_turnaround.sv" "$target" | grep -c '^<' || true)
  if [ "$removed" -ne 1 ]; then
    echo "FAIL  fault             the bcd_turn reset was not found in rptr_turnaround.sv"
    exit 1
  fi
else
  for file in "${files[@]}"; do sources+=("$root/$file"); done
fi

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

start=$(date +%s)
if ! iverilog -g2012 -s rptr_reset_check -o "$work/reset_check.vvp" \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -l "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    -l "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$work/$sram.v" "${sources[@]}" "$root/scripts/reset_check.sv" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" | tail -n 20
  echo "FAIL  compile           see $work/compile.log"
  exit 1
fi

status=0
timeout 600 vvp -n "$work/reset_check.vvp" +stream="$root/tests/cases/stream/rx_ports.hex" \
  > "$work/reset_check.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|NOTE) ' "$work/reset_check.log" || true
echo "run time $(( $(date +%s) - start )) s, log in $work/reset_check.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

judge_log "$work/reset_check.log" $status || exit 1
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/reset_check.log")
failed=$(grep -cE '^FAIL  ' "$work/reset_check.log" || true)

if [ $mode = rtl_fault ]; then
  if grep -qE '^FAIL  power-up +control +[1-9][0-9]* unknown.*first bcd_turn' "$work/reset_check.log"; then
    echo "fault bcd_turn reset removed: caught"
    exit 0
  fi
  echo "fault bcd_turn reset removed: not caught"
  exit 1
fi

echo "$summary"
[ "$failed" -eq 0 ]
