# Butuan-RPTR

Butuan-RPTR is the repeater datapath of a dual-lane automotive video retimer, hardened flat on sky130hd
as the level `rptr`. Each lane aligns and descrambles 40-bit line words at 80 MHz, removes lane skew,
corrects up to three errors in each of four interleaved BCH(512, 482) codewords, and hands the payload
through a dual-clock reframing buffer to a transmitter that re-encodes, scrambles and frames it again. A
turnaround sequencer relays the half-duplex back channel, and a register-ring node holds configuration and
error counters. Six 256 x 32 dual-port SRAMs stand in one row along the middle of the strip.

![Routed design](runs/images/r08_routed.png)

The picture shows the routed design of run r08, with the six SRAMs in one row. The clock trees of r08 are
drawn with their latency at ss in runs/images/r08_rx_clk_tree.png, r08_tx_clk_tree.png and
r08_ring_clk_tree.png.

## Release 1.0

Release 1.0 is commit 4fd317b. Its design, flow and hand-off views are those of run r08, and later
commits change documents only. **Release 1.0 is not signed off.** The sign-off verdict of r08 is SIGNOFF
OPEN: 27 checks pass, and mutants, antenna and electrical are open with their pending rows. `signoff run
signoff/rptr.toml --release` on the r08 build, run before commit 4fd317b replaced the views and the fault
environment, failed with 25 checks passing and misses in mutants, antenna, clocks, electrical, rebuilt and
faults; the last three pass in the final run (runs/r08_release_build.rst). Every item that is not met
stands in `signoff/pending` with its figure and in the tables below.

## Targets and results

Every figure below comes from run r08 unless the row names another run. r08 is `make signoff` on a clean
clone with the flow of commit e193c63 and the RTL of commit 7f9abc0, followed by `make signoff` at commit
4fd317b in the same clone, which reused every flow stage and gave the same recorded figures.

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Setup | 80 MHz rx_clk and tx_clk, 10 MHz ring_clk, ss_100C_1v60, 5% OCV, 0.4 ns | +1.831 ns (func), +4.480 ns (shift) | r08 |
| Hold | ff_n40C_1v95, 50 ps uncertainty | +0.078 ns, both modes | r08 |
| Throughput | one payload word per lane per cycle outside windows | 1000 words per 1,000 cycles | r08, bench workload |
| Decode latency | at most 98 rx_clk cycles at depth 4 | 86 cycles | r08, bench workload |
| Cells | about 36,000 (the size check allows 1.5 times) | 33,462 after synthesis (31,979 without buffers and ties), 45,024 placed after routing | r08 |
| Die area | at most 3,350,000 um2 (goal) | 3,335,599 um2 (3832.26 x 870.40 um) | r08 |
| Utilization | 45% at the first floorplan | 45.01% (47.98% after routing) | r08, floorplan check, rules report |
| Reserved met3 tracks | no block shape on every fourth track beside the macros | 0 shapes on 165 tracks | r08, rules report |
| Padding | one site each side of cells with 4+ inputs | 6,320 cells, 0 violations | r08, rules report |
| Clock layers | clock nets above the leaf level on met4 and met5 | fails: 1,773 segments (21.2 mm) of 412 nets on met1 to met3 beyond pin access | r08, rules report |
| Signal layers | met1 to met4 | fails: 335 shapes of 48 nets on met5, put there by the antenna passes | r08, rules report |
| Skew | 0.6 ns within rx_clk and tx_clk at ss, tt, ff | 5 of 6 pass; rx_clk 0.828 / 0.465 / 0.310 ns, tx_clk 0.471 / 0.288 / 0.207 ns (r05: 1.405 and 1.600 ns at ss) | r08, skew report |
| Clock-pin slew | 150 ps at tt | pass (r05: 27 pins over) | r08, sign-off clocks |
| Static IR drop | 3% per rail, fed at the strap ends | 0.664% (11.96 mV) at 84.6 mW | r08, sign-off ir |
| Power | on the workload | 84.6 mW at tt (42.6 mW of it SRAM) | r08, sign-off power |
| DRC, LVS, routing | clean | clean (density not checked) | r08, sign-off drc, lvs, routing |
| Antennas | clean | 1 net (r05: 135) | r08, sign-off antenna |
| Slew and capacitance | Liberty and SDC limits | fails: 847 slew and 14 capacitance pins at ss, 48 and 5 at tt | r08, sign-off electrical |
| Scan | eight chains, balanced within each domain | 782 x 5 (rx_clk), 581 and 582 (tx_clk), 198 (ring_clk); flush passes on all eight | r08, scan flush |
| Reset | known outputs after each domain's reset alone | pass on the RTL and on the final netlist | r08, reset checks |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | r08, sign-off gatesim |
| Equivalence, RTL match, crossings | proved | pass (446 crossings) | r08, sign-off equiv, rtl, crossings |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | build/signoff/mutants_s3, r08 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | r08, sign-off coverage |
| Timing models | match the block's STA | 881 figures a corner, 0 misses within 2 ps | r08, model check |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (27 pass; mutants, antenna, electrical open) | r08, `make signoff` at 4fd317b |

