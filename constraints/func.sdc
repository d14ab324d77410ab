# ----------------------------------------------------------------------
# func.sdc   Functional mode constraints of blackcap_re
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 709  [get_ports clk_core]
create_clock -name clk_fab  -period 2500 [get_ports clk_fab]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks clk_fab]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Test inputs are held inactive in functional mode; capture is timed here.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# The cells' own limit of 320 ps, set for the whole design. The SRAMs'
# data inputs allow far slower edges, so without it repair left the level
# SRAMs' write-data nets, each spread over six SRAMs, at up to 367 ps where
# the hold repair put delay cells at their far ends (sign-off run R17).
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge  [at_mean_arrival clk_fab]

# level and descriptor streams, west
set stream_in  [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*]}]
set stream_out [get_ports {lvl_ready desc_ready}]
set_input_delay  {*}$core_edge -max 320 $stream_in
set_input_delay  {*}$core_edge -min 0   $stream_in
set_output_delay {*}$core_edge -max 320 $stream_out
set_output_delay {*}$core_edge -min 0   $stream_out

# snapshot port, north
set snap_in  [get_ports {snap_valid snap_first snap_data[*]}]
set snap_out [get_ports snap_ready]
set_input_delay  {*}$core_edge -max 355 $snap_in
set_input_delay  {*}$core_edge -min 0   $snap_in
set_output_delay {*}$core_edge -max 355 $snap_out
set_output_delay {*}$core_edge -min 0   $snap_out

# result stream, east
set result_in  [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_edge -max 285 $result_in
set_input_delay  {*}$core_edge -min 0   $result_in
set_output_delay {*}$core_edge -max 285 $result_out
set_output_delay {*}$core_edge -min 0   $result_out

# AHB-Lite, south, fabric clock
set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay  {*}$fab_edge -max 1100 $ahb_in
set_input_delay  {*}$fab_edge -min 0    $ahb_in
set_output_delay {*}$fab_edge -max 1100 $ahb_out
set_output_delay {*}$fab_edge -min 0    $ahb_out

# Scan ports, south: chains 0 to 23 in clk_core, chain 24 in clk_fab.
# The tester's 1 ns budget applies in the shift mode. In this mode the
# ports get the streams' 320 ps, so the first and last flop of each chain
# close in one core period like any other port register.
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay  {*}$core_edge -max 320  $scan_core_in
set_input_delay  {*}$core_edge -min 0    $scan_core_in
set_output_delay {*}$core_edge -max 320  $scan_core_out
set_output_delay {*}$core_edge -min 0    $scan_core_out
set_input_delay  {*}$fab_edge  -max 1100 [get_ports {scan_in[24]}]
set_input_delay  {*}$fab_edge  -min 0    [get_ports {scan_in[24]}]
set_output_delay {*}$fab_edge  -max 1100 [get_ports {scan_out[24]}]
set_output_delay {*}$fab_edge  -min 0    [get_ports {scan_out[24]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# two-flop synchronizer, so only a bound on the pin-to-synchronizer wire
# is kept, one period of its clock, and the hold check is dropped.
set_max_delay 709  -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports rst_fab_n]

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------

# The AHB bridge holds address, data and direction stable while its
# request is high, and read data while its acknowledge is high, so the
# bus only needs to settle within one core period before the request or
# acknowledge has passed its two-flop synchronizer. Hold is meaningless
# between the asynchronous clocks.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
