=========================
Butuan-RPTR design review
=========================

.. sectnum::
   :depth: 1

Findings
========

The plan was reviewed twice against the requirements before design work, each time by working concrete
cases through it and recomputing its budgets. The clock plan of the specification was reviewed once more,
against the requirements alone, before it was built. Every finding below was shown with a failing case, and
the specification carries the fix. The covering test or run is named by the bench run (``+test=NAME``) or by the
record under runs/.

The findings of the first review are listed below.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
R1     One frame-start word plus 256 payload words outside each     serious   The window ends with the frame-start word,     ``+test=workload``:
       window gives 256 words in 257 cycles, so throughput is 996             so a frame is exactly 256 payload words        payload_words_per_kcycle 1000
       words per 1,000 cycles                                                 outside windows
R2     One line error on a single inversion flag inverts 32 bits,   serious   The flag is sent three times and decided by    ``+test=errors``, model
       8 errors in each codeword at D = 4                                     majority                                       self-test
R3     At D = 8 the latency is 166 cycles against a limit defined   serious   Trial synthesis counts cells at D = 2, 4 and   record r01, ``+test=workload``
       for D = 4 only                                                         8; D stays 4 until the limit is restated
R4     Fixed windows on both sides empty or overflow the reframing  serious   The sent window is 23 to 25 cycles, chosen     ``+test=offset`` at +/-3000
       buffer at a 100 ppm offset within about 16 ms                          each frame to hold the fill target             ppm, ``+test=lockloss``
R5     After a tx reset in mid-frame the cleared read pointer       serious   Both sides hold their pointers at 0 while a    ``+test=rxreset``,
       resends old words, and a Gray pointer jump can be                      restart flag is set, the pointer               ``+test=txreset``
       captured wrongly                                                       synchronizers are one stage longer than the
                                                                              flag's, and restarts are at a frame start
R6     After an even number of configuration writes, a one-domain   serious   A domain leaving reset loads nothing, the      ``+test=rxreset``,
       reset leaves the request toggle equal to its copy, so rx               ring node reloads it, and the ring node        ``+test=txreset``,
       runs on defaults while the ring reads back the written                 pushes its defaults after its own reset        ``+test=ringreset``
       values
R7     The Chien evaluators would fill 59% of the band under the    serious   Evaluators spread under the DLY and RFM        record r02 (unit map), record
       DLY macros alone                                                       macros, BM moves to the north band over DLY    r05 (routed congestion)
R8     The RFM read-address pins face south and east, away from     minor     Address flops at the channel mouths, tx_clk    records r02 and r05 (RFM read
       the transmit logic                                                     reaches the east channel of each RFM           paths)
R9     A count of signal inputs skips scan flops, which have four   minor     Every input pin is counted, the clock too      floorplan check, rules report
       inputs with the clock                                                                                                 on r05 and its scan flop fault
R10    The outline left out taps and halos                          minor     Taps and halos are part of the derivation      floorplan check, record r02
=====  ===========================================================  ========  =============================================  ==============================

The findings of the second review are listed below.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
S1     A 12-bit burst over a payload header flips all three flag    serious   The three copies of a word's flag travel in    ``+test=errors`` (bursts),
       copies, inverts the payload and loses all four codewords               three successive headers, and the window word  model self-test
                                                                              carries the copies of words 254 and 255
S2     A loss of lock without a reset leaves the writer at another  serious   A frame broken off on the receive side         ``+test=lockloss``
       address than the reader expects, so later groups are cut               restarts the reframing buffer as a reset does
       in the wrong place
S3     An rx or tx reset shorter than a ring_clk period is missed   serious   Each domain keeps a configuration-needed bit   ``+test=rxreset``,
       by the ring node, so the domain keeps its defaults                     that only a completed load clears, and the     ``+test=txreset`` (short
                                                                              ring node repeats its request until it clears  pulses)
