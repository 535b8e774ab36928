# Butuan-RPTR

Butuan-RPTR is the repeater datapath of a dual-lane automotive video retimer, hardened flat on sky130hd
as the level `rptr`. Each lane aligns and descrambles 40-bit line words at 80 MHz, removes lane skew,
corrects up to three errors in each of four interleaved BCH(512, 482) codewords, and hands the payload
through a dual-clock reframing buffer to a transmitter that re-encodes, scrambles and frames it again. A
turnaround sequencer relays the half-duplex back channel, and a register-ring node holds configuration and
error counters. Six 256 x 32 dual-port SRAMs stand in one row along the middle of the strip.

![Routed design](runs/images/r15_routed.png)

The picture shows the routed design of run r15, the build of release 1.1, with the six SRAMs in one row.
The clock trees of r15 are drawn with their latency at ss on the sign-off's parasitics in
runs/images/r15_rx_clk_tree.png, r15_tx_clk_tree.png and r15_ring_clk_tree.png.

## Release 1.1

Release 1.1 is commit 3acf4d7: the design, flow and tests of commit 1fea68e, built by run r15 (`make
signoff FLOW_CORES=8` on a fresh clone of 1fea68e with an empty build folder, runs/r15_release_build.rst),
and the hand-off views that r15 wrote. Later commits change only documents, run records, one comment in
flow/cts.tcl and the way flow/inject_fault.tcl finds the register for the polarity fault (it plants the
inverter at the same pin as before). It changes from release 1.0
the clock trees (an inverter trunk at the middle of the taps in place of the spine drivers, every clock
cell clear of the met4 straps, a polarity check in the skew report), the repair rounds' shared code, and
the testbench (a capture phase and the CONFIG write bounds of the interface on every write). The RTL is
unchanged (commit 7f9abc0).

**Release 1.1 is not signed off.** In r15 every sign-off check passed except rebuilt, which compared the
release 1.0 views still committed at 1fea68e and passed once the r15 views were committed, and mutants,
which is open with its pending row (25 of 30 against 26). `signoff run signoff/rptr.toml --release` on the
r15 build with its views read SIGNOFF FAIL with 30 checks passing and one miss, mutants, since a release run holds no
pending row; rebuilt and record passed. The project's own reports pass except two items: rx_clk skew
at ss (0.717 ns against 0.6 ns) and clock nets above the leaves off met4 and met5 (1,742 segments). Both
missed their new attempt, as the r15 record explains, and stand in `signoff/pending` with their figures,
causes and attempts.

Release 1.0 (commit d9da28a, run r12, reproduced by r13) is described in runs/r12_release_build.rst and
runs/r13_clean_clone.rst.

## Work toward release 1.2

Main holds the design, flow and tests meant for release 1.2. The last complete build is r36
(runs/r36_strap_moves.rst): `make signoff FLOW_CORES=8` on a fresh clone of commit fa4c8a7 from an empty
build folder, fast-forwarded during its clock-route stage to 063d6c1, whose commits change the rules report,
a check and the specification but no file that a flow stage reads. Main has its flow and RTL. It read
SIGNOFF OPEN, not signed off (see below). There is no release 1.2 yet: release 1.1 above stays the current
release, and its views are still the committed ones. Main differs from release 1.1 as follows.