The figures of the sign-off also stand in `runs/signoff.csv`, which `signoff run --record` writes.

## Closed and open

Closed in this release, each with the run that shows it:

- Clock-pin slew passes (r08), and skew holds 0.6 ns at tt and ff for both line clocks and at ss for tx_clk
  (r08). The clock trees are of one depth, sized once more on the extracted wires of the
  first repair round and left alone after it (records r07 and r08).
- Antennas fall from 135 nets to 1 (r08), and the SRAM input gate areas come from the kit's netlist of the
  macro (specification, section Memories).
- Both ring-node reset-domain hazards are fixed, each first shown by a failing unit-bench run
  (ringreset_config, rxreset_snapshot), and the snapshot bound of the specification is checked
  (snapshot_latency). The reset check also runs on the synthesized and final netlists.
- The hand-off views carry each corner's own RC rules, their timing models match the block's STA, and the
  scan chain description is checked by the scan flush (r08). The integration notes are in doc/integration.rst.
- The flow rebuilds from a clean checkout with no stamp written by hand (r06 reproduced r05 byte for byte
  through detailed routing, and r08 ran from a clean clone).

Open, with their figures in `signoff/pending`:

- Skew of rx_clk at ss, 0.828 ns against 0.6 ns, after four attempts.
- Slew and capacitance on nets with stacked antenna diodes (847 and 14 pins at ss), and one antenna net.
- Clock nets above the leaves that leave met4 and met5 near their pins (1,773 segments), and 48 signal
  nets that the antenna passes put on met5.
- Mutants, 23 of 30 against 26, each survivor argued in the pending row.

## Known limits of the checks and of the design

- The skew report and the sign-off read the block flat at each corner with 5% derates on both sides, so
  on-chip variation adds 0.05 times the sum of the shortest and longest latency to the spread (0.29 ns for
  rx_clk at ss).
- The antenna passes after each repair round route their nets with the global router's clock layer range,
  which reaches met5, so signal nets end on met5 (signal_layers); the fix is named in the pending row and
  has not run.
- The global-route antenna repair stacks up to 19 diodes on a net, and the repair rounds do not buffer
  those drivers, so slew misses remain at ss and tt.
- The scan flush simulation covers shift only (scan_en and test_mode at 1). Capture is not simulated, and
  no ATPG or fault coverage figure exists.
- Seven mutants survive the bench. Each was simulated against the unmutated design on every bench run with
  every port compared, and none changes a port; the bench may not watch the SRAM pins, which one of them
  changes.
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
detailed routing are three repair rounds on the routed database (`eco`, `eco-fix`, `eco-hold`). It takes
about three hours on 8 threads and runs outside CI.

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
