#!/usr/bin/env bash
# ==============================================================================
# scan_flush.sh : scan shift simulation of every chain in Icarus
# ==============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram=sky130_sram_1kbyte_1rw1r_32x256_8

fault=0
netlist=$root/build/flow/6_final.v
chains=""
while [ $# -gt 0 ]; do
  case "$1" in
    --fault)  fault=1 ;;
    --chains) chains=$(realpath "$2"); shift ;;
    -*)       echo "usage: $0 [--fault] [--chains DESCRIPTION] [NETLIST]"; exit 2 ;;
    *)        netlist=$(realpath "$1") ;;
  esac
  shift
done
chain_log=$(dirname "$netlist")/logs/global.log
chains=${chains:-$(dirname "$netlist")/views_out/rptr_scan_chains.txt}

if [ $fault -eq 1 ]; then
  work=${SCAN_FLUSH_WORK:-$root/build/gatesim/scan_flush_fault}
else
  work=${SCAN_FLUSH_WORK:-$root/build/gatesim/scan_flush}
fi
rm -rf "$work"
mkdir -p "$work"

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || { echo "FAIL  tools             $tool is not installed"; exit 1; }
done
for file in "$netlist" "$chain_log" "$chains" "$root/flow/settings.tcl"; do
  [ -f "$file" ] || { echo "FAIL  inputs            $file is missing"; exit 1; }
done

# ------------------------------------------------------------------------------
# Chains in the netlist
# ------------------------------------------------------------------------------

# Counts the scan flops of each clock domain, follows every chain back from
# its scan_out port, and writes the chain ends and expected lengths for the
# testbench. The expected lengths are the flow's own chain lines, which must
# add up to the scan flops found on each clock. The hand-off description of
# the chains must give each chain's clock, length and order as traced here.
python3 - "$netlist" "$chain_log" "$root/flow/settings.tcl" "$work" "$chains" <<'EOF' || { echo "SCAN FLUSH FAIL"; exit 1; }
import re
import sys
from collections import Counter, defaultdict

netlist, chain_log, settings, work, description = sys.argv[1:]

# Netlist
text = re.sub(r'//[^\n]*', '', open(netlist).read())
ident = r'(?:\\\S+|[A-Za-z_][\w$]*)'
instance_pattern = re.compile(r'\s*(' + ident + r')\s+(' + ident + r')\s*\((.*)\)\s*$', re.S)
pin_pattern = re.compile(r'\.(\w+)\s*\(([^()]*)\)')
outputs = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'LO', 'HI', 'dout0', 'dout1'}