S4     With tx_clk faster than rx_clk, some sent windows are 25     serious   At most 16 bytes are accepted and sent in a    ``+test=backchannel``,
       cycles while received ones stay 24, so the back-channel                window, and bcd_turn opens only when 16        ``+test=offset``
       buffer fills and bytes are lost                                        entries are free
=====  ===========================================================  ========  =============================================  ==============================

The review of the clock plan in the Clocks section of the specification against the requirements found the
faults listed below, with delays from OpenSTA on a reduced model of the rx_clk tree built from the Liberty
files and tech LEF of the kit.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
K1     A gate with 253 registers drives 22 leaf buffers, 0.086 pF   serious   A gate drives at most two leaf buffers within  gate copies in flow/clock_tree.tcl, record r07
       of pins and about 0.25 pF with 1.1 mm of wire. At ss the               75 um (about 0.03 pF), which keeps it within
       sdlclkp_4 takes 1.18 ns and leaves a 1.15 ns slew, so its              0.05 ns of an eight-leaf branch at all three
       registers arrive 1.07 ns after those of an eight-leaf                  corners. Larger groups get cloned gates,
       clkbuf_16 branch on the same tap (0.55 ns at tt, 0.35 ns at            eleven for 253 registers.
       ff). The pins alone cost 0.23 ns at ss.
K2     At an equal load of 0.07 pF an sdlclkp_4 is slower than a    serious   The branch level is set from a three-corner    skew report at three corners, record r08
       clkbuf_16 by 0.24 ns at ss, 0.11 ns at tt and 0.07 ns at               table of both cells. Gates and branches get
       ff, so a gate matched to a branch by its load at one corner            load windows that hold the level within 0.10
       is off at the others. Branch loads vary too, and a branch              ns at ss, tt and ff, and the line counts
       with one leaf is 0.13 ns faster than one with eight at ss.             branch against branch as well as gate against
       In the model a 64-register gate with six leaves lands 0.17             branch.
       ns after the branch beside it.
K3     A gate stays where placement put it, with no distance        serious   The clock-tree step moves every gate to the    gate copies placed at their leaves, record r07
       limit, while branches are held to 150 um. A gate of 8                  centre of its leaf buffers, or clones it, and
       registers pulled 300 um toward its enable logic drives 0.05            holds the gate-to-leaf distance to the 150 um
       pF of wire and leaf input and takes 0.47 ns at ss, 0.17 ns             of a branch.
       more than beside its leaf.
K4     The east rx_clk root drives 3.7 mm of met5 and six 215 um    serious   Both rx spines carry equal loads, for example  spine drivers, record r07; root slew open
       drops to taps (0.81 pF), the west root 1.9 mm and eight                with both halves of the row fed by a driver
       drops (0.62 pF). The eastern taps get the clock 0.22 ns                pair at mid-row, so that the root term
       after the western ones at ss (0.15 ns at tt, 0.12 ns at                cancels at every corner. Each spine driver is
       ff). The 0.03 ns spine line counts wire RC only, which the             held to about 0.35 pF, for a tap input slew
       model puts at 0.01 ns. The tap inputs see 1.21 and 0.93 ns             near 0.54 ns at ss.
       slews at ss.
K5     The budget has no tap line. A tap with one branch 100 um     serious   Each tap is held to a load window of 0.07 to   tap line in the budget; sign-off clocks check, record r08
       away (0.02 pF) and a tap with a branch and three gates on 1            0.12 pF (0.06 ns at ss) by its branch count,
       mm of met4 (0.17 pF) differ by 0.18 ns at ss. With the 0.62            and the tap level gets its own budget line.
       ns spine slew at its input, the loaded tap gives 0.187 ns              The 150 ps limit is checked on every clock
       at tt on the CLK pins of its gates, which the Liberty marks            pin, gate CLK pins included, and not only at
       as clock pins, against the 150 ps limit.                               the leaves.
