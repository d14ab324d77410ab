# ----------------------------------------------------------------------
# groute.tcl   Global routing, repair on its wires, antennas
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $reports/groute_congestion.rpt \
    -congestion_iterations 30 -verbose

# ----------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max > $reports/groute_before_repair.rpt
report_worst_slack -min >> $reports/groute_before_repair.rpt

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_input_hold $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/groute_congestion_repair.rpt

# ----------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max                       > $reports/groute_wns.rpt
report_tns                                   >> $reports/groute_wns.rpt
report_worst_slack -min                      >> $reports/groute_wns.rpt
report_tns -min                              >> $reports/groute_wns.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} \
    -format full_clock_expanded              > $reports/groute_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
    -format full_clock_expanded              > $reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                              > $reports/groute_drv.rpt
report_design_area                            > $reports/groute_area.rpt
puts [string trim [read [open $reports/groute_wns.rpt]]]
puts [string trim [read [open $reports/groute_area.rpt]]]

save_stage
