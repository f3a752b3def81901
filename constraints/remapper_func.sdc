# ==============================================================================
# remapper_func.sdc: functional mode constraints of the remapper
# ==============================================================================
# Units are ps and fF, as the ASAP7 libraries give them.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1111  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Functional mode holds scan shift off, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the reset path
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table and free-list macros have a typical view only, so they get twice
# the derate of the standard cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Main clock ports
# ------------------------------------------------------------------------------

set main [at_mean_arrival clk]

# Host requests
set host_in [get_ports {host_req_valid host_req_opcode* host_req_addr* host_req_region* host_req_tag* host_req_wdata*}]
set_input_delay  {*}$main -max 500 $host_in
set_input_delay  {*}$main -min 0   $host_in
set_output_delay {*}$main -max 555 [get_ports host_req_ready]
set_output_delay {*}$main -min 0   [get_ports host_req_ready]

# Media requests
set media_out [get_ports {media_req_valid media_req_opcode* media_req_addr* media_req_region* media_req_tag* media_req_wdata*}]
set_output_delay {*}$main -max 555 $media_out
set_output_delay {*}$main -min 0   $media_out
set_input_delay  {*}$main -max 445 [get_ports media_req_ready]
set_input_delay  {*}$main -min 0   [get_ports media_req_ready]

# Media acknowledges
set ack_in [get_ports {media_ack_valid media_ack_tag*}]
set_input_delay  {*}$main -max 445 $ack_in
set_input_delay  {*}$main -min 0   $ack_in
set_output_delay {*}$main -max 555 [get_ports media_ack_ready]
set_output_delay {*}$main -min 0   [get_ports media_ack_ready]

# Reset and scan, 40% of the period. prst_n is here too, because it reaches
# a synchronizer in each domain (DR-20) and the clk budget is the tighter.
set main_test_in [get_ports {rst_n prst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$main -max 444 $main_test_in
set_input_delay  {*}$main -min 0   $main_test_in
set_output_delay {*}$main -max 444 $main_test_out
set_output_delay {*}$main -min 0   $main_test_out

# ------------------------------------------------------------------------------
# APB clock ports
# ------------------------------------------------------------------------------

set apb [at_mean_arrival pclk]

# APB
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Scan, 40% of the period
set_input_delay  {*}$apb -max 4000 [get_ports scan_in[7]]
set_input_delay  {*}$apb -min 0    [get_ports scan_in[7]]
set_output_delay {*}$apb -max 4000 [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0    [get_ports scan_out[7]]

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# clk and pclk are asynchronous. Every crossing ends on a synchronizer or on a
# register that a synchronized handshake enables, so setup is bounded at one
# clk period, wire and logic only, to keep the data ahead of its qualifier.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# The two clocks have no phase relation, so a hold check across them means
# nothing.
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
