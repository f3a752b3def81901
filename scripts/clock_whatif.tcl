# ==============================================================================
# clock_whatif.tcl: insertion delay of clk with clock cells swapped in place
# ==============================================================================
# A study, not a check: it loads a routed database with its parasitics
# (CHECK_DB, CHECK_SPEF, CHECK_MODE), reports the latest, earliest and mean
# arrival of clk at its sinks at SS, then swaps clock cells in memory, one
# step after the other, and reports again. The wires keep their extracted
# parasitics, so only the cells' delays and pin loads change; the database
# is not written. Steps:
#   gates_slvt   every clock gate ICGx1_ASAP7_75t_L to ICGx1_ASAP7_75t_SL
#   gates_x2     those gates to ICGx2_ASAP7_75t_SL
#   tree_slvt    every LVT buffer and inverter that the tree builder and the
#                flow's clock stages named clk* to its SLVT twin

source [file dirname [info script]]/clock_common.tcl

load_clock_view $::env(CHECK_DB) $::env(CHECK_MODE) $::env(CHECK_SPEF) clock_whatif
set sinks [all_registers -clock clk -clock_pins]

proc report_arrivals {step} {
    global sinks
    # The path iterator reads arrivals as they are; this brings them up to
    # date after a swap
    sta::worst_slack_cmd max
    set latest ""
    set earliest ""
    set sum 0.0
    foreach pin $sinks {
        set time [clock_latency $pin clk slow]
        if {$time eq ""} {
            error "clock_whatif: [get_full_name $pin] has no clock arrival"
        }
        set sum [expr {$sum + $time}]
        if {$latest eq "" || $time > [lindex $latest 0]} {
            set latest [list $time [get_full_name $pin]]
        }
        if {$earliest eq "" || $time < [lindex $earliest 0]} {
            set earliest [list $time [get_full_name $pin]]
        }
    }
    puts [format "clock_whatif: %-12s latest %6.1f ps  earliest %6.1f ps  skew %6.1f ps  mean %6.1f ps  (%s; %s)" \
        $step [lindex $latest 0] [lindex $earliest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}] \
        [expr {$sum / [llength $sinks]}] [lindex $latest 1] [lindex $earliest 1]]
}

proc swap {pattern from to {names *}} {
    set count 0
    foreach inst [get_cells -hierarchical $names] {
        set master [get_property $inst ref_name]
        if {![string match $pattern $master]} continue
        set new [string map [list $from $to] $master]
        if {$new eq $master} continue
        set cell [get_lib_cells -quiet */$new]
        if {![llength $cell]} {
            error "clock_whatif: no cell $new for [get_full_name $inst]"
        }
        replace_cell $inst [lindex $cell 0]
        incr count
    }
    return $count
}

report_arrivals as_built
puts "clock_whatif: [swap ICGx1_ASAP7_75t_L _75t_L _75t_SL] gates to SLVT"
report_arrivals gates_slvt
puts "clock_whatif: [swap ICGx1_ASAP7_75t_SL ICGx1_ ICGx2_] gates to ICGx2"
report_arrivals gates_x2
puts "clock_whatif: [swap {*_ASAP7_75t_L} _75t_L _75t_SL clk*] clock buffers to SLVT"
report_arrivals tree_slvt