K6     The limit applies at three corners, but the budget is set    serious   The budget is given per corner, with the       skew report at three corners, record r08
       at ss on estimated parasitics only. In the model of a tree             root, tap and branch terms of K2, K4 and K5,
       that follows the plan (2,230 sinks, 14 taps, 5% derates),              and the clock-tree stage is held to it at all
       skew is 1.02 ns at ss, 0.56 ns at tt and 0.38 ns at ff                 three corners before routing.
       without the two 253-register gates, and 1.98, 1.08 and 0.72
       ns with them.
K7     The OCV line takes 5% of one 2.0 ns latency on each side.    minor     The line is computed per corner from the       budget table of the specification
       report_clock_latency puts the late derate on the longest               measured shortest and longest latency, so
       latency and the early one on the shortest, with no common-             every 0.1 ns of insertion delay costs 0.01 ns
       path credit, so the term is 0.05 times their sum. That is              of skew.
       0.23 ns for 2.0 and 2.6 ns, and the model already has 2.3
       to 2.5 ns of insertion delay at ss.
K8     A gate takes its clock at the tap, about 1.6 ns at ss,       minor     Enable paths are timed with the early clock    sign-off setup slack, record r08
       while the registers that launch its enable are clocked at              of the gate from the clock-tree stage on, and
       2.3 to 2.5 ns. The enable path loses 0.7 to 0.9 ns of the              enable logic is kept shallow enough to absorb
       12.5 ns period, and 1.9 ns when it starts in the                       that loss.
       253-register group itself (3.5 ns).
K9     A direct Q to SCD link has 0.26 ns of hold slack at ff       minor     Chains are stitched leaf by leaf after the     sign-off hold in shift mode, record r08
       before skew (Q to D 0.22 ns), so 0.17 to 0.21 ns remain                tree is built, and the flops of each
       after the 50 ps uncertainty. Scan shift runs the same tree             synchronizer share a leaf, so that hold
       with every gate forced on, and the model spreads 0.29 ns at            repair is confined to links between clusters.
       ff before derates, so chain links between leaf clusters
       fail hold at ff.
K10    The plan does not place ring_clk's 190 sinks. If ring nodes  minor     The specification places the ring_clk sinks.   root drives the branches, record r07
       sit at both ends of the strip, the root at the north pin               A root load above 0.13 pF, where a clkbuf_16
       drives about 1.5 mm of met5 each way with branch wires (0.6            reaches 150 ps at tt, gets a spine and taps
       to 0.8 pF), which gives 0.60 to 0.80 ns at tt on the CLK               as the other clocks do.
       pins of the ring gates and 0.90 to 1.18 ns at ss.
K11    Levels 0 to 2 leave met4 and met5 for pin access, which is   minor     Pin access is defined as the via stack at the  rules report, record r08
       not bounded. A clock cell pin under a reserved met3 track              pin. Clock cells above the leaf level are
       needs a via pad on that track or a met2 or met3 jog, and               placed with their pins between reserved
       the required report on clock layers then has no rule to                tracks, and the report counts any other shape
       apply.                                                                 of these nets below met4.
K12    Clock wires are estimated on met5, but vertical runs of      minor     Branch and gate nets are estimated on met4     sizing on extracted wires in eco, record r08
       branch and gate nets are on met4 (0.157 against 0.018                  and leaf nets on met2, both with coupling. A
       ohm/um) and leaf nets on met1 to met3. An sdlclkp_4 at ss              post-route resize of leaf and gate cells is
       gains 0.031 ns per 0.01 pF against 0.011 ns for a                      allowed, followed by a recheck at all three
       clkbuf_16, so 600 um of gate wire 30% over its estimate                corners.
       moves a group by 0.09 ns. No clock cell may change after
       the tree is built, so a miss at sign-off has no repair.
=====  ===========================================================  ========  =============================================  ==============================

