# ==============================================================================
# repair.tcl: electrical and setup repair after placement
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build/stitch.odb

# SLVT cells are allowed from here on; slvt_share.tcl holds their share.
set_flow_dont_use 1
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Setup repair works on every failing endpoint until it stops gaining. A
# bound of five passes on a fifth of them had left -104 ps here (run R4);
# unbounded, the same database reached -4 ps in another 92 s (run R6).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

global_connect
check_supply_pins
report_stage_timing repair
report_utilization repair

write_db $stage_dir/repair.odb
