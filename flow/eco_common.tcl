# ----------------------------------------------------------------------
# eco_common.tcl   Start cells and legalization of the ECO stages
# ----------------------------------------------------------------------

# Start cells are those of release 1.0's routed database, by name, with
# master, place and placement status, written by the first ECO stage.
proc write_start_cells {file} {
    set out [open $file w]
    foreach inst [[block] getInsts] {
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
    }
    close $out
}

proc read_start_cells {file} {
    set start [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {$line ne ""} {
            lassign $line name master x y status
            dict set start $name [list $master [list $x $y] $status]
        }
    }
    close $in
    return $start
}

# Start cells that are still in the database are locked and kept from
# repair, so that only new cells are sized, placed and moved.
proc hold_start_cells {start} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[dict exists $start [$inst getName]]} {
            lappend held [list $inst [$inst isDoNotTouch] [$inst getPlacementStatus]]
            $inst setDoNotTouch 1
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc release_start_cells {held} {
    foreach entry $held {
        lassign $entry inst untouched status
        $inst setDoNotTouch $untouched
        $inst setPlacementStatus $status
    }
}

# Stops if any start cell has moved or changed its master.
proc check_start_cells {start} {
    set changed {}
    foreach inst [[block] getInsts] {
        if {![dict exists $start [$inst getName]]} {
            continue
        }
        lassign [dict get $start [$inst getName]] master location
        if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} {
            lappend changed "[$inst getName] ($master [join $location ,] -> [[$inst getMaster] getName] [join [$inst getLocation] ,])"
        }
    }
    if {[llength $changed] > 0} {
        error "[llength $changed] start cells moved or resized: [join [lrange $changed 0 9] {, }]"
    }
}

# New cells keep CELL_PAD_IN_SITES free on each side, as the flow's own
# placement does; packed tight, the copied read path left 273 router
# violations in its corner of the register bank (ECO trial).
proc legalize_new {start} {
    set new {}
    foreach inst [[block] getInsts] {
        if {![dict exists $start [$inst getName]]} {
            lappend new [$inst getName]
        }
    }
    set_placement_padding -instances $new -left $::env(CELL_PAD_IN_SITES) -right $::env(CELL_PAD_IN_SITES)
    set held [hold_start_cells $start]
    detailed_placement
    release_start_cells $held
    check_start_cells $start
}

# Nets with a pin on a cell that is not among the known ones, and the
# nets named, lose their wires, to be routed again.
proc drop_wires {known names} {
    set touched [dict create]
    foreach name $names {
        dict set touched $name 1
    }
    foreach inst [[block] getInsts] {
        if {[dict exists $known [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    set dropped 0
    foreach name [dict keys $touched] {
        set net [[block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
    }
    return $dropped
}

# The router stops where its count of violations no longer falls, and a
# further call goes on from the wires it left; three calls are allowed.
proc route_changed {reports stage} {
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    for {set call 1} {$call <= 3} {incr call} {
        detailed_route -output_drc $reports/${stage}_drc.rpt \
            -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
            -top_routing_layer $::env(MAX_ROUTING_LAYER) \
            -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
            -verbose 1
        set file [open $reports/${stage}_drc.rpt]
        set violations [regexp -all -line {^violation type:} [read $file]]
        close $file
        puts "detailed route call $call: $violations violations"
        if {$violations == 0} {
            return
        }
    }
    error "$violations router violations left ($reports/${stage}_drc.rpt)"
}

proc cell_names {} {
    set names [dict create]
    foreach inst [[block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}