- The clock nets above the leaves are routed first, alone and in detail, sized on the extraction of those
  wires and frozen for every later stage (the specification's Clocks section, flow/clock_route.sh). In r27
  no clock wire above the leaves left met4 and met5 beyond pin access (rules report, 0 segments against
  1,742 in r15), and the 16,325 clock wire shapes and every cell on those nets were unchanged from the
  clock route to the final database (FLW-0901).
- Every legalization after the clock route moves only new and changed cells and keeps them off the frozen
  met1 clock shapes, and changes that the repairs and the antenna repair make to clock cells are undone
  (records r20 and r26).
- The interface description allows rx_clk to stop during an rx reset, and the bench's rxreset run tests it.
- An rx reset inside a sent window no longer lets a payload word leave without its FRAME_START. A new case
  in the abandon run found it, and the RTL change is commit f0b3e10, the first since 7f9abc0.
- `make test` checks the clock route's violation filter on planted cases, with a planted fault.
- The receive path changed in the specification, the reference model and the RTL (commits 4fbab4d and
  da476ed): word 255's flag travels in WINDOW data bits 31 and 0, so any two copies of a flag lie at least
  31 bits apart, and no word sampled in reset is judged. The bench checks both in its errors, rxreset and
  ringreset runs (commit e66775e), and the aligner's unit bench has a case for each.
- The frame aligner hunts for the frame marker, an exact FRAME_START word 23 words after a WINDOW header
  at the same offset, at all 40 offsets at once (commits 1b662b4 and 4b8c668). The time to frame lock no
  longer depends on payload: the first marker after a reset or a loss of lock is at most one frame and 23
  words away. The search keeps a 23-deep history of 40 WINDOW-header flags in each lane, which adds about
  41,000 um2 of cells, so the die at 45% utilization is over its goal (see Open). The model, the aligner's
  unit bench and the bench check the new rules, with a case for payload whose every scrambled word is
  balanced and has bit 31 at 1, which the old hunt trapped at a wrong offset.
- The repair rounds put a clkbuf_16 beside the leaf cell of each leaf net whose routed wire leaves a clock
  pin over 0.185 ns at ss (0.22 ns keeps 150 ps at tt by the Liberty's ratio of the two corners, and the
  rest is margin for the round's own reroute), and the slew rounds repair the SRAM address and mask pins
  to the SDC's 1.5 ns like every other pin.
- The first repair round moves cells whose pins lie under a frozen met1 clock shape.
- Since r29: the slew rounds also repair block ports over their limits and take every SRAM output net over
  90% of its capacitance limit (commit 50c40f5), and the sign-off's planted polarity fault runs the skew
  report's polarity part alone (`make skew-polarity`), so that it no longer depends on the skew figure.
- Since r32: the frozen copy of each clock wire above the leaves holds the router's patches too (commit
  d32c3a9), so that no router pass lays another net on or beside one unseen. The slew rounds split the
  nets that they take into runs of at most 70 um (commit ccfcba2), which keeps a run laid all on met1
  along its estimate under met1's antenna ratio even at the library's smallest gate. `make
  patch-clearance` lists the shapes of other nets on or beside the frozen clock wires and their patches (a
  diagnostic, not part of the sign-off). Record r34 gives the reasons.
- Since r35: a clock cell that the tree or clock-route stage moves off the met4 straps goes to the nearest
  free site in its own row segment or one above or below, at most 20 um away, or stays (commit fa4c8a7);
  `make strap-clearance-check` in `make test` judges the moves on planted cells. The rules report reads every shape of a wire, the router's patches
  included, in its tracks, clock-layer and signal-layer items (commit 22beb31), with a planted patch on a
  reserved track among its fault cases. Record r36 gives the reasons.

r36's sign-off read SIGNOFF OPEN: 27 checks passed and none failed, among them setup (+1.502 ns in func,
+5.261 ns in shift, at ss), hold (+0.031 ns at ff), the clock checks with a clock-pin slew of 117.9 ps at
tt, routing, DRC and LVS, antennas, slew and capacitance at every corner, IR drop (0.72%), equivalence,
crossings, the bench (17 of 17), coverage, gate-level simulation (24 of 24) and the planted faults (7 of
7). The project's reset checks on the RTL and on the final netlist, the scan flush of all eight chains and
the timing-model check passed on the same build. Open or missed:

