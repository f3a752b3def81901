# ==============================================================================
# timing.tcl: timing of a database with a built clock tree
# ==============================================================================
# TIMING_DB and TIMING_MODE (func or shift) select the database and the SDC.
# With TIMING_SPEF the extracted parasitics are read at both corners, else
# they are estimated from the placement.

source [file dirname [info script]]/common.tcl

set mode $::env(TIMING_MODE)
set sdc  [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set name [file rootname [file tail $::env(TIMING_DB)]]_$mode

read_timing_views
read_db $::env(TIMING_DB)
set_parasitic_layers
set ::clock_tree_built 1
read_constraints $sdc
if {[info exists ::env(TIMING_SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(TIMING_SPEF)
    }
    set source "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
}
# The SDC is read again once the parasitics are in place: its port budgets
# count from the register whose clock arrives nearest the mean on them
# (at_mean_arrival), as at sign-off. Read only before them, on run R20's
# routed layout, it chose a register 35.2 ps later at SS.
read_constraints $sdc

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# Worst slack and total negative slack of one corner and side, in ps as the
# SDC's units
proc slack_summary {corner side} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
    }
    foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [list $worst $total]
}

set file [open $stage_dir/$name.summary.rpt w]
puts $file "$name, $source parasitics, propagated clocks"
puts $file [format "%-5s %-4s %10s %12s %10s %12s" mode corner setup_ps setup_tns_ps hold_ps hold_tns_ps]
foreach corner {slow fast} {
    lassign [slack_summary $corner max] setup setup_total
    lassign [slack_summary $corner min] hold hold_total
    set line [format "%-5s %-4s %10.1f %12.1f %10.1f %12.1f" $mode $corner $setup $setup_total $hold $hold_total]
    puts $file $line
    puts "timing: $line"
}
close $file

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

set paths $stage_dir/$name.paths.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths
report_checks -corner fast -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
