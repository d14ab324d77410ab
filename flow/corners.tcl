# ----------------------------------------------------------------------
# corners.tcl   Slow and fast libraries for the stages after the tree
# ----------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, so the
# stages from the clock tree on load both instead of the single corner of
# load_stage. The SRAM views are typical only and serve both corners.
proc load_corners {} {
    global platform
    set corners [list slow $::env(CORNER) fast $::env(HOLD_CORNER)]
    define_corners {*}[dict keys $corners]
    set ::corner_names [dict keys $corners]
    read_lefs
    dict for {corner suffix} $corners {
        foreach vt $::env(VT_FLAVOURS) {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*] {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(LAYOUT_IN)
    set_layers
    set_wire_models
    set_dont_use $::env(DONT_USE_CELLS)
}

# Port budgets follow the mean clock arrival, which the SDC finds only
# once the tree is marked as built.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# A stream's data bit and its valid meet in the enable multiplexer of its
# input register. Hold repair buffers the multiplexer's output, so the
# valid's setup at the slow corner paid for the data's hold at the fast
# one (lvl_valid to u_cb_writer.beat[40], four buffers and 164 ps at SS,
# +5.9 ps left in run R19). Each input port that misses hold by the margin
# gets its delay cells on its own net instead, between its port buffer and
# the buffer's loads, where setup at the slow corner can pay.
proc repair_input_hold {margin} {
    set fast_ps $::env(ECO_HOLD_CELL_FAST_PS)
    set slow_ps $::env(ECO_HOLD_CELL_SLOW_PS)
    set inputs [all_inputs -no_clocks]

    # Worst hold and setup slack of each input port, read before any cell
    # goes in. The cells of one port change no other port's paths.
    set hold [dict create]
    foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint -slack_max $margin] {
        set port [get_full_name [get_property $path startpoint]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $hold $port] || $slack < [dict get $hold $port]} {
            dict set hold $port $slack
        }
    }
    if {[dict size $hold] == 0} {
        puts "input hold: no input port misses hold"
        return
    }
    set setup [dict create]
    foreach path [find_timing_paths -path_delay max -from [get_ports [dict keys $hold]] -group_path_count 100000 \
                      -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set port [get_full_name [get_property $path startpoint]]
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $setup $port] || $slack < [dict get $setup $port]} {
            dict set setup $port $slack
        }
    }

    set repairs {}
    dict for {port slack} $hold {
        set cells [expr {int(ceil(($margin - $slack) / $fast_ps))}]
        if {[dict exists $setup $port] && [dict get $setup $port] - $cells * $slow_ps < $::env(SETUP_SLACK_MARGIN)} {
            puts [format "input hold: %-24s hold %7.1f ps, setup %7.1f ps cannot pay" $port $slack [dict get $setup $port]]
            continue
        }

        # the port buffer, which is the net's only load
        set bterm [[block] findBTerm $port]
        if {$bterm eq "NULL"} {
            error "input hold: no port $port in the database"
        }
        set net [$bterm getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set output "NULL"
        if {[llength $loads] == 1} {
            set output [[[lindex $loads 0] getInst] getFirstOutput]
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
            puts "input hold: $port has no port buffer, left to the repair"
            continue
        }
        lappend repairs [list $output $cells]
    }

    # The chains are built in the database, since the repair command's
    # buffer insertion times the design again for every cell it adds.
    set master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
    set inserted 0
    set index 0
    foreach repair $repairs {
        lassign $repair output cells
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        lassign [$output getAvgXY] found x y
        set driver $output
        for {set cell 0} {$cell < $cells} {incr cell} {
            # names go on from those of an earlier stage
            while {[[block] findInst input_hold_cell_$index] ne "NULL"} {
                incr index
            }
            set inst [odb::dbInst_create [block] $master input_hold_cell_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect [$driver getNet]
            set driver [$inst findITerm Y]
            $driver connect [odb::dbNet_create [block] input_hold_net_$index]
            incr inserted
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect [$driver getNet]
        }
    }
    puts "input hold: [llength $repairs] ports missed hold, $inserted delay cells inserted"
}
