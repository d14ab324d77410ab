# ----------------------------------------------------------------------
# blackcap_re_func.sdc   func mode constraints, port delays as numbers
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF, as in the ASAP7 libraries.
# Written by scripts/export_sdc.tcl (make views) from constraints/func.sdc
# and the clock arrivals of the routed block.

# Port delays count from an ideal clock edge at the port. Each holds the
# clock arrival that it stands for, which is taken from the routed block
# with its extracted wires at the reference register, the one whose clock
# arrives nearest the mean of the registers:
#
#   clk_core  SS  g_lane[0].u_lane.u_ctx.g_ctx[53].state_q[21]$_DFF_P_/CLK
#   clk_core  FF  g_lane[3].u_lane.u_ctx.g_ctx[59].state_q[21]$_DFF_P_/CLK
#   clk_fab   SS  u_ahb_bridge.hold_wdata[1]$_DFFE_PP_/CLK
#   clk_fab   FF  u_ahb_slave.hrdata[11]$_SDFFE_PP0P_/CLK
#
# Inputs count from its late arrival at SS (-max) and its early arrival at
# FF (-min). Outputs count from its capture arrival, early at SS and late
# at FF, corrected by the clock path that it shares with the register that
# launches the port, so the arrival differs between ports. An output with
# no timed path gets the reference register's own capture arrival. Setup
# at SS and hold at FF then come out as with constraints/func.sdc. The
# arrival of each delay stands above it.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 709 [get_ports clk_core]
create_clock -name clk_fab -period 2500 [get_ports clk_fab]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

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
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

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

# level and descriptor streams, west
# clk_core at 344.99 ps (SS)
set_input_delay -clock clk_core -max 664.99 [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*]}]
# clk_core at 199.03 ps (FF)
set_input_delay -clock clk_core -min 199.03 [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*]}]
# clk_core at 312.12 ps (SS)
set_output_delay -clock clk_core -max 7.88 [get_ports {lvl_ready desc_ready}]
# clk_core at 218.26 ps (FF)
set_output_delay -clock clk_core -min -218.26 [get_ports {lvl_ready desc_ready}]

# snapshot port, north
# clk_core at 344.99 ps (SS)
set_input_delay -clock clk_core -max 699.99 [get_ports {snap_valid snap_first snap_data[*]}]
# clk_core at 199.03 ps (FF)
set_input_delay -clock clk_core -min 199.03 [get_ports {snap_valid snap_first snap_data[*]}]
# clk_core at 312.12 ps (SS)
set_output_delay -clock clk_core -max 42.88 [get_ports snap_ready]
# clk_core at 218.26 ps (FF)
set_output_delay -clock clk_core -min -218.26 [get_ports snap_ready]

# result stream, east
# clk_core at 344.99 ps (SS)
set_input_delay -clock clk_core -max 629.99 [get_ports res_ready]
# clk_core at 199.03 ps (FF)
set_input_delay -clock clk_core -min 199.03 [get_ports res_ready]
# clk_core at 318.75 ps (SS)
set_output_delay -clock clk_core -max -33.75 [get_ports {res_data[16] res_data[18] res_data[24] res_data[25] res_data[26] res_data[27] res_data[28] \
    res_data[29] res_data[30] res_data[31] res_data[32] res_data[33] res_data[34] res_data[35] \
    res_data[36] res_data[37] res_data[38] res_data[39] res_data[40] res_data[41] res_data[42] \
    res_data[43] res_data[44] res_data[45] res_data[46] res_data[47] res_data[48] res_data[49] \
    res_data[50] res_data[51] res_data[52] res_data[53] res_data[54] res_data[55] res_data[56] \
    res_data[57] res_data[58] res_data[59] res_data[60] res_data[61] res_data[62] res_data[63] \
    res_valid}]
# clk_core at 312.12 ps (SS)
set_output_delay -clock clk_core -max -27.12 [get_ports {res_data[0] res_data[1] res_data[2] res_data[3] res_data[4] res_data[5] res_data[6] \
    res_data[7] res_data[8] res_data[9] res_data[10] res_data[11] res_data[12] res_data[13] \
    res_data[14] res_data[15] res_data[17] res_data[19] res_data[20] res_data[21] res_data[22] \
    res_data[23]}]
