# ==============================================================================
# clock_path_report.tcl: where the insertion delay of clk is spent
# ==============================================================================
# Environment: CHECK_DB (routed database), CHECK_SPEF (its parasitics;
# without it they are estimated from the placement),
# CHECK_MODE (func or shift) and optionally CHECK_CORNER (slow, typical or
# fast, slow by default). For the latest and the earliest clock sink, and
# for the register nearest the registers' mean arrival, the clock path is
# walked back from the sink to the port, and each level's cell and wire
# delay are printed with the level's kind: trunk, tree, gate or leaf. A
# report, not a check: scripts/clock_tree_check.tcl judges the limits.

source [file dirname [info script]]/clock_common.tcl

set mode   $::env(CHECK_MODE)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
load_clock_view $::env(CHECK_DB) $mode [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}] clock_path_report

proc latency {pin} {
    return [clock_latency $pin clk $::corner]
}

proc kind {cell ref} {
    if {[string match clk_trunk_* $cell]} {
        return trunk
    } elseif {[string match clk_leaf_* $cell]} {
        return leaf
    } elseif {[string match ICG* $ref]} {
        return gate
    }
    return tree
}

# The driving output pin of the net on a pin, or "" at the port
proc driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
        return $candidate
    }
    return ""
}

proc walk {title sink} {
    set levels {}
    set pin $sink
    while {1} {
        set out [driver $pin]
        if {$out eq ""} break
        set cell [get_cells -of_objects $out]
        set ref  [get_property $cell ref_name]
        set name [get_full_name $cell]
        set in [get_pins -of_objects $cell -filter "direction == input"]
        if {[string match ICG* $ref]} {
            set in [get_pins $name/CLK]
        }
        set in [lindex $in 0]
        set wire [expr {[latency $pin] - [latency $out]}]
        set gate [expr {[latency $out] - [latency $in]}]
        set levels [linsert $levels 0 [list [kind $name $ref] $name $ref [latency $in] $gate $wire]]
        set pin $in
    }
    set port_wire [latency $pin]
    puts [format "%s: %s at %.1f ps (%s, %s)" $title [get_full_name $sink] [latency $sink] $::mode $::corner]
    puts [format "  %-6s %-48s %-24s %8s %8s %8s" kind cell master input cell wire]
    puts [format "  %-6s %-48s %-24s %8s %8s %8.1f" port clk "" "" "" $port_wire]
    set sums [dict create]
    foreach level $levels {
        lassign $level kind name ref input gate wire
        puts [format "  %-6s %-48s %-24s %8.1f %8.1f %8.1f" $kind $name $ref $input $gate $wire]
        if {![dict exists $sums $kind]} {
            dict set sums $kind 0.0
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $gate + $wire}]
    }
    set text [format "port wire %.1f" $port_wire]
    dict for {kind time} $sums {
        append text [format ", %s %.1f" $kind $time]
    }
    puts "  levels [llength $levels]: $text ps"
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set latest   ""
set earliest ""
set times {}
foreach pin [all_registers -clock clk -clock_pins] {
    set time [latency $pin]
    if {$time eq ""} continue
    lappend times [list $time $pin]
    if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $pin]
    }
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
        set earliest [list $time $pin]
    }
}
if {![llength $times]} {
    error "clock_path_report: no sink of clk has a clock arrival"
}
set mean 0.0
foreach item $times {
    set mean [expr {$mean + [lindex $item 0]}]
}
set mean [expr {$mean / [llength $times]}]
set middle ""
foreach item $times {
    if {$middle eq "" || abs([lindex $item 0] - $mean) < abs([lindex $middle 0] - $mean)} {
        set middle $item
    }
}
puts [format "clock_path_report: %d sinks, mean arrival %.1f ps" [llength $times] $mean]

walk latest   [lindex $latest 1]
walk earliest [lindex $earliest 1]
walk mean     [lindex $middle 1]
