# ----------------------------------------------------------------------
# droute.tcl   Detailed routing
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)

# The router reads the guides of the global route, which the database
# does not keep, so the global route is made again first.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $reports/droute_guides_congestion.rpt

detailed_route -output_drc $reports/droute_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

save_stage