The review of release 1.0 named four items against the built design. They are listed below with the run
or test that answers each.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
D1     Two port-level tests were missing. Capture (scan_en 0,       serious   The specification describes capture and the    ``+test=ringreset`` (capture
       test_mode 1) bypasses the reset synchronizers, and the                 outcome of each reset in it. The interface     phase), ``+test=ring`` and
       specification did not say what the block does then. A                  gives the bounds of a CONFIG write in cycles   ``+test=errors`` (every CONFIG
       CONFIG write was bounded only by 2 us, so two mutants that             of each clock, and the bench checks them on    write), mutants 25 of 30
       re-send the rx request without end (447.8 ns against 247.8             every write from the ports.
       ns) passed.
D2     rx_clk skew at ss was 0.701 ns against 0.6. The root drove   serious   A clkinv_16 root drives a run to clock         record r14 (trials), record
       every spine driver over the whole span (about 0.6 pF), the             inverters at the middle of the taps, each for  r15 (release build), skew
       spine drivers saw a 0.94 ns slew, and insertion reached 2.8            up to 8 taps, sized for equal arrival. The     report
       to 3.5 ns, of which on-chip variation took 0.31 ns.                    spine level is gone.
D3     1,729 segments of clock nets above the leaves lay on met1    moderate  Every clock cell stands clear of the met4      rules report, record r15
       to met3, 104 of them at ends under met4 straps and 395 in              straps after each legalization. Routing the
       runs on tap and branch nets.                                           trunks first and alone in the detailed router
                                                                              stopped at 7,543 violations in an earlier
                                                                              attempt and was not repeated.
D4     eco_slew.tcl repeated eco_fix.tcl's lock, legalize and       minor     The common code moved into eco_common.tcl      record r15, repair rounds
       clear-wires block and its antenna-report parsing.                      with the flow change.                          compared in record r14
=====  ===========================================================  ========  =============================================  ==============================

The clock plan of release 1.1 in the specification was reviewed against the requirements and the
specification alone before it was built, by working cases through the Liberty tables and the layer RC of
the platform. Its findings are listed below. The figures in the fix column come from OpenSTA on the trial
trees of record r14.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
K13    From the Liberty tables at ss, the root with 1.9 mm of met5  serious   The stage lines are restated from OpenSTA on   record r14, stage table
       and six clkinv_16 inputs takes 0.52 ns with a 0.55 ns slew,            the trial trees at the tree stage and at
       the far trunk inverter 0.64 ns, the port driver 0.27 ns,               global route, where the port stage is 0.16 ns
       and the latest sink arrives at 2.85 ns, not 2.60 ns.                   and the root 0.47 ns.
K14    The skew budget sums to 2.66 ns of insertion, its OCV line   serious   The budget is restated from the measured       skew report at three corners,
       implies a 0.5 ns spread, the routing line rests on met5                earliest and latest latency. The project's     record r15
       estimates, and the deciding report is not named.                       skew report decides, with no common-path
                                                                              credit, at all three corners.
K15    Trunk inverters at the middle drive runs of 0.3 to 1.9 mm,   moderate  The trunk level is sized from clkinv_4 to      record r14 (clkinv_2 trial)
       so clkinv_4 cannot slow a near one enough to match a far               clkinv_16 for equal arrival. clkinv_2 was
       clkinv_16, and the far group's slower slew adds 0.08 ns in             tried at global route and made tx_clk worse
       its taps.                                                              (0.410 to 0.568 ns) through its slew, so it
                                                                              is not allowed. The rest is left to the lower
                                                                              levels.
K16    Gate CLK pins are clock pins, and a tap at 0.15 pF with the  serious   The slew table names 0.35 ns at ss as the      sign-off clocks and electrical
       far trunk slew gives 0.25 ns at ss and 0.17 ns at tt on                sizing limit of tap outputs, and the sign-off  checks, record r15
       them.                                                                  holds every clock pin, gate CLK pins
                                                                              included, to 150 ps at tt.
