# Butuan-RPTR

Butuan-RPTR is the repeater datapath of a dual-lane automotive video retimer, hardened flat on sky130hd
as the level `rptr`. Each lane aligns and descrambles 40-bit line words at 80 MHz, removes lane skew,
corrects up to three errors in each of four interleaved BCH(512, 482) codewords, and hands the payload
through a dual-clock reframing buffer to a transmitter that re-encodes, scrambles and frames it again. A
turnaround sequencer relays the half-duplex back channel, and a register-ring node holds configuration and
error counters. Six 256 x 32 dual-port SRAMs stand in one row along the middle of the strip.

![Routed design](runs/images/r12_routed.png)

The picture shows the routed design of run r12, with the six SRAMs in one row. The clock trees of r12 are
drawn with their latency at ss in runs/images/r12_rx_clk_tree.png, r12_tx_clk_tree.png and
r12_ring_clk_tree.png.

## Release 1.0

Release 1.0 is commit d9da28a. Its design, flow and hand-off views are those of run r12 (flow of commit
dc5e59c, RTL of commit 7f9abc0), and later commits change only documents, run records and the wording of
the pending list. It replaces the earlier marking of commit 4fd317b (run r08) as release 1.0.

**Release 1.0 is not signed off.** The sign-off verdict of r12 is SIGNOFF OPEN: 29 checks pass, and
mutants is open with its pending row. `signoff run signoff/rptr.toml --release` on the r12 build
failed with 30 checks passing and one miss, mutants (23 of 30 against 26), since a release run holds no
pending row (runs/r12_release_build.rst). Every item that is not met stands in
`signoff/pending` with its figure and in the tables below.

## Targets and results

