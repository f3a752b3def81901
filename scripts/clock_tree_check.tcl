# ==============================================================================
# clock_tree_check.tcl: insertion delay and skew of clk and pclk
# ==============================================================================
# Environment: CHECK_DB (routed database), CHECK_SPEF (its parasitics),
# CHECK_MODE (func or shift), and optionally CLOCK_MAX_LATENCY and
# CLOCK_MAX_SKEW in ps, which may only tighten the specification's limits.
# Without CHECK_SPEF the parasitics are estimated from the placement, which
# serves before routing only.

source [file dirname [info script]]/clock_common.tcl

set max_latency 350.0
set max_skew    80.0
foreach {name variable} {CLOCK_MAX_LATENCY max_latency CLOCK_MAX_SKEW max_skew} {
    if {[info exists ::env($name)]} {
        if {$::env($name) > [set $variable]} {
            error "$name $::env($name) is looser than the limit [set $variable]"
        }
        set $variable $::env($name)
    }
}

set mode $::env(CHECK_MODE)
load_clock_view $::env(CHECK_DB) $mode [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}] clock_tree_check

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

# Sinks are the clock pins of every register and macro that the clock
# reaches. Insertion delay is the latest arrival, and skew the spread
# between the latest and the earliest.
set failures {}
set rows {}
foreach clock {clk pclk} {
    set sinks [all_registers -clock $clock -clock_pins]
    set macros 0
    foreach pin $sinks {
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr macros
        }
    }
    if {![llength $sinks]} {
        lappend failures "$clock has no sinks"
        continue
    }
    if {$clock eq "clk" && !$macros} {
        lappend failures "no macro clock pin among the sinks of clk"
    }

    foreach corner [dict keys $clock_corners] {
        set latest   ""
        set earliest ""
        set missing  {}
        foreach pin $sinks {
            set time [clock_latency $pin $clock $corner]
            if {$time eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            if {$latest eq "" || $time > [lindex $latest 0]} {
                set latest [list $time [get_full_name $pin]]
            }
            if {$earliest eq "" || $time < [lindex $earliest 0]} {
                set earliest [list $time [get_full_name $pin]]
            }
        }
        if {[llength $missing]} {
            lappend failures "$clock $corner: [llength $missing] of [llength $sinks] sinks without a clock arrival, first [lindex $missing 0]"
            lappend rows [list $clock $corner [llength $sinks] $macros - - - FAIL - -]
            continue
        }

        set insertion [lindex $latest 0]
        set skew [expr {$insertion - [lindex $earliest 0]}]
        set result pass
        if {$insertion > $max_latency} {
            lappend failures [format "%s %s: insertion delay %.1f ps over %.0f ps" $clock $corner $insertion $max_latency]
            set result FAIL
        }
        if {$skew > $max_skew} {
            lappend failures [format "%s %s: skew %.1f ps over %.0f ps" $clock $corner $skew $max_skew]
            set result FAIL
        }
        lappend rows [list $clock $corner [llength $sinks] $macros \
            [format %.1f $insertion] [format %.1f [lindex $earliest 0]] [format %.1f $skew] $result \
            [lindex $latest 1] [lindex $earliest 1]]
    }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set layout "%-5s %-5s %-7s %6s %6s %12s %11s %7s %-6s %s / %s"
puts [format "clock_tree_check: %s, limits insertion %.0f ps, skew %.0f ps" $mode $max_latency $max_skew]
puts [format $layout mode clock corner sinks macros insertion_ps earliest_ps skew_ps result latest_sink earliest_sink]
foreach row $rows {
    puts [format $layout $mode {*}$row]
}
foreach failure $failures {
    puts "FAIL $mode $failure"
}

if {[llength $failures]} {
    error "clock_tree_check: $mode, [llength $failures] failures"
}
puts "clock_tree_check: $mode passes"