def nets(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        return [item.strip() for item in expression[1:-1].split(',') if item.strip()]
    return [expression] if expression else []

cells = {}
drivers = defaultdict(list)
ports = {}
for statement in text.split(';'):
    statement = statement.strip()
    declaration = re.match(r'(input|output)\s*(\[(\d+):(\d+)\])?\s*(\w+)$', statement)
    if declaration:
        direction, _, high, low, name = declaration.groups()
        bits = [f'{name}[{index}]' for index in range(int(low), int(high) + 1)] if high else [name]
        for bit in bits:
            ports[bit] = direction
        continue
    if statement.startswith('assign'):
        left, right = statement[len('assign'):].split('=', 1)
        drivers[left.strip()].append(('assign', right.strip()))
        continue
    if not statement.startswith('sky130'):
        continue
    match = instance_pattern.match(statement)
    if not match:
        sys.exit(f'FAIL  netlist           cannot read: {statement[:80]}')
    master, name, body = match.groups()
    pins = {pin: value.strip() for pin, value in pin_pattern.findall(body)}
    cells[name] = (master, pins)
    for pin, value in pins.items():
        if pin in outputs:
            for net in nets(value):
                drivers[net].append((name, pin))

def kind(name):
    return cells[name][0].replace('sky130_fd_sc_hd__', '')

def is_buffer(name):
    return re.match(r'(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|bufinv|clkinvlp)', kind(name)) is not None

def is_scan_flop(name):
    return 'SCD' in cells[name][1]

def source(net, through_gates=False):
    # Walks back through buffers (and clock gates) to a port or another cell
    seen = set()
    while net not in seen:
        seen.add(net)
        found = drivers.get(net, [])
        if not found:
            return ('port', net) if ports.get(net) == 'input' else ('open', net)
        if len(found) > 1:
            return ('multiple', net)
        name, pin = found[0]
        if name == 'assign':
            net = pin
        elif is_buffer(name):
            net = cells[name][1]['A']
        elif through_gates and kind(name).startswith('sdlclkp'):
            net = cells[name][1]['CLK']
        else:
            return ('cell', name)
    return ('loop', net)

# Clock domains of the scan flops
scan_flops = [name for name in cells if is_scan_flop(name)]
domain = {}
for name in scan_flops:
    what, where = source(cells[name][1]['CLK'], through_gates=True)
    domain[name] = where if what == 'port' else f'{what} {where}'
per_domain = Counter(domain.values())

# Scan enables of flops and clock gates
gates = [name for name in cells if kind(name).startswith('sdlclkp')]
enables = Counter()
for name in scan_flops + gates:
    what, where = source(cells[name][1]['SCE'])
    enables[where if what == 'port' else f'{what} {where}'] += 1
print('NOTE  scan enables      ' + ', '.join(f'{count} from {net}' for net, count in sorted(enables.items())))

# Chains of the flow settings and its log
chain_clock = {}
block = re.search(r'set scan_chains \{(.*?)\n\}', open(settings).read(), re.S)
if not block:
    sys.exit('FAIL  settings          no scan_chains list in flow/settings.tcl')
for clock, indices in re.findall(r'(\w+)\s+\{([\d ]+)\}', block.group(1)):
    for index in indices.split():
        chain_clock[int(index)] = clock
expected = {}
for index, clock, length in re.findall(r'Chain (\d+) on (\w+)\s+(\d+) flops\.', open(chain_log).read()):
    if chain_clock.get(int(index)) != clock:
        sys.exit(f'FAIL  chain log         chain {index} on {clock} in {chain_log}, not in flow/settings.tcl')
    expected[int(index)] = int(length)
if sorted(expected) != sorted(chain_clock):
    sys.exit(f'FAIL  chain log         chains {sorted(expected)} in {chain_log}, {sorted(chain_clock)} expected')

# Domain counts against the chain lengths
failed = 0
for clock in sorted(set(chain_clock.values())):
    chains = [index for index in sorted(chain_clock) if chain_clock[index] == clock]
    total = sum(expected[index] for index in chains)
    status = 'PASS' if total == per_domain[clock] else 'FAIL'
    failed += status == 'FAIL'
    print(f'{status}  domain {clock:<10} {per_domain[clock]:5d} scan flops, '
          f'{total:5d} on chains {", ".join(map(str, chains))}')
for where, count in per_domain.items():
    if where not in chain_clock.values():
        failed += 1
        print(f'FAIL  domain {where:<10} {count:5d} scan flops on no chain')

# Chains followed back from their ports
ends = {}
targets = {}
traced = {}
for index in sorted(chain_clock):
    port = f'scan_out[{index}]'
    flops = []
    for name, pin in drivers.get(port, []):
        if name == 'assign':
            what, where = source(pin)
        elif is_buffer(name):
            what, where = source(cells[name][1]['A'])
        else:
            what, where = 'cell', name
        if what == 'cell' and is_scan_flop(where):
            flops.append(where)
        else:
            label = kind(where) if what == 'cell' else what
            print(f'NOTE  {port:<17} has a second driver, {name} from {where} ({label})')
    if len(flops) != 1:
        sys.exit(f'FAIL  {port:<17} is driven by {len(flops)} scan flops')
    ends[index] = flops[0]
    order = [flops[0]]
    while True:
        what, where = source(cells[order[-1]][1]['SCD'])
        if what == 'cell' and is_scan_flop(where) and where not in order:
            order.append(where)
            continue
        if (what, where) != ('port', f'scan_in[{index}]'):
            print(f'NOTE  chain {index}           traced back to {what} {where} after {len(order)} flops')
        else:
            clocks = ', '.join(Counter(domain[name] for name in order))
            print(f'NOTE  chain {index}           {len(order)} flops from scan_in[{index}] on {clocks}')
            traced[index] = [name.lstrip('\\') for name in reversed(order)]
        break
    targets[index] = order[len(order) // 2]

# Hand-off description against the traced chains
described = {}
current = None
for number, line in enumerate(open(description), 1):
    words = line.split()
    if not words or words[0].startswith('#'):
        continue
    if words[0] == 'chain' and len(words) == 6 and words[1].isdigit() and words[5].isdigit():
        index = int(words[1])
        current = described.setdefault(index, {'clock': words[2], 'ports': words[3:5],
                                               'length': int(words[5]), 'flops': []})
    elif len(words) == 2 and words[0].isdigit() and current is not None and \
            int(words[0]) == len(current['flops']) + 1:
        current['flops'].append(words[1])
    else:
        sys.exit(f'FAIL  description       cannot read line {number} of {description}: {line.strip()[:60]}')
for index in sorted(set(chain_clock) | set(described)):
    chain = described.get(index)
    if chain is None:
        problem = 'is not in the description'
    elif index not in chain_clock:
        problem = 'is described but not in flow/settings.tcl'
    elif chain['ports'] != [f'scan_in[{index}]', f'scan_out[{index}]']:
        problem = f'names the ports {" ".join(chain["ports"])}'
    elif chain['clock'] != chain_clock[index]:
        problem = f'is described on {chain["clock"]}, not {chain_clock[index]}'
    elif chain['length'] != len(chain['flops']):
        problem = f'gives length {chain["length"]} and lists {len(chain["flops"])} flops'
    elif index not in traced:
        problem = 'could not be traced from scan_out to scan_in in the netlist'
    elif len(traced[index]) != chain['length']:
        problem = f'has {chain["length"]} flops, the netlist {len(traced[index])}'
    elif expected[index] != chain['length']:
        problem = f'has {chain["length"]} flops, the flow\'s chain line {expected[index]}'
    else:
        wrong = [position for position, (one, two) in enumerate(zip(chain['flops'], traced[index]), 1) if one != two]
        problem = '' if not wrong else (f'position {wrong[0]} is {chain["flops"][wrong[0] - 1]}, the netlist has '
                                        f'{traced[index][wrong[0] - 1]} ({len(wrong)} positions differ)')
    if problem:
        failed += 1
        print(f'FAIL  description  chain {index} {problem}')
    else:
        print(f'PASS  description  chain {index} {chain["length"]} flops on {chain["clock"]} in the netlist\'s order')

# Testbench include
with open(f'{work}/chains.svh', 'w') as include:
    include.write('task automatic load_chains;\n')
    for index in sorted(chain_clock):
        include.write(f'  expected_length[{index}] = {expected[index]};\n')
        include.write(f'  chain_clock[{index}] = "{chain_clock[index]}";\n')
    include.write('endtask\n\n')
    for index in sorted(chain_clock):
        include.write(f'assign chain_end[{index}] = dut.{ends[index]} .Q;\n')
with open(f'{work}/fault_target.txt', 'w') as target:
    target.write(targets[3] + '\n')
with open(f'{work}/structure.txt', 'w') as result:
    result.write(f'{failed}\n')
EOF

# ------------------------------------------------------------------------------
# Netlist, or a copy with one chain opened
# ------------------------------------------------------------------------------

simulated=$netlist
if [ $fault -eq 1 ]; then
  target=$(cat "$work/fault_target.txt")
  simulated=$work/$(basename "$netlist")
  line=$(awk -v name="$target" '
    index($0, " " name " ") && /^ sky130_fd_sc_hd__s/ { inside = 1 }
    inside && /\.SCD\(/ { print NR; exit }' "$netlist")
  [ -n "$line" ] || { echo "FAIL  fault             no SCD pin found for $target"; exit 1; }
  sed "${line}s/\.SCD([^)]*)/.SCD()/" "$netlist" > "$simulated"
  changed=$(diff "$netlist" "$simulated" | grep -c '^>' || true)
  if [ "$changed" -ne 1 ]; then
    echo "FAIL  fault             $changed lines changed, 1 expected"
    exit 1
  fi
  echo "NOTE  fault             SCD of $target (chain 3) left open"
fi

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

# ------------------------------------------------------------------------------
# Compile and run
# ------------------------------------------------------------------------------

# Flops get a unit delay on Q, so that a zero-delay clock tree cannot let
# a flop see its neighbour's new value on the same edge.
start=$(date +%s)
if ! iverilog -g2012 -s rptr_scan_flush -o "$work/scan_flush.vvp" -I "$work" \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    -l "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
    -l "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
    "$work/$sram.v" "$simulated" "$root/scripts/scan_flush.sv" > "$work/compile.log" 2>&1; then
  tail -n 20 "$work/compile.log"
  echo "FAIL  compile           see $work/compile.log"
  exit 1
fi

status=0
timeout 600 vvp -n "$work/scan_flush.vvp" > "$work/scan_flush.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|NOTE|      chain) ' "$work/scan_flush.log" || true
echo "run time $(( $(date +%s) - start )) s, log in $work/scan_flush.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

# A simulator error, a time-out or a missing summary is a failure, whatever
# the chain lines say.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/scan_flush.log" || true)
chains=$(grep -cE '^(PASS|FAIL)  [0-9] ' "$work/scan_flush.log" || true)
if [ $status -ne 0 ] || grep -q 'VVP ERROR\|^ERROR' "$work/scan_flush.log" || [ -z "$summary" ] || [ "$chains" -ne 8 ]; then
  echo "FAIL  simulation        exit $status, $chains chain lines, no complete summary or a simulator error"
  echo "SCAN FLUSH FAIL"
  exit 1
fi

# Chains whose last flop saw the wrong length or a wrong bit
broken=$(awk '/^(PASS|FAIL)  [0-9] / { split($9, errors, "/"); if ($8 != $5 || errors[1] != 0) printf "%s ", $2 }' \
  "$work/scan_flush.log")

if [ $fault -eq 1 ]; then
  if [ "$broken" = "3 " ]; then
    echo "fault SCD of $target opened: caught on chain 3 alone"
    exit 0
  fi
  echo "fault SCD of $target opened: not caught on chain 3 alone (chains failing: ${broken:-none})"
  exit 1
fi

if [ -z "$broken" ] && grep -q '^FAIL  [0-9] ' "$work/scan_flush.log"; then
  echo "NOTE  ports             every chain shifts correctly up to its last flop, and only scan_out fails"
fi
echo "$summary"
if [ "$(cat "$work/structure.txt")" -eq 0 ] && ! grep -q '^FAIL  [0-9] ' "$work/scan_flush.log"; then
  echo "SCAN FLUSH PASS"
  exit 0
fi
echo "SCAN FLUSH FAIL"
exit 1
