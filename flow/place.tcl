# ----------------------------------------------------------------------
# place.tcl   Timing-driven placement and repair at the slow corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set reports $::env(REPORT_DIR)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)

# ----------------------------------------------------------------------
# Ties and ports
# ----------------------------------------------------------------------

# Synthesis shares one tie cell among many loads; each load gets its own.
set tie_pins {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> kind]} {
        lappend tie_pins */$master/[expr {$kind eq "HI" ? "H" : "L"}]
    }
}
foreach pin [lsort -unique $tie_pins] {
    repair_tie_fanout $pin
}

buffer_ports

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

set pad $::env(CELL_PAD_IN_SITES)
set_placement_padding -global -left $pad -right $pad
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -pad_left $pad -pad_right $pad -random_seed $::env(PLACE_SEED)

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max                    > $reports/place_wns.rpt
report_tns                                >> $reports/place_wns.rpt
report_wns                                >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} \
    -format full_clock_expanded           > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
                                           > $reports/place_drv.rpt
report_design_area                         > $reports/place_area.rpt
# Threshold flavours; the specification caps SLVT at 28% of the cells
set flavours [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME)} {
        continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set file [open $reports/place_vt.rpt w]
dict for {flavour count} $flavours {
    puts $file [format "%-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $file

foreach file {place_wns place_area place_vt} {
    puts [string trim [read [open $reports/$file.rpt]]]
}

save_stage

# Congestion estimate only; the routes are not kept.
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt \
    -congestion_iterations 20 -verbose
