# ==============================================================================
# eco2.tcl: second timing ECO round, on the ECO stage's extracted layout
# ==============================================================================
# The ECO stage (eco.tcl) repairs on the extracted parasitics, but nothing
# estimates the nets that its repair adds: in run R13 it warned 'no
# estimated parasitics, using wire load models' (EST-0027), could not
# rebuffer (RSZ-0075, makeBufferedNet failed on the walker's acknowledge
# entry and on decide stage gates), and left the decide stage's last gate
# into settle_valid driving 148 um of wire unbuffered. The placement
# estimate cannot be read under the extracted parasitics: the repair then
# stops with EST-0104 (inconsistent parasitics state). Run R14 buffered
# such wires on the straight line between driver and load, a BUFx6f for
# each 60 um, on every path that missed setup; on its extracted layout
# the decide path read -169.8 ps instead of -37.2 ps, since each buffer
# with its input wire took 46 to 65 ps, more than the wire it cut. This
# round therefore repeats the first round's repair only.
#
# Before the repair, the round splits the clock nets that eco2_clock.tcl
# found over the clock slew limit at TT, as the global route stage does
# (clock_slew.tcl), which took R14's 18 clock pins over 60 ps to none:
# a net driven by a buffer is split in two, with a second buffer of the
# driver's size fed from the driver's input, so that both halves stay at
# the same level of the tree (on run R13's ECO layout the worst APB clock
# net was driven by a BUFx24 already, the largest size); a net driven by a
# clock gate gets a stronger gate.

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_checks.tcl
source [file dirname [info script]]/clock_slew.tcl

set ::clock_tree_built 1
load_stage $build/eco.odb
set_flow_dont_use 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
}
set_propagated_clock [all_clocks]

set block       [ord::get_db_block]
set hold_margin 5.0

set setup_margin 0.0

set handle [open $stage_dir/eco2_clock.nets]
set clock_nets [split [string trim [read $handle]] \n]
close $handle

lassign [violations] setup hold electrical
puts "eco2: before, $setup setup, $hold hold and $electrical slew, cap or fanout violations, [llength $clock_nets] clock nets over the TT limit"

# Master and location of every cell, to find what the round touched
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
remove_fillers
global_route -start_incremental

# Clock nets over the limit at TT. The global route stage's splits are
# numbered from 1; these follow on after them.
foreach inst [$block getInsts] {
    if {[regexp {^clk_split_(\d+)$} [$inst getName] -> number] && $number > $clock_slew::splits} {
        set clock_slew::splits $number
    }
}
set split 0
set resized 0
foreach name $clock_nets {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco2: clock net $name is not in the block"
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "eco2: clock net $name has no driver"
    }
    set inst [$driver getInst]
    if {[clock_slew::is_repeater $inst] && [clock_slew::split_leaf $net $driver]} {
        incr split
    } else {
        set next [clock_slew::next_size [[$inst getMaster] getName]]
        if {$next eq ""} {
            error "eco2: clock net $name over the limit, and its driver [$inst getName] can neither be split nor grow"
        }
        $inst swapMaster $next
        incr resized
    }
}
puts "eco2: $split clock nets split, $resized clock drivers resized"

# scan_mode is freed for the design repair, as in eco.tcl
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 5 -cap_margin 5
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
read_constraints $::env(FUNC_SDC)

# New, resized and moved cells; only those may move in the legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
puts "eco2: [llength $changed] cells added, resized or moved"

# Wires of every net on a changed cell are rerouted
set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco2: wires of [dict size $nets] nets destroyed"
global_route -end_incremental

lassign [violations] setup hold electrical
# New nets have no parasitics until they are routed and extracted
puts "eco2: after the repair, new nets unestimated, $setup setup, $hold hold and $electrical slew, cap or fanout violations"

# The routing and the finish run in sessions of their own, in the folder
# that eco_route.sh and eco_finish.tcl are given as STAGE_DIR
write_db $::env(ECO2_ROUND_DIR)/eco_repaired.odb
