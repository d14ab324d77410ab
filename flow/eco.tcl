# ----------------------------------------------------------------------
# eco.tcl   Hold repair on the routed database
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Timing on the extracted routes
# ----------------------------------------------------------------------

# The incremental router starts first, because its start puts back the
# estimates of the global route, which show no hold misses.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

read_extracted $reports/eco_before.spef $::corner_names
report_worst_slack -max  > $reports/eco_before.rpt
report_worst_slack -min >> $reports/eco_before.rpt
report_tns -min         >> $reports/eco_before.rpt
puts [string trim [read [open $reports/eco_before.rpt]]]

# Cells and their places before the repair, so that only the nets of new
# and moved cells lose their wires
set before [dict create]
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------

# The repair command times hold on its own wire estimates, which meet hold
# here while the extracted routes miss it at the fast corner, mostly at the
# end-set SRAM's write data, in the context columns and at scan inputs.
# Each end that misses gets a chain of delay cells in front of its pin,
# long enough for the miss and the margin at the fast corner, where the
# setup slack at the slow corner can pay for it.
set delay_master $::env(ECO_HOLD_CELL)
set fast_ps $::env(ECO_HOLD_CELL_FAST_PS)
set slow_ps $::env(ECO_HOLD_CELL_SLOW_PS)
set margin $::env(ECO_HOLD_MARGIN)

set inserted 0
set mended 0
set left {}
set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $margin]
foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    set slack [$path slack]
    set need [expr {$margin - [sta::time_sta_ui $slack]}]
    set cells [expr {int(ceil($need / $fast_ps))}]
    set setup [sta::time_sta_ui [get_property $pin slack_max_rise]]
    set setup [expr {min($setup, [sta::time_sta_ui [get_property $pin slack_max_fall]])}]
    if {$setup - $cells * $slow_ps < $::env(SETUP_SLACK_MARGIN)} {
        lappend left [format "%-64s hold %7.1f ps, setup %7.1f ps" $name [expr {$margin - $need}] $setup]
        continue
    }
    # A column flop stays fixed and untouched; only its input net changes.
    set iterm [sta::sta_to_db_pin $pin]
    set load [$iterm getInst]
    set untouched [$load isDoNotTouch]
    $load setDoNotTouch 0
    lassign [$iterm getAvgXY] found x y
    for {set cell 0} {$cell < $cells} {incr cell} {
        insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
            -location [list [microns $x] [microns $y]] -buffer_name eco_hold_cell -net_name eco_hold_net
        incr inserted
    }
    $load setDoNotTouch $untouched
    incr mended
}
puts "$mended ends missed hold, $inserted delay cells inserted"
set file [open $reports/eco_hold_left.rpt w]
puts $file [join $left \n]
close $file
if {[llength $left] > 0} {
    puts "[llength $left] ends left, setup cannot pay (eco_hold_left.rpt)"
}
# ----------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------

# A reset pin's removal at its synchronizer is timed only in the shift
# mode, against the tester's clock, where it missed by up to 67 ps at SS
# and 47 ps at FF (run R17). The func constraints drop that check, so the
# repair above cannot see it, and each synchronizer stage gets a fixed
# chain of delay cells in front of its set pin instead.
set reset_cells 0
foreach pattern $::env(ECO_RESET_PINS) {
    set pins [get_pins $pattern]
    if {[llength $pins] == 0} {
        error "no reset pin matches $pattern"
    }
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        for {set cell 0} {$cell < $::env(ECO_RESET_CELLS)} {incr cell} {
            insert_buffer -buffer_cell $delay_master -load_pins [list $pin] \
                -location [list [microns $x] [microns $y]] -buffer_name eco_reset_cell -net_name eco_reset_net
            incr reset_cells
        }
    }
}
puts "$reset_cells delay cells in front of the reset synchronizers"

detailed_placement
check_placement -verbose

set touched [dict create]
set changed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$changed cells new or moved, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
    -verbose 1

# Saved before extraction, which drops the router's patches
save_stage

read_extracted $reports/eco_after.spef $::corner_names
report_worst_slack -max  > $reports/eco_after.rpt
report_worst_slack -min >> $reports/eco_after.rpt
report_tns -min         >> $reports/eco_after.rpt
puts [string trim [read [open $reports/eco_after.rpt]]]
