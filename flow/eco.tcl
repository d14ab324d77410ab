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
# Delay cells at the input ports
# ----------------------------------------------------------------------

# A buffer comes out with its loads moved to its input net, and goes back
# in as it was.
proc take_out_buffer {inst} {
    set record [dict create name [$inst getName] master [$inst getMaster] location [$inst getLocation]]
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    dict set record input_net $input_net
    dict set record output_name [$output_net getName]
    dict set record loads $loads
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    return $record
}

proc put_back_buffer {record} {
    set inst [odb::dbInst_create [block] [dict get $record master] [dict get $record name]]
    $inst setLocation {*}[dict get $record location]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [dict get $record input_net]
    set output_net [odb::dbNet_create [block] [dict get $record output_name]]
    [$inst findITerm Y] connect $output_net
    foreach iterm [dict get $record loads] {
        $iterm disconnect
        $iterm connect $output_net
    }
}

# worst slack of the paths through some pins
proc worst_through {kind corner pins} {
    set path [lindex [find_timing_paths -path_delay $kind -through $pins -corner $corner] 0]
    if {$path eq ""} {
        return 1e9
    }
    return [sta::time_sta_ui [$path slack]]
}

proc load_pins {record} {
    lmap iterm [dict get $record loads] {
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}

# The estimates before routing read the hold of the input ports 20 to 45 ps
# worse at the fast corner than the extracted routes (run R22), so the tree
# and global-route stages put more delay cells on the input nets than hold
# needs, and each costs 30 to 40 ps of setup at the slow corner. Cells are
# taken out of each port's chain one at a time, nearest the port first, and
# the port is timed again after each. The first cell whose removal leaves
# less hold than ECO_RECOVER_HOLD_PS goes back in. That margin covers two
# things. A joined net is timed without its new wire until it is routed,
# and the wire then took up to 4 ps of hold (lvl_tag[0], 10 ps kept and
# 6.2 ps routed, run R22). Sign-off times one corner at a time and takes
# another register for the mean clock arrival than this timer does with
# both corners loaded, which put the input ports' hold at FF up to 9 ps
# lower (lvl_tag[10], -0.8 ps at sign-off with 14 ps kept, run R23).
set keep_ps $::env(ECO_RECOVER_HOLD_PS)
set removed 0
set ports 0
set joined {}
foreach port [all_inputs -no_clocks] {
    set net [[[block] findBTerm [get_full_name $port]] getNet]
    if {$net eq "NULL"} {
        continue
    }

    # Walk the chain of single buffers behind the port; the repair's own
    # hold buffers may sit between the delay cells.
    set chain {}
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        set output [$inst getFirstOutput]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match input_hold_cell* [$inst getName]]} {
            break
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            break
        }
        if {[string match input_hold_cell* [$inst getName]]} {
            lappend chain $inst
        }
        set net [$output getNet]
    }

    set taken 0
    foreach inst $chain {
        set record [take_out_buffer $inst]
        set path [lindex [find_timing_paths -path_delay min -from $port -corner fast] 0]
        if {$path ne "" && [sta::time_sta_ui [$path slack]] >= $keep_ps} {
            lappend joined [[dict get $record input_net] getName]
            incr taken
            continue
        }
        put_back_buffer $record
        break
    }
    incr removed $taken
    if {$taken > 0} {
        incr ports
    }
}
puts "$removed delay cells taken out at $ports input ports"

# The same pessimism left hold buffers of the repair on paths that setup
# now binds (snap_valid to u_snap_mgr.queue_data[0][162], +2.3 ps with the
# input cells alone, run R22). Each such buffer on a path within
# ECO_RECOVER_SETUP_PS of the slow corner's limit comes out where the hold
# through its loads keeps the same ECO_RECOVER_HOLD_PS and their setup
# gains, and goes back in otherwise.
set candidates [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $::env(ECO_RECOVER_SETUP_PS)] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            dict set candidates [$inst getName] 1
        }
    }
}
set recovered 0
foreach name [dict keys $candidates] {
    set inst [[block] findInst $name]
    set setup_before [worst_through max slow [get_pins $name/Y]]
    set record [take_out_buffer $inst]
    set pins [load_pins $record]
    if {[worst_through min fast $pins] >= $keep_ps && [worst_through max slow $pins] > $setup_before} {
        lappend joined [[dict get $record input_net] getName]
        incr recovered
        continue
    }
    put_back_buffer $record
}
puts "$recovered of [dict size $candidates] hold buffers on paths near the setup limit taken out"

# A joined net has more load on its driver, so slew is repaired first.
# Then setup of the paths that the removals and
# the new wires change, with a margin because the joined nets are timed
# without their wires here (desc_valid to u_cb_writer.desc_bits[32],
# -1.9 ps after routing without it, run R22).
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# The func constraints hold scan_en at 0, so the timer gives its tree no
# slew and the repair above passes it by, while sign-off's slew check times
# it as a net that switches (26 pins of the tree over 0.32 ns, worst
# 0.351 ns at rebuffer1458/A, run R23). The case is lifted for one more
# repair on the extracted wires, as the stitch stage does before routing.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $scan_enable

# by name, since a later removal may have taken out a joined net
foreach name [lsort -unique $joined] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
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
