# ----------------------------------------------------------------------
# eco_timing.tcl   Setup, hold and slew of the ECO on extracted wires
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)
set prefix  $::env(ECO_PREFIX)
set start   [read_start_cells $reports/eco_start_cells.txt]
set known   [cell_names]

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

read_extracted $reports/eco_timing_before.spef $::corner_names
report_worst_slack -max  > $reports/eco_timing_before.rpt
report_worst_slack -min >> $reports/eco_timing_before.rpt
report_tns -min         >> $reports/eco_timing_before.rpt
report_checks -path_delay max -corner slow -group_path_count 5 >> $reports/eco_timing_before.rpt
puts [string trim [read [open $reports/eco_timing_before.rpt]]]

# ----------------------------------------------------------------------
# Setup and slew
# ----------------------------------------------------------------------

# Start cells stay as they are: setup is mended by sizing the new cells
# and by new buffers, with the same margin as release 1.0's repair on
# its routed layout.
# The repair's default price of area stopped it short on the read path
# (first ECO trials), so area is priced lower for these few cells.
set held [hold_start_cells $start]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -phases LEGACY
release_start_cells $held

# ----------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------

# As in release 1.0's hold stage, each end that misses the margin at the
# fast corner gets a chain of delay cells in front of its pin, where setup
# at the slow corner can pay for it. Ends of start cells take the cells
# on their input net, so that the start cell itself stays.
set delay_master $::env(ECO_HOLD_CELL)
set margin $::env(ECO_HOLD_MARGIN)
set inserted 0
set left {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    set need [expr {$margin - [sta::time_sta_ui [$path slack]]}]
    set cells [expr {int(ceil($need / $::env(ECO_HOLD_CELL_FAST_PS)))}]
    set setup [sta::time_sta_ui [get_property $pin slack_max_rise]]
    set setup [expr {min($setup, [sta::time_sta_ui [get_property $pin slack_max_fall]])}]
    if {$setup - $cells * $::env(ECO_HOLD_CELL_SLOW_PS) < $::env(SETUP_SLACK_MARGIN)} {
        lappend left [format "%-64s hold %7.1f ps, setup %7.1f ps" [get_full_name $pin] \
                          [expr {$margin - $need}] $setup]
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set load [$iterm getInst]
    set untouched [$load isDoNotTouch]
    $load setDoNotTouch 0
    lassign [$iterm getAvgXY] found x y
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name ${prefix}hold_cell -net_name ${prefix}hold_net
        incr inserted
    }
    $load setDoNotTouch $untouched
}
puts "$inserted delay cells inserted"
set file [open $reports/eco_hold_left.rpt w]
puts $file [join $left \n]
close $file

legalize_new $start
check_placement -verbose

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

set dropped [drop_wires $known {}]
puts "$dropped nets lose their wires"
route_changed $reports eco
save_stage

read_extracted $reports/eco_timing_after.spef $::corner_names
report_worst_slack -max  > $reports/eco_timing_after.rpt
report_worst_slack -min >> $reports/eco_timing_after.rpt
report_tns -min         >> $reports/eco_timing_after.rpt
puts [string trim [read [open $reports/eco_timing_after.rpt]]]
