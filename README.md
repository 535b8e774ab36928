# Butuan-RPTR

Butuan-RPTR is the repeater datapath of a dual-lane automotive video retimer, hardened flat on sky130hd
as the level `rptr`. Each lane aligns and descrambles 40-bit line words at 80 MHz, removes lane skew,
corrects up to three errors in each of four interleaved BCH(512, 482) codewords, and hands the payload
through a dual-clock reframing buffer to a transmitter that re-encodes, scrambles and frames it again. A
turnaround sequencer relays the half-duplex back channel, and a register-ring node holds configuration and
error counters. Six 256 x 32 dual-port SRAMs stand in one row along the middle of the strip.

![Routed design](runs/images/r05_routed.png)

The picture shows the routed design of run r05, with the six SRAMs in one row. Run r02's unit map
(runs/images/r02_unit_map.png) shows where each unit is placed.

**Status: not signed off.** `make signoff` builds the design from the RTL to a routed database, GDS and
hand-off views. The full sign-off run of r05 passes every check but four: antennas (135 nets), slew and
capacitance (410 and 2 pins at ss, mostly nets with stacked antenna diodes), clock-pin slew (27 pins over
150 ps at tt) and the mutant bar (23 of 30 against 26). Its verdict is SIGNOFF OPEN. The project's own
reports still fail on clock skew, on clock nets above the leaves that leave met4 and met5, and on 88 signal
shapes on met5. Every open item stands in `signoff/pending` with its figure.

## RTL freeze

The RTL is frozen at commit 7c74c3b. A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with that reason in its commit.

## Targets and results

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Setup | 80 MHz rx_clk and tx_clk, 10 MHz ring_clk, ss_100C_1v60, 5% OCV, 0.4 ns | +2.659 ns (func), +3.795 ns (shift) | r05, e7212db |
| Hold | ff_n40C_1v95, 50 ps uncertainty | +0.097 ns, both modes | r05, e7212db |
| Throughput | one payload word per lane per cycle outside windows | 1000 words per 1,000 cycles | bench workload, 7c74c3b |
| Decode latency | at most 98 rx_clk cycles at depth 4 | 86 cycles | bench workload, 7c74c3b |
| Cells | about 36,000 | 34,235 after synthesis (32,727 without buffers and ties), 47,457 placed after routing | r04, r05 |
| Utilization | 45% at the first floorplan | 45.00% (48.03% after routing) | r02, r05 rules report |
| Outline | about 4.5 : 1 | core 3812.94 x 848.64 um (4.49 : 1) | r02, 435d941 |
| Reserved met3 tracks | no block shape on every fourth track beside the macros | 0 shapes on 165 tracks | r05, rules report |
| Padding | one site each side of cells with 4+ inputs | 6,296 cells, 0 violations | r05, rules report |
| Clock layers | clock nets above the leaf level on met4 and met5 | fails: 1,898 segments (15.7 mm) on met1 to met3 beyond pin access | r05, rules report |
| Signal layers | met1 to met4 | fails: 88 shapes on met5 (0 after the full reroute of r04) | r05, rules report |
| Skew | 0.6 ns within rx_clk and tx_clk | rx_clk 1.405 ns, tx_clk 1.600 ns at ss (fails; best was r03, 1.150 and 1.032 ns) | r05, skew report |
| Static IR drop | 3% per rail, 4 mW per SRAM | 0.113% (2.03 mV) at 85.0 mW | r05, sign-off ir |
| Power | on the workload | 85.0 mW at tt | r05, sign-off power |
| DRC, LVS | clean | clean (density not checked) | r05, sign-off drc, lvs |
| Antennas | clean | 135 nets (fail) | r05, sign-off antenna |
| Slew and capacitance | Liberty and SDC limits | 410 slew and 2 capacitance pins over at ss (fail) | r05, sign-off electrical |
| Clock-pin slew | 150 ps at tt | 27 of 5,256 pins over, worst 170.5 ps (fail) | r05, sign-off clocks |
| Scan | eight chains, balanced within each domain | 781 x 5 (rx_clk), 579 x 2 (tx_clk), 193 (ring_clk); flush passes on all eight | r05, scan flush |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | r05, sign-off gatesim |
| Equivalence, RTL match, crossings | proved | pass | r05, sign-off equiv, rtl, crossings |
| Mutants | 26 of 30 and 14 of 20 | 23 of 30 and 19 of 20 | mutants run, 71ee3e9 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | r05, sign-off coverage |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (26 checks pass) | r05 |

The figures of the last full run are also in `runs/signoff.csv`, which `signoff run --record` writes.

## Known limits of the checks and of the design

- The four-state reset check runs the RTL in Icarus, which takes the else branch of an `if` or `case`
  whose condition is unknown. A missing reset whose unknown value only reaches a condition is therefore not
  seen (a removed reset of the framer's slot register was not caught). No gate-level four-state run was made.
- Seven mutants survive the bench. Four change no port for any legal input and three move a configuration
  reload only within its 2 us bound; they are listed with their reasons in `signoff/pending`.
- The scan flush simulation covers shift only (scan_en and test_mode at 1). Capture is not simulated, and
  no ATPG or fault coverage figure exists.
- Reset-domain crossings are not judged by the sign-off, and two were found by reading the RTL. A ring reset
  alone clears the rx and tx configuration requests at once while the held configuration reloads at the
  next ring_clk edge, so the rx or tx side can load CORRECT_EN or the fill select as they change, until the
  reload that follows the reset. An rx reset alone clears the rx holding registers while the ring can still
  take a snapshot for up to two ring_clk cycles, so a register read just then can mix old counts and zeros.
  Neither is covered by a bench run.
- The detailed router leaves the global-route guides of the pin gcells, so clock nets above the leaves keep
  wire on met1 to met3 beyond pin access. Three attempts (a clock layer range in the global router, separate
  global-route passes for trunks and signals, a trunk-only detailed route on met4 and met5) did not remove
  it; the figure is in `signoff/pending`.
- Metal density fill is not inserted, and the sign-off's DRC does not check density.
- SRAM timing rests on the kit's typical-only Liberty with a 10% derate, so every SRAM path is an estimate.
- The hand-off views are extracted with the platform's nominal OpenRCX rules and were built with
  `make views` but are not signed off.
- The receiver takes only 24-cycle windows, so two blocks of this design cannot be chained (see the
  specification, section Frames and windows).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and
the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros).

## Test command

    make test

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views (`make views`: GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC), then runs the whole sign-off and the project's own reports:
the rules report (reserved tracks, padding, clock and signal layers, utilization), the skew report on the
sign-off's parasitics, the four-state reset check and the scan flush simulation. It takes about three hours
and runs outside CI. The flow's stages after detailed routing are three repair rounds on the routed
database (`eco`, `eco-fix`, `eco-hold`), each a script under `flow/`.

`.ci/run` calls it. It runs the reference model's self-test, the unit benches, `signoff run
signoff/rptr.toml --only lock,design,bench,mutants,coverage`, the four-state reset check (Icarus) and its
planted fault, the flow from synthesis through global placement
with the floorplan check and its planted faults, and `signoff run --early` on the placed database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `rptr` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its self-test |
| `tests/` | unit benches and generated test cases with their generators |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