# clk_core at 218.26 ps (FF)
set_output_delay -clock clk_core -min -218.26 [get_ports {res_data[0] res_data[2] res_data[5] res_data[8] res_data[9] res_data[10] res_data[11] \
    res_data[12] res_data[16] res_data[17] res_data[18] res_data[19] res_data[20] res_data[21] \
    res_data[22] res_data[23] res_data[24] res_data[25] res_data[26] res_data[27] res_data[28] \
    res_data[29] res_data[30] res_data[31] res_data[32] res_data[33] res_data[34] res_data[35] \
    res_data[36] res_data[37] res_data[38] res_data[39] res_data[40] res_data[41] res_data[42] \
    res_data[43] res_data[44] res_data[45] res_data[46] res_data[47] res_data[48] res_data[49] \
    res_data[50] res_data[51] res_data[52] res_data[53] res_data[54] res_data[55] res_data[56] \
    res_data[57] res_data[58] res_data[59] res_data[60] res_data[61] res_data[62] res_data[63] \
    res_valid}]
# clk_core at 213.22 ps (FF)
set_output_delay -clock clk_core -min -213.22 [get_ports {res_data[1] res_data[3] res_data[4] res_data[6] res_data[7] res_data[13] res_data[14] \
    res_data[15]}]

# AHB-Lite, south, fabric clock
# clk_fab at 79.42 ps (SS)
set_input_delay -clock clk_fab -max 1179.42 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
# clk_fab at 42.12 ps (FF)
set_input_delay -clock clk_fab -min 42.12 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*]}]
# clk_fab at 74.89 ps (SS)
set_output_delay -clock clk_fab -max 1025.11 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
# clk_fab at 45.11 ps (FF)
set_output_delay -clock clk_fab -min -45.11 [get_ports {ahb_hrdata[0] ahb_hrdata[2] ahb_hrdata[4] ahb_hrdata[5] ahb_hrdata[6] ahb_hrdata[7] \
    ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[12] ahb_hrdata[13] ahb_hrdata[14] ahb_hrdata[15] \
    ahb_hrdata[16] ahb_hrdata[17] ahb_hrdata[22] ahb_hrdata[23] ahb_hrdata[25] ahb_hrdata[30] \
    ahb_hrdata[31] ahb_hreadyout ahb_hresp}]
# clk_fab at 42.36 ps (FF)
set_output_delay -clock clk_fab -min -42.36 [get_ports {ahb_hrdata[1] ahb_hrdata[3] ahb_hrdata[10] ahb_hrdata[18] ahb_hrdata[19] ahb_hrdata[20] \
    ahb_hrdata[21] ahb_hrdata[24] ahb_hrdata[26] ahb_hrdata[27] ahb_hrdata[28] ahb_hrdata[29]}]
# clk_fab at 42.12 ps (FF)
set_output_delay -clock clk_fab -min -42.12 [get_ports {ahb_hrdata[11]}]

# Scan ports, south: chains 0 to 23 in clk_core, chain 24 in clk_fab.
# The tester's 1 ns budget applies in the shift mode. In this mode the
# ports get the streams' 320 ps, so the first and last flop of each chain
# close in one core period like any other port register.
# clk_core at 344.99 ps (SS)
set_input_delay -clock clk_core -max 664.99 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
# clk_core at 199.03 ps (FF)
set_input_delay -clock clk_core -min 199.03 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
# clk_core at 312.12 ps (SS)
set_output_delay -clock clk_core -max 7.88 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[7] \
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] \
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
# clk_core at 318.75 ps (SS)
set_output_delay -clock clk_core -max 1.25 [get_ports {scan_out[6] scan_out[15] scan_out[21] scan_out[22] scan_out[23]}]
# clk_core at 218.26 ps (FF)
set_output_delay -clock clk_core -min -218.26 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] \
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
    scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] \
    scan_out[22] scan_out[23]}]
# clk_core at 216.16 ps (FF)
set_output_delay -clock clk_core -min -216.16 [get_ports {scan_out[14]}]
# clk_fab at 79.42 ps (SS)
set_input_delay -clock clk_fab -max 1179.42 [get_ports {scan_in[24]}]
# clk_fab at 42.12 ps (FF)
set_input_delay -clock clk_fab -min 42.12 [get_ports {scan_in[24]}]
# clk_fab at 74.89 ps (SS)
set_output_delay -clock clk_fab -max 1025.11 [get_ports {scan_out[24]}]
# clk_fab at 45.11 ps (FF)
set_output_delay -clock clk_fab -min -45.11 [get_ports {scan_out[24]}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset is asserted asynchronously and released through its own
# two-flop synchronizer, so only a bound on the pin-to-synchronizer wire
# is kept, one period of its clock, and the hold check is dropped.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_core_n]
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
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay 709 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# The port delays count from an ideal edge at the port, and the clocks
# reach the registers through the routed tree.
set_propagated_clock [all_clocks]
