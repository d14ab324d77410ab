# ----------------------------------------------------------------------
# blackcap_re_shift.sdc   shift mode constraints, port delays as numbers
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF, as in the ASAP7 libraries.
# Written by scripts/export_sdc.tcl (make views) from constraints/shift.sdc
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
# at SS and hold at FF then come out as with constraints/shift.sdc. The
# arrival of each delay stands above it.

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]

set_clock_uncertainty -setup 21 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]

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
# Tester budget on every timed port
# ----------------------------------------------------------------------

# clk_core at 344.99 ps (SS)
set_input_delay -clock clk_core -max 1344.99 [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*] snap_valid snap_first snap_data[*] res_ready rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
# clk_core at 199.03 ps (FF)
set_input_delay -clock clk_core -min 199.03 [get_ports {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*] snap_valid snap_first snap_data[*] res_ready rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
# clk_core at 294.39 ps (SS)
set_output_delay -clock clk_core -max 705.61 [get_ports {desc_ready lvl_ready snap_ready}]
# clk_core at 318.75 ps (SS)
set_output_delay -clock clk_core -max 681.25 [get_ports {res_data[16] res_data[18] res_data[24] res_data[25] res_data[26] res_data[27] res_data[28] \
    res_data[29] res_data[30] res_data[31] res_data[32] res_data[33] res_data[34] res_data[35] \
    res_data[36] res_data[37] res_data[38] res_data[39] res_data[40] res_data[41] res_data[42] \
    res_data[43] res_data[44] res_data[45] res_data[46] res_data[47] res_data[48] res_data[49] \
    res_data[50] res_data[51] res_data[52] res_data[53] res_data[54] res_data[55] res_data[56] \
    res_data[57] res_data[58] res_data[59] res_data[60] res_data[61] res_data[62] res_data[63] \
    res_valid scan_out[6] scan_out[15] scan_out[21] scan_out[22] scan_out[23]}]
# clk_core at 312.12 ps (SS)
set_output_delay -clock clk_core -max 687.88 [get_ports {res_data[0] res_data[1] res_data[2] res_data[3] res_data[4] res_data[5] res_data[6] \
    res_data[7] res_data[8] res_data[9] res_data[10] res_data[11] res_data[12] res_data[13] \
    res_data[14] res_data[15] res_data[17] res_data[19] res_data[20] res_data[21] res_data[22] \
    res_data[23] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] \
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] \
    scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20]}]
# clk_core at 218.26 ps (FF)
set_output_delay -clock clk_core -min -218.26 [get_ports {desc_ready lvl_ready res_data[0] res_data[2] res_data[5] res_data[8] res_data[9] \
    res_data[10] res_data[11] res_data[12] res_data[16] res_data[17] res_data[18] res_data[19] \
    res_data[20] res_data[21] res_data[22] res_data[23] res_data[24] res_data[25] res_data[26] \
    res_data[27] res_data[28] res_data[29] res_data[30] res_data[31] res_data[32] res_data[33] \
    res_data[34] res_data[35] res_data[36] res_data[37] res_data[38] res_data[39] res_data[40] \
    res_data[41] res_data[42] res_data[43] res_data[44] res_data[45] res_data[46] res_data[47] \
    res_data[48] res_data[49] res_data[50] res_data[51] res_data[52] res_data[53] res_data[54] \
    res_data[55] res_data[56] res_data[57] res_data[58] res_data[59] res_data[60] res_data[61] \
    res_data[62] res_data[63] res_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] \
    scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] \
    scan_out[11] scan_out[12] scan_out[13] scan_out[15] scan_out[16] scan_out[17] scan_out[18] \
    scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] snap_ready}]
# clk_core at 213.22 ps (FF)
set_output_delay -clock clk_core -min -213.22 [get_ports {res_data[1] res_data[3] res_data[4] res_data[6] res_data[7] res_data[13] res_data[14] \
    res_data[15]}]
# clk_core at 216.16 ps (FF)
set_output_delay -clock clk_core -min -216.16 [get_ports {scan_out[14]}]
# clk_fab at 79.42 ps (SS)
set_input_delay -clock clk_fab -max 1079.42 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[24] rst_fab_n}]
# clk_fab at 42.12 ps (FF)
set_input_delay -clock clk_fab -min 42.12 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hready ahb_hwdata[*] scan_in[24] rst_fab_n}]
# clk_fab at 74.89 ps (SS)
set_output_delay -clock clk_fab -max 925.11 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[24]}]
# clk_fab at 45.11 ps (FF)
set_output_delay -clock clk_fab -min -45.11 [get_ports {ahb_hrdata[0] ahb_hrdata[2] ahb_hrdata[4] ahb_hrdata[5] ahb_hrdata[6] ahb_hrdata[7] \
    ahb_hrdata[8] ahb_hrdata[9] ahb_hrdata[12] ahb_hrdata[13] ahb_hrdata[14] ahb_hrdata[15] \
    ahb_hrdata[16] ahb_hrdata[17] ahb_hrdata[22] ahb_hrdata[23] ahb_hrdata[25] ahb_hrdata[30] \
    ahb_hrdata[31] ahb_hreadyout ahb_hresp scan_out[24]}]
# clk_fab at 42.36 ps (FF)
set_output_delay -clock clk_fab -min -42.36 [get_ports {ahb_hrdata[1] ahb_hrdata[3] ahb_hrdata[10] ahb_hrdata[18] ahb_hrdata[19] ahb_hrdata[20] \
    ahb_hrdata[21] ahb_hrdata[24] ahb_hrdata[26] ahb_hrdata[27] ahb_hrdata[28] ahb_hrdata[29]}]
# clk_fab at 42.12 ps (FF)
set_output_delay -clock clk_fab -min -42.12 [get_ports {ahb_hrdata[11]}]

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------

# Chains never mix clocks, so the only paths between the two clocks are
# the AHB bridge's, which holds its bus stable around each handshake.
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
