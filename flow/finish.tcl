# ==============================================================================
# finish.tcl: fill, supplies and the final database
# ==============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl

read_timing_views
read_db $build/drt.odb
set_parasitic_layers

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill of both flavours, since the placer matches each gap's implant.
# Decap cells would need their own spacing check against the routed M1.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
check_placement -verbose

global_connect
check_supply_pins
check_macros

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_utilization final

# Net names that clash with instance names would break the written netlist
puts "finish: [rename_clashing_nets] nets renamed that shared an instance's name"
puts "finish: [rename_port_clashing_nets] nets renamed that shared a port's name"

# The database and DEF are written before any extraction, which drops the
# router's patches.
write_db $stage_dir/final.odb
write_def $stage_dir/final.def
write_logical_verilog $stage_dir/final.v
