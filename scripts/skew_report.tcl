# ==========================================================================
# skew_report.tcl  Clock skew of rx_clk and tx_clk at every corner
# ==========================================================================

set skew_limit_ns 0.6
set skew_clocks   {rx_clk tx_clk}

set root $::env(RPTR_ROOT)
set kit  $::env(PDK_ROOT)/sky130A/libs.ref
set sram sky130_sram_1kbyte_1rw1r_32x256_8

set passed 0
set failed 0
proc judge {ok item detail} {
    if {$ok} {
        incr ::passed
        puts [format "PASS  %-22s %s" $item $detail]
    } else {
        incr ::failed
        puts [format "FAIL  %-22s %s" $item $detail]
    }
}

# --------------------------------------------------------------------------
# Corners and libraries
# --------------------------------------------------------------------------

# Corner names are those of the locked limits
set corners {}
set in_corner 0
set limits [open $root/signoff/rptr.limits.toml]
foreach line [split [read $limits] "\n"] {
    if {[regexp {^\s*\[\[corner\]\]} $line]} { set in_corner 1; continue }
    if {[regexp {^\s*\[} $line]} { set in_corner 0; continue }
    if {$in_corner && [regexp {^\s*name\s*=\s*"([^"]+)"} $line -> name]} { lappend corners $name }
}
close $limits
if {[llength $corners] == 0} {
    puts "FAIL  corners                no corner in signoff/rptr.limits.toml"
    exit 1
}

# The SRAM has a typical model only, so its pin loads are typical at
# every corner.
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $kit/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib
}

read_db $::env(SKEW_ODB)
read_sdc $root/constraints/rptr_func.sdc
puts "database $::env(SKEW_ODB)"
puts "SRAM clock pin loads from the typical model at every corner"

# --------------------------------------------------------------------------
# Polarity
# --------------------------------------------------------------------------

# The root and the trunk level of rx_clk and tx_clk invert, so every clock
# pin must sit behind an even number of inverters to see the port's edge.
# Clock gates pass their clock on from CLK to GCLK.
proc clock_parity {bterm} {
    set parity [dict create]
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net odd
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *diode* $master]} continue
            if {[regexp {__(clk)?inv} $master]} {
                set output [$inst findITerm Y]
                set next [expr {1 - $odd}]
            } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
                set output [$inst findITerm X]
                set next $odd
            } else {
                dict set parity "[$inst getName]/[[$iterm getMTerm] getName]" $odd
                if {![string match *dlclkp* $master]} continue
                set output [$inst findITerm GCLK]
                set next $odd
            }
            if {[$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $next] }
        }
    }
    return $parity
}

set block [ord::get_db_block]
foreach clock {rx_clk tx_clk ring_clk} {
    set parity [clock_parity [$block findBTerm $clock]]
    set odd [dict keys [dict filter $parity value 1]]
    set item [format "%-8s polarity" $clock]
    set detail "[dict size $parity] clock pins, [llength $odd] behind an odd number of inverters"
    if {[llength $odd]} { append detail " ([lindex $odd 0])" }
    judge [expr {[dict size $parity] > 0 && [llength $odd] == 0}] $item $detail
}

# SKEW_POLARITY_ONLY=1 stops here, so that the polarity check can be run
# on its own planted fault while the skew itself misses its limit.
proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed || $::passed == 0}]
}
if {[info exists ::env(SKEW_POLARITY_ONLY)] && $::env(SKEW_POLARITY_ONLY) eq "1"} {
    puts "polarity only: the skew was not judged"
    finish
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# SKEW_SPEF holds one file for every corner, or CORNER=FILE pairs
if {[info exists ::env(SKEW_SPEF)] && $::env(SKEW_SPEF) ne ""} {
    foreach item $::env(SKEW_SPEF) {
        if {[regexp {^([^=]+)=(.+)$} $item -> corner file]} {
            read_spef -corner $corner $file
            lappend spef_corners $corner
        } else {
            foreach corner $corners { read_spef -corner $corner $item }
            set spef_corners $corners
        }
    }
    if {[lsort -unique $spef_corners] ne [lsort $corners]} {
        puts "FAIL  parasitics             SPEF for [lsort -unique $spef_corners], corners are $corners"
        exit 1
    }
    puts "parasitics from SPEF: $::env(SKEW_SPEF)"

    # Every clock net must be annotated, or its wire would count as free
    set clock_drivers [dict create]
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]
            }
        }
        foreach bterm [$net getBTerms] { dict set clock_drivers [$bterm getName] [$net getName] }
    }
    set text ""
    sta::with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
        puts "FAIL  parasitics             annotation report not read"
        exit 1
    }
    set bare {}
    foreach {-> pin} [regexp -all -inline -line {^ (\S+)\s*$} $text] {
        if {[dict exists $clock_drivers $pin]} { lappend bare [dict get $clock_drivers $pin] }
    }
    if {[llength $bare]} {
        puts "FAIL  parasitics             [llength $bare] clock nets without SPEF parasitics: [lrange $bare 0 2]"
        exit 1
    }
    puts "annotation: [dict size $clock_drivers] clock net drivers annotated, $unannotated other drivers are not"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics estimated from placement, figures are estimates"
}

set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Without a tree the port net drives the registers itself, and the latency
# spread is only a measure of one overloaded net.
set untreed [dict create]
foreach clock $skew_clocks {
    set direct 0
    foreach source [get_property [get_clocks $clock] sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set lib_pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
            if {$lib_pin ne "" && [get_property $lib_pin is_register_clock]} { incr direct }
        }
    }
    if {$direct} { dict set untreed $clock $direct }
}

# --------------------------------------------------------------------------
# Skew per clock and corner
# --------------------------------------------------------------------------

# report_clock_latency covers every register clock pin of the clock, SRAM
# clock pins among them. Skew is the spread of the rising-edge latency.
foreach clock $skew_clocks {
    foreach corner $corners {
        set text ""
        sta::with_output_to_variable text [list report_clock_latency -clocks $clock -scenes $corner -digits 3]
        set rise [lindex [split [string map [list "fall -> fall" \x01] $text] \x01] 0]
        set item [format "%-8s %s" $clock $corner]
        if {![regexp {rise -> rise} $rise] ||
            ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rise -> low high] ||
            ![regexp -line {^\s*(-?[0-9.]+)\s+skew\s*$} $rise -> skew]} {
            judge 0 $item "latency report not read"
            continue
        }
        set pins [regexp -all -inline -line {network latency\s+(\S+)\s*$} $rise]
        set detail [format "skew %.3f ns, latency %.3f to %.3f ns, limit %.1f ns" $skew $low $high $skew_limit_ns]
        if {[dict exists $untreed $clock]} {
            judge 0 $item "$detail, no clock tree ([dict get $untreed $clock] register clock pins on the port net)"
        } else {
            judge [expr {$skew <= $skew_limit_ns}] $item "$detail ([lindex $pins 1] to [lindex $pins 3])"
        }
    }
}

finish