K17    Sizing at ss alone leaves the other corners open, and cells  moderate  Hold is repaired on data paths at the tree     sign-off hold at ff, record
       matched at ss drift apart at ff by their ss-to-ff delay                stage and after every repair round, and the    r15
       ratios (2.2 for clkinv_16, 3.2 for sdlclkp_4).                         skew report checks every corner.
K18    The reserved met3 track runs through the middle of every     moderate  The specification says that the input pins     rules report, record r15
       row, where the input pins of the clock cells lie, so no                reach met4 through a jog of about 1 um to the
       input pin can go straight up to met4.                                  next free met3 track, within pin access.
K19    A move clear of straps and taps can reach about 20 um, and   minor     The move skips sites of straps, taps and       tree-stage log (FLW-0608),
       six trunk inverters do not fit side by side between taps.              other clock cells and reports its count and    record r15
                                                                              its longest move. The detailed placer spreads
                                                                              the trunk group over neighbouring rows.
K20    No check states the polarity. A gate at an odd number of     minor     The skew report requires an even number of     skew report, fault
       inversions would pulse in the port's low phase.                        inverters before every clock pin of all three  ``skew_polarity``
                                                                              clocks, gate CLK pins included.
K21    The slew limits conflict, and none covers the trunk inputs.  minor     One limit per kind of net, in a table.         specification, section Clocks
K22    The clock port load of a clkinv_16 root is 0.038 pF, 0.031   minor     The specification and the integration notes    integration notes, views
       pF more than a clkbuf_16, not 0.038 pF more.                           give 0.038 pF (0.041 pF rising).
=====  ===========================================================  ========  =============================================  ==============================

The review of release 1.1 read its records, pictures and the Clocks section of the specification, and ran no
flow. Its findings are listed below, with the route-first plan of release 1.2 as the fix. The figures in the
fix column come from the trials of record r16.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
E1     0.44 of the 0.48 ns spread of rx_clk at ss arose below the   serious   The taps may drive branch buffers with slews   stage table of record r16,
       taps, and the latest path ran through a tap ahead of the               up to 0.45 ns at ss, so that a tap ahead of    skew report on the sign-off's
       Chien search gate copies. The slew limits allowed 0.60 ns              ungated branches can take a slower cell and    parasitics of a release build,
       at the tap inputs, and a gate copy is slower than a branch             match the gated ones. Gate CLK pins keep 0.35  open
       buffer at the same level.                                              ns. On the routed clock wires of trial sx4
                                                                              the sizing took rx_clk from 0.613 to 0.494
                                                                              ns, against 0.604 ns with the old limits.
E2     The tree was sized on wires that a later step replaced:      serious   The clock nets above the leaves are routed     clock_layers on the clock
       0.546 ns at the tree stage, 0.618 ns on the first repair               first, alone and in detail, with met1 to met3  route (trials x7 and r19);
       round's extraction, 0.663 ns after its full reroute and                open only near their own pins, sized on that   skew report and the wire
       0.717 ns at sign-off. 16.5 mm of clock wire lay on met1 to             extraction with the sign-off's rules, and      comparison of a release
       met3.                                                                  frozen as fixed shapes for every later pass.   build, open
                                                                              The flow's and the sign-off's figures agree
                                                                              on one database (0.717 ns on both for r15's
                                                                              last round); the gap came from the rounds
                                                                              after the first, which rerouted clock nets.
E3     The D2 aim of stages up to about 0.4 ns and trunk input      moderate  Not reached. The Clocks section names the      stage table of trial r19
       slews up to about 0.25 ns was not met, and no record said              root stage (0.49 ns, 0.51 pF) and the trunk
       why.                                                                   stage (0.50 to 0.63 ns) on the routed wires
                                                                              as the limit, and a repeater on the root run
                                                                              as the step not tried.
