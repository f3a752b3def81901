# ==============================================================================
# eco.tcl: timing ECO on the routed database
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl

set ::clock_tree_built 1
load_stage $build/final.odb
set_flow_dont_use 1
foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin 5.0

proc violations {} {
    set setup [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    set hold  [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    return [list $setup $hold $electrical]
}

lassign [violations] setup hold electrical
puts "eco: before, $setup setup, $hold hold and $electrical slew, cap or fanout violations"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# With nothing to fix the routed database is passed on as it is
if {$setup + $hold + $electrical} {
    # Masters of every cell, to find what the repair touched
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    # scan_en is left free so that the scan paths are repaired for shift
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
    remove_fillers
    global_route -start_incremental

    # scan_mode is held at 0 by case analysis, and its net is then left
    # out of the design repair: in run R10 one BUFx2 at the southwest corner
    # drove it to the reset synchronizers 290 um away at 640 ps of slew,
    # which sign-off judges in both modes. The repair sees it free; on R10's
    # routed database that took the pin to 22.9 ps, and with the case
    # analysis kept the net was left at 639.7 ps.
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 5 -cap_margin 5
    set_case_analysis 0 [get_ports scan_mode]
    repair_timing -setup -setup_margin 0 -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin
    read_constraints $::env(FUNC_SDC)

    # Only new and resized cells may move
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend changed $inst
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "eco: [llength $changed] cells added or resized"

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
    global_route -end_incremental

    # The router can stop with DRT-1231, a pin without an access point, on a
    # net that the ECO did not touch (run R8: u_bank[5]/buffer_entry[162] D,
    # in the third pass). The wires of each such pin's net are destroyed as
    # well and the routing runs again, up to three times.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $stage_dir/eco.drc.rpt -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {![llength $pins] || $attempt == 3} {
            error "eco: detailed routing stopped in attempt $attempt: $message"
        }
        foreach {match pin} $pins {
            set cut  [string last / $pin]
            set name [string range $pin 0 [expr {$cut - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} $name]]
            }
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 names $pin, whose instance is not in the block"
            }
            set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts "eco: attempt $attempt stopped at $pin without an access point, net [$net getName] rerouted"
        }
    }
    # As after detailed routing, violations are reported and passed on to
    # the sign-off run
    puts "eco: [detailed_route_num_drvs] routing violations, see eco.drc.rpt"

    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_placement -verbose
    check_supply_pins
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

puts "eco: [rename_clashing_nets] nets renamed that shared an instance's name"
puts "eco: [rename_port_clashing_nets] nets renamed that shared a port's name"
write_db $stage_dir/eco.odb
write_def $stage_dir/eco.def
write_logical_verilog $stage_dir/eco.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco.spef
}
lassign [violations] setup hold electrical
puts "eco: after, $setup setup, $hold hold and $electrical slew, cap or fanout violations"
