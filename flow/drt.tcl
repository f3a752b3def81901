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
