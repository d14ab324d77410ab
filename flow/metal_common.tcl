# ----------------------------------------------------------------------
# metal_common.tcl   Netlist queries and spares of the metal ECO
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------

# Register by its RTL name, without the cell kind that synthesis appends
proc register {name} {
    set found {}
    foreach inst [[block] getInsts] {
        set plain [plain_name $inst]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name: [llength $found] matches"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_name {iterm} {
    return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Outputs of the inverters that the net drives
proc inverters_of {net} {
    set outputs {}
    foreach iterm [loads_of $net] {
        if {[string match INV* [master_of [$iterm getInst]]]} {
            lappend outputs [pin_net [$iterm getInst] Y]
        }
    }
    return $outputs
}

# The one gate of the given master whose inputs are one net of each list
proc gate_of {pattern args} {
    set found {}
    foreach net [lindex $args 0] {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {![string match $pattern [master_of $inst]] || $inst in $found} {
                continue
            }
            set inputs {}
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend inputs [$input getNet]
                }
            }
            if {[llength $inputs] != [llength $args]} {
                continue
            }
            set matched 1
            foreach choices $args {
                set hit 0
                foreach net $inputs {
                    if {$net in $choices} {
                        set hit 1
                    }
                }
                set matched [expr {$matched && $hit}]
            }
            if {$matched} {
                lappend found $inst
            }
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] gates $pattern of the inputs asked for"
    }
    return [lindex $found 0]
}

# Output of the one inverter that the net drives among the nets given
proc true_of {net candidates} {
    set found {}
    foreach output [inverters_of $net] {
        if {$output in $candidates} {
            lappend found $output
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] inverters of [$net getName] among the nets asked for"
    }
    return [lindex $found 0]
}

# Registers whose data pin a pin reaches through logic, by RTL name
proc reached_registers {iterm} {
    set registers [dict create]
    set level [list $iterm]
    for {set depth 0} {$depth < 16 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach load $level {
            set inst [$load getInst]
            if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                if {[[$load getMTerm] getName] eq "D"} {
                    dict set registers [lindex [split [plain_name $inst] \$] 0] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next {*}[loads_of [$output getNet]]
                }
            }
        }
        set level $next
    }
    return [dict keys $registers]
}

# Counter that a pin feeds: one of the patterns of COUNTERS, "shared" for
# more than one, "" for none
proc counter_of {iterm counters} {
    set found {}
    foreach register [reached_registers $iterm] {
        dict for {counter pattern} $counters {
            if {[string match $pattern $register] && $counter ni $found} {
                lappend found $counter
            }
        }
    }
    if {[llength $found] > 1} {
        return shared
    }
    return [lindex $found 0]
}

# ----------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------

# Nets whose pins change, for the router
set ::touched [dict create]

# Spares and their tie nets keep their dont_touch, which is lifted only
# for the move.
proc move_pin {iterm net} {
    set objects [list [$iterm getInst] $net]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend objects $old
        dict set ::touched [$old getName] 1
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $::env(METAL_PREFIX)$name]
    if {$net eq "NULL"} {
        error "net $::env(METAL_PREFIX)$name exists already"
    }
    dict set ::touched [$net getName] 1
    return $net
}

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The start's spare map: every spare with its master and place, and the
# function of those that an earlier ECO used
proc read_spare_map {file} {
    set spares [dict create]
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "name"} {
            continue
        }
        if {[llength $line] < 5 || [llength $line] > 6} {
            error "spare map $file: unread line '$line'"
        }
        lassign $line name master x y orient use
        if {$use eq ""} {
            set use -
        }
        dict set spares $name [list $master $use]
    }
    close $in
    if {[dict size $spares] == 0} {
        error "spare map $file lists no spare"
    }
    return $spares
}

# A spare is free if the map says so and the database agrees: every input
# on a tie cell, no output connected.
proc spare_is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match TIE* [master_of [driver_of $net]]]} {
            return 0
        }
    }
    return 1
}

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $iterms]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# One pass over every function of the change. Each function names a spare
# master and the pins that its cell will serve, or an earlier function
# whose spare it serves; it takes the nearest free spare of that master to
# their centre. The candidates and the choice are
# written to the report, and a spare given twice stops the stage.
proc assign_spares {functions map report} {
    set candidates {}
    dict for {name entry} $map {
        lassign $entry master use
        if {$use ne "-" || [string match TIE* $master]} {
            continue
        }
        set inst [[block] findInst $name]
        if {$inst eq "NULL"} {
            error "spare $name of the map is not in the layout"
        }
        if {[master_of $inst] ne $master} {
            error "spare $name is [master_of $inst] in the layout and $master in the map"
        }
        if {![spare_is_free $inst]} {
            error "spare $name is free in the map but wired in the layout"
        }
        lappend candidates $inst
    }

    set out [open $report w]
    puts $out [format "%-24s %-22s %-26s %8s" function master spare distance_um]
    set given [dict create]
    set assigned [dict create]
    foreach {function master pins} $functions {
        # An anchor of @NAME is the spare given to function NAME before.
        if {[string index $pins 0] eq "@"} {
            set pins [[dict get $assigned [string range $pins 1 end]] getITerms]
        }
        lassign [centre_of $pins] cx cy
        set ranked {}
        foreach inst $candidates {
            if {[master_of $inst] ne $master || [dict exists $given [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend ranked [list [expr {abs($x - $cx) + abs($y - $cy)}] $inst]
        }
        set ranked [lsort -real -index 0 $ranked]
        if {[llength $ranked] == 0} {
            error "no free $master left for $function"
        }
        lassign [lindex $ranked 0] distance inst
        if {[dict exists $given [$inst getName]]} {
            error "spare [$inst getName] given twice"
        }
        dict set given [$inst getName] $function
        dict set assigned $function $inst
        puts $out [format "%-24s %-22s %-26s %8.1f" $function $master [plain_name $inst] [microns $distance]]

        # Next nearest, for the record
        foreach entry [lrange $ranked 1 2] {
            lassign $entry distance other
            puts $out [format "%-24s %-22s %-26s %8.1f" "" "" "([plain_name $other])" [microns $distance]]
        }
    }
    close $out
    return $assigned
}

# The spare's inputs leave the tie cell for the nets given by pin, and
# each output pin named gets the net given.
proc wire_spare {inst connections} {
    dict for {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[plain_name $inst] has no pin $pin"
        }
        move_pin $iterm $net
    }
}