Every figure below comes from run r12 unless the row names another run. r11 is `make signoff` on a clean
clone of commit 02ec226, with commit 884df4d pulled before its eco-slew stage. r12 is a copy of that clone
and build brought to commit d9da28a, where `make signoff` found every stage up to eco-hold unchanged, ran the
two slew rounds, the final stage and the views, and then gave the recorded figures (runs/r12_release_build.rst).
r13 is `make signoff` on a fresh clone of commit 46d0d37 on a new machine. It built every stage from
synthesis on and gave the same figures, reports and verdict (runs/r13_clean_clone.rst).

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Setup | 80 MHz rx_clk and tx_clk, 10 MHz ring_clk, ss_100C_1v60, 5% OCV, 0.4 ns | +2.273 ns (func), +4.108 ns (shift) | r12 |
| Hold | ff_n40C_1v95, 50 ps uncertainty | +0.090 ns, both modes | r12 |
| Throughput | one payload word per lane per cycle outside windows | 1000 words per 1,000 cycles | r12, bench workload |
| Decode latency | at most 98 rx_clk cycles at depth 4 | 86 cycles | r12, bench workload |
| Cells | about 36,000 (the size check allows 1.5 times) | 33,462 after synthesis (31,979 without buffers and ties), 44,014 placed after routing | r12 |
| Die area | at most 3,350,000 um2 (goal) | 3,335,599 um2 (3832.26 x 870.40 um) | r12 |
| Utilization | 45% at the first floorplan | 45.01% (47.92% after routing) | floorplan check in CI at 8c723a8 (its floorplan stage has the same inputs as r12's); r12 rules report |
| Reserved met3 tracks | no block shape on every fourth track beside the macros | 0 shapes on 165 tracks | r12, rules report |
| Padding | one site each side of cells with 4+ inputs | 6,320 cells, 0 violations | r12, rules report |
| Clock layers | clock nets above the leaf level on met4 and met5 | fails: 1,729 segments (16.0 mm) of 412 nets on met1 to met3 beyond pin access (r08: 21.2 mm) | r12, rules report |
| Signal layers | met1 to met4 | 0 shapes outside (r08: 335 on met5) | r12, rules report |
| Skew | 0.6 ns within rx_clk and tx_clk at ss, tt, ff | 5 of 6 pass; rx_clk 0.701 / 0.399 / 0.280 ns, tx_clk 0.426 / 0.271 / 0.193 ns (r08: 0.828 ns for rx_clk at ss) | r12, skew report |
| Clock-pin slew | 150 ps at tt | pass, worst 128.5 ps | r12, sign-off clocks |
| Static IR drop | 3% per rail, fed at the strap ends | 0.662% (11.92 mV) at 84.3 mW | r12, sign-off ir |
| Power | on the workload | 84.3 mW at tt (42.6 mW of it SRAM) | r12, sign-off power |
| DRC, LVS, routing | clean | clean (density not checked) | r12, sign-off drc, lvs, routing |
| Antennas | clean | 0 nets (r08: 1) | r12, sign-off antenna |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner (r08: 847 and 14 at ss) | r12, sign-off electrical |
| Scan | eight chains, balanced within each domain | 782 x 5 (rx_clk), 581 and 582 (tx_clk), 198 (ring_clk); flush passes on all eight | r12, scan flush |
| Reset | known outputs after each domain's reset alone | pass on the RTL and on the final netlist | r12, reset checks |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | r12, sign-off gatesim |
| Equivalence, RTL match, crossings | proved | pass (446 crossings) | r12, sign-off equiv, rtl, crossings |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | r12, sign-off mutants |
| Coverage | 90% lines and branches | 100% lines, 100% branches | r12, sign-off coverage |
| Timing models | match the block's STA | 881 figures a corner, 0 misses within 2 ps | r12, model check |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (29 pass; mutants open) | r12, `make signoff` at d9da28a |

The figures of the sign-off also stand in `runs/signoff.csv`, which `signoff run --record` writes.

## Closed and open

Closed in this release, each with the run that shows it:

- Slew and capacitance pass at every corner, and no net breaks an antenna rule (r12). The repair rounds
  reroute what they change by a plain global route of the unrouted nets, and two slew rounds after the
  last repair round remove the stacked diodes of the nets over their limits and buffer those nets alone
  (records r11 and r12).
- No signal net leaves met1 to met4 (r12). The incremental global router, which gave rerouted signals
  met5, is no longer used (records r10 and r11).
- Clock-pin slew passes, and skew holds 0.6 ns at tt and ff for both line clocks and at ss for tx_clk
  (r12). The clock trees are of one depth, sized once more on the extracted wires of the first repair
  round and left alone after it (records r07 and r08).
- Both ring-node reset-domain hazards are fixed, each first shown by a failing unit-bench run
  (ringreset_config, rxreset_snapshot), and the snapshot bound of the specification is checked
  (snapshot_latency). The reset check also runs on the synthesized and final netlists.
- The hand-off views carry each corner's own RC rules, their timing models match the block's STA, and the
  scan chain description is checked by the scan flush (r12). The integration notes are in doc/integration.rst.
- The flow rebuilds from a clean checkout with no stamp written by hand (r06 reproduced r05 byte for byte
  through detailed routing, and r13 rebuilt the release from a fresh clone with the same figures).

Open, with their figures in `signoff/pending`:

- Mutants, 23 of 30 against 26, after three attempts; each survivor is argued in the pending row.
- Skew of rx_clk at ss, 0.701 ns against 0.6 ns, after five attempts.
- Clock nets above the leaves that leave met4 and met5 (1,729 segments, 16.0 mm), after five attempts,
  sorted by cause in the rules report.

## Known limits of the checks and of the design

- The skew report and the sign-off read the block flat at each corner with 5% derates on both sides, so
  on-chip variation adds 0.05 times the sum of the shortest and longest latency to the spread (0.31 ns for
  rx_clk at ss).
- The rules report counts lower-layer wire of a trunk net as pin access only within one row height
  (2.72 um) of a pin of the net, so jogs within the rest of a pin's gcell (6.4 mm in r12) count as
  misses.
- r12 reused r11's build up to the last repair round. r13, a single run from a fresh clone, reproduced its
  figures and reports, but the GDS and database of r12 were not kept, so the two were not compared byte
  for byte.
- The scan flush simulation covers shift (scan_en and test_mode at 1). Capture (scan_en 0, test_mode 1) is
  simulated by the bench's ringreset run for the resets and the first accesses after them, but no ATPG
  pattern is simulated and no fault coverage figure exists.
- Five mutants survive the bench (25 of 30 against 26). Each was compared with the unmutated design on
  every bench run and on random reset, CONFIG and clock-offset traffic, with every port compared at both
  clock edges, and none changes a port for a legal input; one of them changes only the SRAM write strobe,
  which no port shows.
- Metal density fill is not inserted, and the sign-off's DRC does not check density.
- SRAM timing rests on the kit's typical-only Liberty with a 10% derate, so every SRAM path is an estimate.
- The timing models are for functional mode only, and their outputs carry the latest clock-to-output.
- The receiver takes only 24-cycle windows, so two blocks of this design cannot be chained (see the
  specification, section Frames and windows).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with its GUI (run offscreen for
the clock tree pictures), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, GNU make, and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd,
sky130_sram_macros and the sky130_fd_pr SPICE models).

## Test command

    make test

`.ci/run` calls it. It runs the reference model's self-test, the unit benches, `signoff run
signoff/rptr.toml --only lock,design,bench,mutants,coverage`, the four-state reset check of the RTL and of
the synthesized netlist with their planted faults, the flow from synthesis through global placement with
the floorplan check and its planted faults, and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views (`make views`: abstract LEF,
Liberty at three corners with each corner's own RC rules, netlist, SPEF, SDC per mode, scan chain
description), then runs the whole sign-off with `--record` and the project's own reports: the rules report,
the skew report on the sign-off's parasitics, the four-state reset check of the RTL and of the final
netlist, the scan flush with the chain description, and the timing-model check. The flow's stages after
detailed routing are three repair rounds on the routed database (`eco`, `eco-fix`, `eco-hold`) and two
rounds that repair the nets still over their slew, capacitance or antenna limits (`eco-slew`, `eco-slew2`). Its run
time depends on the machine (about 2 h 10 min on 8 threads of a 15-core machine for run r13, and
several hours elsewhere), so it runs outside CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rptr` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `tests/` | unit benches and generated test cases with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `scripts/` | the project's own checks and generators |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `views/` | abstract LEF and Liberty timing models of release 1.0, written by `make views` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and pictures |