- goals: the die, 3,442,614 um2 against at most 3,350,000 um2, after three attempts (records r32 and r33).
- mutants (25 of 30) and rebuilt (release 1.1's views), as before.
- The rules report's clock layers: 203 segments (1,766.4 um) of clock nets above the leaves off met4 and
  met5 beyond pin access, none of them a patch (r35b: 218 segments, 1,765.1 um).
- The skew report: rx_clk 1.057 ns and tx_clk 0.893 ns at ss, against 0.6 ns (r35b: 1.022 and 0.741 ns);
  the tt and ff figures (rx_clk 0.591 and 0.382 ns, tx_clk 0.478 and 0.316 ns) and the polarity of all
  three clocks pass.

These stand in `signoff/pending` with their causes and attempts; the clock-layer miss, from the project's
own rules report, has a row of its own there (rules_report:clock_layers). The layout picture of r36 is
runs/images/r36_routed.png, and its report lines are in runs/r36_report_excerpts.txt. The pictures and
excerpts of r29, r32 and r35 stay for comparison.

## Targets and results

Every figure below comes from run r36 (flow of commit fa4c8a7, sign-off and reports at 063d6c1, RTL of
commit 4b8c668) unless the row names another run. The figure of release 1.1 (r15) is given in parentheses
where it differs.

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Setup | 80 MHz rx_clk and tx_clk, 10 MHz ring_clk, ss_100C_1v60, 5% OCV, 0.4 ns | +1.502 ns (func), +5.261 ns (shift) (r15: +2.242, +4.261) | r36 |
| Hold | ff_n40C_1v95, 50 ps uncertainty | +0.031 ns, both modes (r15: +0.099) | r36 |
| Throughput | one payload word per lane per cycle outside windows | 1000 words per 1,000 cycles | r36, bench workload |
| Decode latency | at most 98 rx_clk cycles at depth 4 | 86 cycles | r36, bench workload |
| Cells | about 36,000 (the size check allows 1.5 times) | 37,319 after synthesis (35,768 without buffers and ties) (r15: 33,462 and 31,979) | r36 |
| Die area | at most 3,350,000 um2 (goal) | misses: 3,442,614 um2 (3894.36 x 884.00 um) (r15: 3,335,599 um2) | r36 |
| Utilization | 45% at the first floorplan | 45.00% (48.28% after routing) | floorplan check in CI at 22beb31; r36 rules report |
| Reserved met3 tracks | no block shape on every fourth track beside the macros | 0 shapes on 170 tracks, the router's patches included (r15: 0 on 165) | r36, rules report |
| Padding | one site each side of cells with 4+ inputs | 8,392 cells, 0 violations (r15: 6,320) | r36, rules report |
| Clock layers | clock nets above the leaf level on met4 and met5 | fails: 203 segments (1,766.4 um) on met1 to met3 beyond pin access (r15: 1,742 segments, 16.5 mm) | r36, rules report |
| Signal layers | met1 to met4 | 0 shapes outside | r36, rules report |
| Skew | 0.6 ns within rx_clk and tx_clk at ss, tt, ff | 4 of 6 pass; rx_clk 1.057 / 0.591 / 0.382 ns, tx_clk 0.893 / 0.478 / 0.316 ns (r15: 5 of 6; rx_clk 0.717 / 0.377 / 0.234 ns, tx_clk 0.443 / 0.264 / 0.190 ns) | r36, skew report |
| Clock polarity | every clock pin sees the port's edge | pass on all three clocks | r36, skew report |
| Clock-pin slew | 150 ps at tt | pass, worst 117.9 ps (r15: 128.4 ps) | r36, sign-off clocks |
| Static IR drop | 3% per rail, fed at the strap ends | 0.72% (13.0 mV) at 95.0 mW (r15: 0.666% at 83.8 mW) | r36, sign-off ir |
| Power | on the workload | 95.0 mW at tt (r15: 83.8 mW) | r36, sign-off power |
| DRC, LVS, routing | clean | clean (density not checked) | r36, sign-off drc, lvs, routing |
| Antennas | clean | 0 nets | r36, sign-off antenna |
| Slew and capacitance | Liberty and SDC limits | 0 pins over at every corner | r36, sign-off electrical |
| Scan | eight chains, balanced within each domain | 1,154 and 4 x 1,155 (rx_clk), 581 and 582 (tx_clk), 198 (ring_clk); flush passes on all eight (r15: 782 x 5 on rx_clk) | r36, scan flush |
| Reset | known outputs after each domain's reset alone | pass on the RTL and on the final netlist | r36, reset checks |
| Gate-level simulation | every bench run on both netlists | 24 of 24 | r36, sign-off gatesim |
| Equivalence, RTL match, crossings | proved | pass | r36, sign-off equiv, rtl, crossings |
| Mutants | 26 of 30 and 14 of 20 | 25 of 30 and 19 of 20 | r36, sign-off mutants |
| Coverage | 90% lines and branches | 99.38% lines (965 of 971), 99.43% branches (350 of 352), no exclusion (r15: 100% and 100%) | r36, sign-off coverage |
| Timing models | match the block's STA | 881 figures a corner, 0 misses within 2 ps | r36, model check |
| Sign-off | SIGNOFF PASS | `make signoff`: SIGNOFF OPEN, not signed off (27 pass; open: mutants, rebuilt, goals) (r15 with its views, `--release`: SIGNOFF FAIL, 30 pass, mutants fails) | r36 |

`runs/signoff.csv` holds r36's figures, which `signoff run --record` wrote in that build.

## Closed and open

Closed in release 1.1, each with the run or test that shows it:

- Capture mode (scan_en 0, test_mode 1) is described in the specification and simulated by the bench's
  ringreset run, each reset alone mid-traffic with an access at the first edge after its release.
- The bounds of a CONFIG write are given in the interface description in cycles of each clock and checked
  on every write of the bench; they catch two of the mutants that survived release 1.0.
- The clock trees of rx_clk and tx_clk have an inverter trunk at the middle of the taps, which lowered the
  insertion delay of rx_clk at ss by 0.48 ns and its skew at tt and ff (r15). The skew report checks the
  polarity of every clock pin, and a planted inverter fails it (fault skew_polarity).
- The repair rounds share their legalize, clear-wire, antenna-report and finishing code (eco_common.tcl),
  and give the same databases byte for byte as before (record r14).

Carried from release 1.0 and still met in r15: slew, capacitance and antennas clean at every corner, no
signal net off met1 to met4, clock-pin slew within 150 ps, tx_clk skew within 0.6 ns at every corner, the
ring-node reset fixes, views with each corner's own RC rules that match the block's STA, and a flow that
rebuilds from a clean clone with no stamp written by hand.

Open, with their figures in `signoff/pending`:

- Mutants, 25 of 30 against 26, after five attempts; each of the five survivors is argued in the pending
  row.
- Skew: rx_clk at ss 0.717 ns in r15, 0.803 ns in r27, 0.937 ns in r29, 1.087 ns in r32, 1.022 ns in r35b
  and 1.057 ns in r36, tx_clk at ss 0.443, 0.858, 0.804, 0.785, 0.741 and 0.893 ns, against 0.6 ns, after
  ten attempts; the route-first plan reached 0.424 and 0.311 ns at the end of r29's clock route (0.516 and
  0.360 ns predicted at the end of r36's) and lost it in the repair rounds, where the signals are routed
  beside the clock wires and the leaf split adds a buffer to some leaves (records r26, r29, r32 and r36).
- Clock nets above the leaves on met4 and met5: met in r27 (0 segments), missed in r29 (198 segments,
  1,679 um), r32 (225 segments, 2,056 um) and r36 (203 segments, 1,766 um; 150 of them on the nets from a
  leaf cell to its split buffer or in pin gcells); release 1.1 has 1,742 segments.
- Die area: the frame marker hunt adds about 41,000 um2 of cells, and the die at 45% utilization is
  3,442,614 um2 in r32, r35b and r36 against the goal of at most 3,350,000 um2 (r30: 3,346,009 um2).
  Neither the synthesis mapping nor a smaller search with a weaker rule brought it under the goal (record
  r33).
- Release 1.2 itself: no build of main has passed sign-off.

## Known limits of the checks and of the design

- The clock route differs between machines from the same placement (records r34 and r36), so a build
  elsewhere can give other figures than those above. The moves off the met4 straps are bounded at 20 um
  for whatever sizes the clock route picks, but the legalization of a resized clock cell before that move
  has no bound of its own (37.18 um at most in r36), and nothing sizes the tree again after either.

- The skew report and the sign-off read the block flat at each corner with 5% derates on both sides, so
  on-chip variation adds 0.05 times the sum of the shortest and longest latency to the spread (0.27 ns for
  rx_clk at ss in r15).
- The rules report counts lower-layer wire of a trunk net as pin access only within one row height
  (2.72 um) of a pin of the net, so jogs within the rest of a pin's gcell (6.4 mm in r15) count as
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
- A line that carries a frame marker at another bit offset, in its payload or in lane 0's window cycles,
  can take the aligner to that offset (interface description, Receive line). A receiver cannot tell such
  a marker from the real one.
- Several simple tables of the specification, interface description and integration notes wrap text in
  their first column, which a reStructuredText renderer reads as extra rows with empty cells; the plain
  text reads right.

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
the floorplan check and its planted faults, the check of the clock route's violation filter on planted
violations beside a reserved track of the floorplan, with its planted fault, the check of the moves that
take clock cells off the met4 straps, on cells planted in the power-grid database (`make
strap-clearance-check`), with its planted fault, and `signoff run --early` on the placed database.

`make signoff` rebuilds everything from the RTL to GDS and the hand-off views (`make views`: abstract LEF,
Liberty at three corners with each corner's own RC rules, netlist, SPEF, SDC per mode, scan chain
description), then runs the whole sign-off with `--record` and the project's own reports: the rules report,
the skew report on the sign-off's parasitics, the four-state reset check of the RTL and of the final
netlist, the scan flush with the chain description, and the timing-model check. The flow's stages after
detailed routing are three repair rounds on the routed database (`eco`, `eco-fix`, `eco-hold`) and two
rounds that repair the nets still over their slew, capacitance or antenna limits (`eco-slew`, `eco-slew2`).
Between the clock tree and the global route, the `clock-route` stage routes the clock nets above the leaves
alone, sizes the tree on their wires and freezes them (flow/clock_route.sh). Its run time depends on the
machine (3 h 15 min for run r36 on 8 threads of a 15-core machine, from an empty folder to the end of the
project's reports), so it runs outside CI.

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
| `views/` | abstract LEF and Liberty timing models of release 1.1, written by `make views` in run r15 |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, records and pictures |