E4     The interface let a reset last any length but never said     moderate  The interface allows rx_clk to stop only       ``+test=rxreset`` (stopped
       whether rx_clk may stop, nor what the ring, STATUS and tx              while rx_rst_n is low, lists what the ports    clock phase); mutant 5 still
       then show.                                                             show meanwhile and bounds the reload of        survives
                                                                              CORRECT_EN after the restart.
=====  ===========================================================  ========  =============================================  ==============================

The route-first plan was then reviewed against the requirements and the specification alone, by working
cases through it. Its findings are listed below. Where the covering run is a release build, none has
reached that point yet, and the item is open.

=====  ===========================================================  ========  =============================================  ==============================
No.    Failing case                                                 Severity  Fix                                            Covered by
=====  ===========================================================  ========  =============================================  ==============================
F1     The budget's routing line of 0.04 ns belonged to the old     serious   The budget is restated from the clock route    trial r19; skew report of a
       flow, the only extracted figure was 0.717 ns, and nothing              of trial r19 (0.60 ns) with an aim of 0.50 ns  release build, open
       said what happens when the frozen tree misses.                         and a line for the signal route, not known
                                                                              yet.
F2     The estimate routes the clock and leaf nets alone, and the   serious   Not fixed: the leaf nets now keep the          record r26 (r25: 0.514 to
       signals later add coupling beside the fixed wires.                     placement estimate, and the change from the    0.857 ns for rx_clk; 0.6 to
                                                                              clock stage to the sign-off's parasitics is    0.8 pF of coupling a level;
                                                                              a line of the budget. Free met4 tracks         trial r27s), release build
                                                                              beside the clock segments took 10 to 15% of    r27
                                                                              the coupling away (r27s) and were not kept.
                                                                              A wider spacing rule was not tried.
F3     With the tap limit at 0.35 ns and a ss to tt ratio near      serious   Gate CLK pins keep 0.35 ns at ss, and the      sign-off clocks check of a
       1.3, gate CLK pins could exceed 150 ps at tt, and the tree             sign-off's clock-pin slew check at tt judges   release build, open
       is frozen before that check.                                           every clock pin of the frozen tree.
F4     The port pins lie 10.12 um from the nearest cell, beyond     minor     The rules report counts the port pin shapes    rules report
       the pin reach.                                                         as pins of the net, with the same reach.
F5     Cells legalized after the clock route can lose pin access    serious   Legalization sees the frozen wires as          record r18 (the stall), trial
       under a fixed jog.                                                     blockages, and every clock pass keeps met1     r19, record r20
                                                                              free over the pins of other nets, but for
                                                                              nets in a violation. r18 lost those
                                                                              keep-outs for whole passes and its signal
                                                                              route stalled at 4 to 6 violations. SRAM
                                                                              pins lie on met4, so met4 stays free within
                                                                              3 um of them (r19: four shorts there).
F6     The comparison of shapes contradicts the sizing rounds,      minor     The shapes are compared with those at the end  final stage (FLW-0901) of a
       which change them, and antennas are not checked after the              of the clock-route stage, after both rounds,   release build, open
       last reroute.                                                          and every repair pass checks antennas first.
F7     A clock gate that repair changes is undone, not prevented.   serious   Kept: a gate that is dont_touch refuses the    record r20 (26 of 436 nets
       The global-route stage of r19 did not undo it: repair moved            buffering of its enable net (ODB-1211). Every  changed in r19's databases,
       21 gates or left them PLACED, its legalization moved them              stage that repairs undoes any change to a      0 after the undo); final stage
       off their frozen wires, and two of them stood in the met1              cell on those nets and fixes every such cell   (FLW-0901) of a release
       shorts of its detailed route.                                          again; the final stage compares the cells on   build, open
                                                                              each clock net as well as its wire.
F8     Special nets might be extracted without their wires.         minor     The wires are attached again before every      record r16 (0.085 against
                                                                              extraction and before the final database.      0.049 pF with them frozen)
F9     Sizing at ss only, and hold at ff with on-chip variation     minor     Hold is repaired on data paths; the skew       sign-off hold and skew report
       on both latencies.                                                     report checks every corner.                    of a release build, open
