# ==============================================================================
# drt.tcl: detailed routing
# ==============================================================================

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $build/grt.odb
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
    error "grt.odb holds no global routes"
}

# ------------------------------------------------------------------------------
# Hold on the global route
# ------------------------------------------------------------------------------

# The global route stage repairs hold on the placement's parasitics, which
# miss most of the store's leaf clock wiring. In run R9 the store registers'
# clocks then arrived 78 ps after the egress stage that feeds them, and hold
# read -18.1 ps on the global route. The endpoints left are repaired here on
# the global route's parasitics, with the router's adjustments of that stage.
# Run R10 repaired hold to +4.2 ps here with a 5 ps margin, and its
# extracted layout read -14.4 ps at FF (540 endpoints), 18.6 ps less; the
# ECO stage then needed 907 hold buffers, whose rerouting made its detailed
# routing a run of hours. A wider margin takes part of that loss here, where
# the buffers are routed with the rest of the block. Each buffer inserted
# inside incremental routing reroutes the nets it changed: at 20 ps, run
# R11 found 15,783 endpoints under the margin, and its repair had not ended
# after 65 minutes (R10's 849 buffers took about 3), so the margin is 10 ps
# and the ECO stage repairs what extraction still finds.
set hold_margin 10.0
set_flow_dont_use 1
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.15
estimate_parasitics -global_routing
# The SDC's port budgets count from the register whose clock arrives
# nearest the mean (at_mean_arrival), chosen on the parasitics that the
# session holds when the SDC is read; it is read again here, once they are
# in place. On run R20's routed layout the register chosen before the SPEF
# was read arrived 35.2 ps after the one chosen after it at SS, so that
# input paths read 35.2 ps more hold slack and less setup slack than at
# sign-off (hold +11.7 ps against -23.5 ps, sign-off -23.4 ps).
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing

# The repair leaves some endpoints under zero (RSZ-0064): it backs out any
# buffer that lowers the block's worst setup slack while that is under the
# setup margin, and any that slows its driver's slew by a fifth. Each such
# endpoint gets a buffer of its own in front of its pin, where the
# endpoint's setup slack at SS exceeds the buffer's delay with room to
# spare, in rounds of incremental routing until none is left or none can
# take one.
set leftover_buffer     BUFx2_ASAP7_75t_L
set leftover_setup_room 40.0
set leftover_rounds     4
set leftover_target     0.0

proc hold_leftovers {} {
    set ends {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -corner $corner -path_delay min -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max $::leftover_target] {
            set pin [get_property $path_end endpoint]
            dict set ends [get_full_name $pin] 1
        }
    }
    return [dict keys $ends]
}

set leftover_added 0
set leftover_skipped {}
for {set round 0} {$round < $leftover_rounds} {incr round} {
    set ends [hold_leftovers]
    if {![llength $ends]} break
    set added 0
    global_route -start_incremental
    foreach name $ends {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            # A top-level output port: its load is outside the block
            dict set leftover_skipped $name port
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $leftover_setup_room} {
            dict set leftover_skipped $name setup
            continue
        }
        # The buffer is made by editing the netlist, next to the endpoint's
        # cell, and placed legally by the detailed placement below
        set dbinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$dbinst getLocation] x y
        set net [get_full_name [get_nets -of_objects $pin]]
        set buffer_name hold_end_${round}_${added}
        make_net ${buffer_name}_net
        make_instance $buffer_name $leftover_buffer
        disconnect_pin $net $pin
        connect_pin ${buffer_name}_net $pin
        connect_pin $net $buffer_name/A
        connect_pin ${buffer_name}_net $buffer_name/Y
        set buffer [[ord::get_db_block] findInst $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict unset leftover_skipped $name
        incr added
    }
    detailed_placement
    global_route -end_incremental
    global_connect
    estimate_parasitics -global_routing
    incr leftover_added $added
    puts "drt: hold leftovers round $round, [llength $ends] endpoints under zero, $added buffers added"
    if {!$added} break
}
puts "drt: $leftover_added buffers added in front of endpoints left under zero hold, [dict size $leftover_skipped] endpoints left without one"
dict for {name why} $leftover_skipped {
    puts "drt:   $name ($why)"
}
puts "drt: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps on the global route"

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $stage_dir/drt.drc.rpt -drc_report_iter_step 10 -verbose 1

# ASAP7's LEF has no antenna rules and the kit no diode cell, so the check
# can only find something if the LEF changes, and a violation stops the flow.
if {[check_antennas -report_file $stage_dir/drt.antenna.rpt]} {
    error "antenna violations after detailed routing"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The database is written first, so that a failed stage keeps it for study
write_db $stage_dir/drt.odb

# Violations left by the router are reported and passed on, so that the
# layout still reaches GDS, where the sign-off run judges them.
set violations [detailed_route_num_drvs]
puts "drt: $violations routing violations, see drt.drc.rpt"
if {![design_is_routed]} {
    error "detailed routing left nets unrouted"
}
check_supply_pins
