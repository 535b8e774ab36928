==========================================
 r33 Die area trials after the marker hunt
==========================================

r32's floorplan gave a die of 3,442,614 um2 against the goal of at most 3,350,000 um2 (signoff/pending,
rptr:goals:die_area_um2). The floorplan holds the required 45% starting utilization, so the die follows
the instance area at the floorplan. r33 measured what the synthesis mapping and a smaller marker search
would give, at the floorplan and, for the mapping that came out smallest, at detailed placement.

Each trial is a clone of commit e810c6e (RTL and flow as r32's) with one change in the working tree,
not committed, run with ``make floorplan`` (and ``make detail`` for s2) into a build folder of its own.

Where the area is
=================

r32's synthesis report (synth_stat.txt): 37,319 standard cells of 323,415 um2 beside the six SRAMs
(1,150,394 um2). Flip-flops are 151,148 um2 of it (5,960 dfxtp_1, 816 dfrtp_1, 286 edfxtp_1, 73
dfstp_1), buffers 7,760 um2 and inverters 12,537 um2. Each aligner is 35,839 and 35,971 um2, against
13,753 and 13,887 um2 in r30 (a fresh clone of 5da262a, the hunt before 1b662b4). The goal sits 4,000 um2
of die above r30's 3,346,009 um2, and the die grows by about 2.35 um2 for each um2 of cells at 45%.

Trials
======

=====  =========================================================  ===========  ===========  ===============
Trial  Change                                                     Cells (um2)  Instances    Die (um2)
=====  =========================================================  ===========  ===========  ===============
r32    none (ABC area script, ABC_CLOCK_PERIOD_IN_PS 6400, empty  323,415      1,468,027    3,442,614
       ADDER_MAP_FILE, SYNTH_ARGS -noabc)
s1     ABC_CLOCK_PERIOD_IN_PS 12500 (abc -D 12500)                 323,415      1,468,027    3,442,614
s2     ORFS's sky130hd defaults: ABC speed script, the            308,878      1,453,497    3,408,901
       platform's adder map, no -noabc
s3     ABC area script with the platform's adder map, no -noabc,  349,755      1,494,455    3,504,761
       ABC_CLOCK_PERIOD_IN_PS 12500
s4     s2's mapping, and in place of the 23 x 40 history a        293,136      1,437,368    3,371,326
       5-bit count at each offset of words since its last
       WINDOW header (a marker when FRAME_START comes at count
       23); RTL edit in the trial's tree only
=====  =========================================================  ===========  ===========  ===============

Cells are the standard-cell area of the synthesis report, instances all instance area at the floorplan
(IFP-0103), and the die the floorplan's die box (IFP-0100). s1's netlist has the same area as r32's: the
area script's buffering and sizing do nothing more at the looser target.

s2 at detailed placement (``make detail FLOW_CORES=3``, detail.summary): setup -2.479 ns at ss (TNS
-11.595 ns), 30,309 standard cells, against +3.380 ns for r32. The worst paths run from the Chien
search's error_flags registers to the decoders' out_corrected_bits (arrival 13.900 ns), so the smaller
mapping gives up the timing that the area script's mapping buys.

s4 was not simulated and is not a candidate as it stands: a count restarted by each WINDOW header loses
the real marker when a header within one bit of WINDOW's follows the real WINDOW word at the same offset
within 22 words, which a bit error in a lane 0 window word can make, and the history does not. Its aligners
are 28,196 and 27,483 um2 under s2's mapping (35,996 and 36,155 um2 with the history).

Result
======

None of the trials reaches the goal. The smallest die, 3,371,326 um2 (s4), is 21,326 um2 over it, and it
combines a mapping that misses setup by 2.5 ns at placement with a weaker search. The goal was fixed at the
outline of the RTL before the marker hunt, and any search that keeps state at each of the 40 offsets adds
more cell area than the 4,000 um2 of die that r30 left. The item stays in signoff/pending with r32's
figure.

Not run: placement of s1, s3 and s4; any trial past detailed placement.
