# ----------------------------------------------------------------------
# columns.tcl   Bit-sliced columns of context and accumulator flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set row_height 0.27
set site_width 0.054

# ----------------------------------------------------------------------
# Flops by lane, group, column and bit
# ----------------------------------------------------------------------

set columns [dict create]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [plain_name $inst]
    foreach group $::env(COLUMN_GROUPS) {
        lassign $group label pattern width
        set matches [regexp -inline $pattern $name]
        if {[llength $matches] == 4} {
            lassign $matches -> lane key bit
        } elseif {[llength $matches] == 3} {
            lassign $matches -> lane index
            set key [expr {$index / $width}]
            set bit [expr {$index % $width}]
        } else {
            continue
        }
        dict set columns $lane $label $key $bit $inst
    }
}

if {[dict size $columns] != $::env(LANES)} {
    error "columns found in [dict size $columns] lanes, expected $::env(LANES)"
}

# ----------------------------------------------------------------------
# Lane bands
# ----------------------------------------------------------------------

# The bands share the height below the snapshot SRAMs, lane 0 in the
# south, and the width east of the level SRAM cluster.
set core [[block] getCoreArea]
set band_lx [microns [$core xMin]]
set band_ux [microns [$core xMax]]
set band_ly [microns [$core yMin]]
set band_uy [microns [$core yMax]]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $::env(LEVEL_RAM_MASTER)} {
        set band_lx [expr {max($band_lx, [microns [$box xMax]] + $::env(MACRO_ROWS_HALO_X))}]
    } elseif {$master eq $::env(SNAP_RAM_MASTER)} {
        set band_uy [expr {min($band_uy, [microns [$box yMin]] - $::env(MACRO_ROWS_HALO_Y))}]
    }
}
set band_h [expr {($band_uy - $band_ly) / $::env(LANES)}]

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------

# Rows by the y of their origin, with the taps already in them
set rows [dict create]
foreach row [[block] getRows] {
    set y [[$row getBBox] yMin]
    dict lappend rows $y [list [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient]]
}
set taken [dict create]
foreach inst [[block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# A column fits at x when each of its rows exists there and holds no tap
# within the placement padding of both cells
proc column_fits {x width y0 bits} {
    global rows taken
    set pad [dbu [expr {$::env(CELL_PAD_IN_SITES) * 0.054}]]
    for {set bit 0} {$bit < $bits} {incr bit} {
        set y [expr {$y0 + $bit * [dbu 0.27]}]
        if {![dict exists $rows $y]} {
            return 0
        }
        set inside 0
        foreach piece [dict get $rows $y] {
            lassign $piece lx ux
            if {$x - $pad >= $lx && $x + $width + $pad <= $ux} {
                set inside 1
            }
        }
        if {!$inside} {
            return 0
        }
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span lx ux
                if {$x - 2 * $pad < $ux && $x + $width + 2 * $pad > $lx} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc snap_to_row {um} {
    set core_ly [microns [[[block] getCoreArea] yMin]]
    return [dbu [expr {$core_ly + round(($um - $core_ly) / 0.27) * 0.27}]]
}

proc snap_to_site {um} {
    set core_lx [microns [[[block] getCoreArea] xMin]]
    return [dbu [expr {$core_lx + round(($um - $core_lx) / 0.054) * 0.054}]]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Places one column of the given height in bits from its lowest row y0,
# bit 0 at the bottom, at the first free x from x0, and returns the x
# where the next may start. A bit that synthesis removed leaves its site
# empty. The flops are fixed and kept from repair, because a larger size
# would no longer fit the column pitch.
proc place_column {bits height x0 y0 width} {
    global sites taken holes
    set x $x0
    while {![column_fits $x $width $y0 $height]} {
        incr x [dbu 0.054]
    }
    for {set bit 0} {$bit < $height} {incr bit} {
        if {![dict exists $bits $bit]} {
            incr holes
            continue
        }
        set inst [dict get $bits $bit]
        set y [expr {$y0 + $bit * [dbu 0.27]}]
        set orient [lindex [dict get $::rows $y] 0 2]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        dict lappend taken $y [list $x [expr {$x + $width}]]
        lappend sites [format "%s %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] $orient]
    }
    return [expr {$x + [dbu $::env(COLUMN_PITCH)]}]
}

proc column_width {bits} {
    set width 0
    foreach inst [dict values $bits] {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    return $width
}

set sites {}
set holes 0
set tiers $::env(COLUMN_TIERS)
set pitch $::env(COLUMN_PITCH)
set first_group [lindex $::env(COLUMN_GROUPS) 0 0]

for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    if {![dict exists $columns $lane]} {
        error "no columns in lane $lane"
    }
    set groups [dict get $columns $lane]
    set lane_ly [expr {$band_ly + $lane * $band_h}]

    # Context columns in tiers, the block centred in the band
    set keys [lsort -integer [dict keys [dict get $groups $first_group]]]
    set per_tier [expr {([llength $keys] + $tiers - 1) / $tiers}]
    set bits [lindex $::env(COLUMN_GROUPS) 0 2]
    set gap  [expr {($band_h - $tiers * $bits * $row_height) / ($tiers + 1)}]
    if {$gap < 2 * $row_height} {
        error "lane band of [format %.2f $band_h] um has no room for $tiers tiers of $bits rows"
    }
    set block_w [expr {$per_tier * $pitch}]
    set block_x [expr {($band_lx + $band_ux) / 2 - $block_w / 2}]

    set end_x 0
    for {set tier 0} {$tier < $tiers} {incr tier} {
        set y0 [snap_to_row [expr {$lane_ly + $gap * ($tier + 1) + $tier * $bits * $row_height}]]
        set x [snap_to_site $block_x]
        foreach key [lrange $keys [expr {$tier * $per_tier}] [expr {($tier + 1) * $per_tier - 1}]] {
            set column [dict get $groups $first_group $key]
            set x [place_column $column $bits $x $y0 [column_width $column]]
        }
        set end_x [expr {max($end_x, $x)}]
    }

    # Other groups east of the context block, each column centred in the band
    set x $end_x
    foreach group [lrange $::env(COLUMN_GROUPS) 1 end] {
        set label [lindex $group 0]
        if {![dict exists $groups $label]} {
            error "no $label columns in lane $lane"
        }
        foreach key [lsort -dictionary [dict keys [dict get $groups $label]]] {
            set column [dict get $groups $label $key]
            set height [expr {[tcl::mathfunc::max {*}[dict keys $column]] + 1}]
            set y0 [snap_to_row [expr {$lane_ly + ($band_h - $height * $row_height) / 2}]]
            set x [place_column $column $height $x $y0 [column_width $column]]
        }
    }

    dict for {label keys} $groups {
        set count 0
        dict for {key column} $keys {
            incr count [dict size $column]
        }
        puts [format "lane %d  %-12s %4d columns %6d flops" $lane $label [dict size $keys] $count]
    }
}

# ----------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------

set file [open $::env(REPORT_DIR)/$::env(COLUMN_REPORT) w]
puts $file [join $sites \n]
close $file
puts "[llength $sites] flops placed in columns, $holes sites left empty by removed bits"

save_stage
