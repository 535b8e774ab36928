# ==========================================================================
# window_filter_check.tcl  Planted cases for the clock route's violation filter
# ==========================================================================

# The clock-route passes drop a violation of one net against only the
# blockages outside the pin windows, which exist for one pass, unless a
# lasting obstruction lies within 0.5 um (window_violations in
# clock_freeze.tcl). This check writes a router report with one planted
# case of each kind beside a reserved met3 track of the floorplan, runs the
# filter on it and compares what it kept with what it must keep. An
# unparsed entry must stop the filter.

source $::env(RPTR_ROOT)/flow/clock_freeze.tcl

# The fault: lasting obstructions reach 0 um instead of 0.5, and the check
# must then fail on the case beside the track
if {[info exists ::env(FILTER_FAULT)] && $::env(FILTER_FAULT) eq "near"} {
    set body [info body window_violations]
    set faulty [string map {{microns_to_dbu 0.5} {microns_to_dbu 0.0}} $body]
    if {$faulty eq $body} {
        puts "FAIL  filter/fault               the reach of 0.5 um was not found in window_violations"
        exit 1
    }
    proc window_violations [info args window_violations] $faulty
}

read_db $::env(CHECK_FLOORPLAN_ODB)
set block [ord::get_db_block]
set work $::env(FILTER_WORK)
file mkdir $work

set passed 0
set failed 0
proc judge {ok item detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-26s %s" $item $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-26s %s" $item $detail]
    }
}

# A reserved met3 track: a lasting obstruction on met3
set track ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "met3"} {
        set track $box
        break
    }
}
if {$track eq ""} {
    puts "FAIL  filter/track               no met3 obstruction in $::env(CHECK_FLOORPLAN_ODB)"
    exit 1
}
set x [ord::dbu_to_microns [expr {([$track xMin] + [$track xMax]) / 2}]]
set y [ord::dbu_to_microns [$track yMax]]

# Cases: name, whether the filter must keep it, and the entry. Positions are
# relative to the top edge of the track. The next reserved track lies one
# row (2.72 um) above this one, so a box 1.1 to 1.2 um above the edge is
# more than 0.5 um from both.
proc entry {type srcs x1 y1 x2 y2 layer} {
    return [format "violation type: %s\n\tsrcs: %s\n\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
        $type $srcs $x1 $y1 $x2 $y2 $layer]
}
set cases [list \
    window_only   0 [entry "Metal Spacing" "net:clk_a obstruction: " $x [expr {$y + 1.1}] [expr {$x + 0.2}] [expr {$y + 1.2}] met3] \
    near_track    1 [entry "Metal Spacing" "net:clk_b obstruction: " $x [expr {$y + 0.3}] [expr {$x + 0.2}] [expr {$y + 0.4}] met3] \
    other_layer   0 [entry "Metal Spacing" "net:clk_c obstruction: " $x [expr {$y + 0.3}] [expr {$x + 0.2}] [expr {$y + 0.4}] met2] \
    two_nets      1 [entry "Short" "net:clk_d net:sig_e " $x [expr {$y + 1.1}] [expr {$x + 0.2}] [expr {$y + 1.2}] met3] \
    net_and_cell  1 [entry "Short" "net:clk_f obstruction: inst:u_cell " $x [expr {$y + 1.1}] [expr {$x + 0.2}] [expr {$y + 1.2}] met1] \
]

set report [open $work/planted.drc.rpt w]
foreach {name keep text} $cases { puts $report $text }
close $report
lassign [window_violations $work/planted.drc.rpt $work/planted.violations.txt] kept dropped
set channel [open $work/planted.violations.txt]
set output [read $channel]
close $channel
foreach {name keep text} $cases {
    set net [lindex [regexp -inline {net:(\S+)} $text] 1]
    set found [string match "*net:$net *" $output]
    judge [expr {$found == $keep}] filter/$name [expr {$keep ? "must be kept" : "must be dropped"}][expr {$found ? ", kept" : ", dropped"}]
}
judge [expr {$kept == 3 && $dropped == 2}] filter/counts "$kept kept, $dropped dropped"

# An entry whose box does not parse stops the filter
set report [open $work/unparsed.drc.rpt w]
puts $report "violation type: Short\n\tsrcs: net:clk_a net:sig_b \n\tbbox = (1.0, 2.0) on Layer met1"
close $report
set stopped [catch {window_violations $work/unparsed.drc.rpt $work/unparsed.violations.txt} message]
judge $stopped filter/unparsed [expr {$stopped ? "stopped: $message" : "passed an unparsed entry"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
