# ----------------------------------------------------------------------
# shift.sdc   Scan shift mode constraints of blackcap_re
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF, as in the ASAP7 libraries.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab  -period 5000 [get_ports clk_fab]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold  10 [get_clocks clk_fab]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The tester holds both test inputs high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Tester budget on every timed port
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge  [at_mean_arrival clk_fab]

set fab_in   [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[24] rst_fab_n}]
set fab_out  [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[24]}]
set core_in  [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*] snap_valid snap_first snap_data[*] res_ready rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set core_out [get_ports {lvl_ready desc_ready snap_ready res_valid res_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]

set_input_delay  {*}$core_edge -max 1000 $core_in
set_input_delay  {*}$core_edge -min 0    $core_in
set_output_delay {*}$core_edge -max 1000 $core_out
set_output_delay {*}$core_edge -min 0    $core_out
set_input_delay  {*}$fab_edge  -max 1000 $fab_in
set_input_delay  {*}$fab_edge  -min 0    $fab_in
set_output_delay {*}$fab_edge  -max 1000 $fab_out
set_output_delay {*}$fab_edge  -min 0    $fab_out

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------

# Chains never mix clocks, so the only paths between the two clocks are
# the AHB bridge's, which holds its bus stable around each handshake.
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