F10    No gated path is shown to match an ungated one.              minor     The tap limit of E1 lets the ungated side      record r16 (sx trials)
                                                                              slow down; the stage table of the record
                                                                              gives both paths.
F11    The trunk nets cross the macro row in its channels, with     minor     The clock-only global route reports no         clock-route logs of r18 and
       no track budget.                                                       overflow on met4 and met5.                     r19
F12    The legalizer does not see met1 of a special wire over a     serious   Every legalization from the global route on    record r26 (probe of the
       cell. The first repair round legalized every cell and                  locks each cell unchanged since the step       round on r25's database; full
       moved two unchanged cells one row, under the met1 pin jogs             before it and keeps the cells that move off    first repair round of r25
       of two taps, where their pins had no access: the three                 hard blockages over the frozen met1 shapes,    with the fix), release build
       violations that the round's full reroute kept (r25).                   widened by 0.5 um left and right (FLW-0705).   r27
F13    An extraction drops the router's patches from every wire     serious   The route stage extracts after writing its     record r26 (signatures on
       attached in its session. The first repair round extracted              database, the round reads that extraction,     r27's databases), sign-off
       its input and froze the clock wires again without them:                and the final comparison counts each wire's    routing and drc of the next
       874 met3 areas under the minimum in r27.                               entries (commit 9cd30e0).                      build, open
F14    The leaf cells are frozen at sizes chosen on the placement   serious   Not fixed. A clock buffer on each leaf net     sign-off clocks of r27 (664
       estimate of the leaf nets, which carry up to 0.122 pF once             with a slow sink edge was tried on r27's       pins over 150 ps at tt),
       routed beside the signals (0.026 pF estimated).                        first repair round (worst edge at ss 0.931     open
                                                                              to 0.296 ns) and not kept.
F15    The special wire of a frozen clock net held the segments     serious   The special wire also holds each RECT entry    record r34 (patch clearance on
       and vias of its wire but not the router's patches, so the              of the wire, read from odb's wire code at the  r34's and r35's databases),
       router could lay other nets on or beside them unseen (r34's            point and layer before it (commit d32c3a9).    sign-off routing, drc and lvs
       route stage: two signal wires 0.2 um from met3 patches). A                                                            of r35
       clean build of fa4e80d made elsewhere had a met3 short and
       a met3 spacing violation against frozen clock nets, and r30
       one such spacing violation that its router had not
       reported.
F16    Moving a clock cell off the met4 straps had no bound: it     serious   A cell moves to the nearest strap-clear site   strap-clearance check in make
       took the nearest candidate in any row segment at the                   in its own row segment or one above or below,  test (planted cells); record
       cell's y. A clean build of 3204794 made elsewhere moved two            at most 20 um away, or stays (commit           r36 (moves of r35 and r36),
       rx_clk cells about 550 um across an SRAM, which broke the              fa4c8a7).                                      sign-off clocks and
       clock-pin slew (174.72 ps) and a tap's capacitance, and put                                                           electrical of r36
       rx_clk's skew at ss to 2.392 ns. r35 moved cells by up to
       169.74 um.
F17    The rules report read each wire by odb's path walk, which    moderate  Each item also reads the wire's RECT entries   rules-report faults
       leaves out the router's patches, so a met3 patch on a                  (commit 22beb31).                              (track_patch), record r36
       reserved track passed.
=====  ===========================================================  ========  =============================================  ==============================

F12 to F17 are not findings of that review: F12 comes from a probe of a copy of r25's first repair round on
r25's routed database, which compared each cell of the violating nets with its place before the round, and
F13 and F14 from the sign-off of r27 and probes of its databases, F15 from a clean build's sign-off
made elsewhere and probes of r34's databases, and F16 and F17 from another such sign-off, of 3204794, and a
planted patch in a copy of a route-stage database.
