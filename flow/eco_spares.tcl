# ----------------------------------------------------------------------
# eco_spares.tcl   Spare cell clusters for metal-only fixes
# ----------------------------------------------------------------------

set prefix $::env(SPARE_PREFIX)

foreach inst [[block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        error "the layout already holds spare cells, such as [$inst getName]"
    }
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        error "fillers still take the free sites, such as [$inst getName]"
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed, but every ECO cell must be legal before the spares go in"
    }
}

# ----------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------

set database [[block] getDataBase]
set mix {}
foreach entry $::env(SPARE_MIX) {
    lassign [split $entry :] name count
    set master [$database findMaster $name]
    if {$master eq "NULL" || ![string is integer -strict $count] || $count < 1} {
        error "bad entry $entry in SPARE_MIX"
    }
    lappend mix $master $count
}
set tie_master [$database findMaster $::env(SPARE_TIE_CELL)]
if {$tie_master eq "NULL"} {
    error "no master $::env(SPARE_TIE_CELL)"
}
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
        set tie_pin [$mterm getName]
    }
}
if {$tie_pin eq ""} {
    error "$::env(SPARE_TIE_CELL) has no output to tie the spares to"
}

# Kind of cell, as in NAND2 for NAND2x1_ASAP7_75t_R
proc family {master_name} {
    if {![regexp {^(.+?)x(p?[0-9])} $master_name -> family]} {
        return $master_name
    }
    return $family
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]

set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

proc overlaps {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set keep_outs {}
foreach box $macros {
    lassign $box lx ly ux uy
    lappend keep_outs [list [expr {$lx - $halo_x}] [expr {$ly - $halo_y}] [expr {$ux + $halo_x}] [expr {$uy + $halo_y}]]
}

# A channel is the gap between two SRAMs that face each other across no
# more than SPARE_CHANNEL_WIDTH, with no third SRAM in it.
set channel_width $::env(SPARE_CHANNEL_WIDTH)
set channels {}
foreach a $macros {
    foreach b $macros {
        lassign $a alx aly aux auy
        lassign $b blx bly bux buy
        set east  [list $aux [expr {max($aly, $bly)}] $blx [expr {min($auy, $buy)}]]
        set north [list [expr {max($alx, $blx)}] $auy [expr {min($aux, $bux)}] $bly]
        foreach gap [list $east $north] separation [list [expr {$blx - $aux}] [expr {$bly - $auy}]] {
            lassign $gap lx ly ux uy
            if {$ux <= $lx || $uy <= $ly || $separation > $channel_width} {
                continue
            }
            set clear 1
            foreach other $macros {
                if {[overlaps $gap $other]} {
                    set clear 0
                }
            }
            if {$clear} {
                lappend channels $gap
            }
        }
    }
}

lappend keep_outs {*}$channels
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
puts "spares: [llength $macros] SRAMs, [llength $channels] channels and [llength [[block] getBlockages]] blockages kept clear"

# ----------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------

# The core is cut into tiles of about SPARE_PITCH, and each tile gets
# one cluster at its centre. A centre that lies in a keep-out moves to the
# nearest clear point of its tile, so the strips beside the SRAMs are
# served too. A tile with no clear point gets no cluster.
set clearance $::env(SPARE_CLEARANCE)
proc clear_at {x y} {
    global clearance keep_outs core_box
    set box [list [expr {$x - $clearance}] [expr {$y - $clearance}] [expr {$x + $clearance}] [expr {$y + $clearance}]]
    lassign $core_box lx ly ux uy
    if {[lindex $box 0] < $lx || [lindex $box 1] < $ly || [lindex $box 2] > $ux || [lindex $box 3] > $uy} {
        return 0
    }
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            return 0
        }
    }
    return 1
}

lassign $core_box core_lx core_ly core_ux core_uy
set columns [expr {max(1, round(($core_ux - $core_lx) / $::env(SPARE_PITCH)))}]
set rows    [expr {max(1, round(($core_uy - $core_ly) / $::env(SPARE_PITCH)))}]
set tile_w  [expr {($core_ux - $core_lx) / $columns}]
set tile_h  [expr {($core_uy - $core_ly) / $rows}]

set sites {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set tile_lx [expr {$core_lx + $column * $tile_w}]
        set tile_ly [expr {$core_ly + $row * $tile_h}]
        set centre_x [expr {$tile_lx + $tile_w / 2}]
        set centre_y [expr {$tile_ly + $tile_h / 2}]
        set best ""
        set best_distance 1e9
        for {set dx 0.0} {$dx <= $tile_w} {set dx [expr {$dx + 0.5}]} {
            for {set dy 0.0} {$dy <= $tile_h} {set dy [expr {$dy + 0.5}]} {
                set x [expr {$tile_lx + $dx}]
                set y [expr {$tile_ly + $dy}]
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $best_distance && [clear_at $x $y]} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            lappend sites [list [format "x%02d_y%02d" $column $row] {*}$best]
        }
    }
}
puts "spares: $columns x $rows tiles of [format %.2f $tile_w] x [format %.2f $tile_h] um, [llength $sites] clusters"

# ----------------------------------------------------------------------
# Spare and tie cells
# ----------------------------------------------------------------------

# Row orientation by the y of the row, for the first placement
set row_orient [dict create]
foreach row [[block] getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_height [[[lindex [[block] getRows] 0] getSite] getHeight]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]

set spares {}
set targets [dict create]
foreach site $sites {
    lassign $site label x y

    set cells {}
    foreach {master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            set name $prefix${label}_[string tolower [family [$master getName]]]_$index
            lappend cells [odb::dbInst_create [block] $master $name]
        }
    }
    set tie [odb::dbInst_create [block] $tie_master $prefix${label}_tie]
    set net [odb::dbNet_create [block] $prefix${label}_low]
    [$tie findITerm $tie_pin] connect $net
    foreach cell $cells {
        foreach iterm [$cell getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                $iterm connect $net
            }
        }
    }
    $net setDoNotTouch 1
    lappend cells $tie

    # Two rows of cells side by side around the cluster site, tie in the
    # middle, as a start for the legalizer
    set cells [linsert [lrange $cells 0 end-1] [expr {[llength $cells] / 2}] $tie]
    set half 0
    foreach cell $cells {
        set half [expr {$half + [[$cell getMaster] getWidth]}]
    }
    set half [expr {$half / 4}]
    set base_y [expr {[$core yMin] + int(([dbu $y] - [$core yMin]) / $row_height) * $row_height}]
    set start_x [expr {[$core xMin] + int(([dbu $x] - $half - [$core xMin]) / $site_width) * $site_width}]
    set next_x [list $start_x $start_x]
    set side 0
    foreach cell $cells {
        set cell_y [expr {$base_y + $side * $row_height}]
        set cell_x [lindex $next_x $side]
        $cell setOrient [expr {[dict exists $row_orient $cell_y] ? [dict get $row_orient $cell_y] : "R0"}]
        $cell setLocation $cell_x $cell_y
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
        dict set targets [$cell getName] [list $x $y]
        lset next_x $side [expr {$cell_x + [[$cell getMaster] getWidth]}]
        set side [expr {1 - $side}]
        lappend spares $cell
    }
}

# ----------------------------------------------------------------------
# Legalization of the spares alone
# ----------------------------------------------------------------------

# Every other cell is locked for the legalizer, which otherwise moves
# legal cells out of the way, and gets its own status back after it. The
# channels have rows, so they are blocked for the legalizer alone.
set before [dict create]
foreach inst [[block] getInsts] {
    if {[dict exists $targets [$inst getName]]} {
        continue
    }
    dict set before [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    $inst setPlacementStatus LOCKED
}

set fences {}
foreach box $channels {
    lassign $box lx ly ux uy
    lappend fences [odb::dbBlockage_create [block] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
}
detailed_placement
foreach fence $fences {
    odb::dbBlockage_destroy $fence
}

set moved {}
dict for {name record} $before {
    lassign $record inst status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "legalizing the spares moved [llength $moved] other cells, such as [lindex $moved 0]"
}

# Each spare must stay clear of the keep-outs and within half a tile of
# its cluster site.
set worst 0.0
set stray {}
set far {}
foreach cell $spares {
    set box [$cell getBBox]
    set placed [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    foreach keep_out $keep_outs {
        if {[overlaps $placed $keep_out]} {
            lappend stray [$cell getName]
        }
    }
    lassign [dict get $targets [$cell getName]] site_x site_y
    set dx [expr {abs(([lindex $placed 0] + [lindex $placed 2]) / 2 - $site_x)}]
    set dy [expr {abs(([lindex $placed 1] + [lindex $placed 3]) / 2 - $site_y)}]
    set worst [expr {max($worst, $dx + $dy)}]
    if {$dx > $tile_w / 2 || $dy > $tile_h / 2} {
        lappend far [$cell getName]
    }
}
if {[llength $stray] > 0} {
    error "[llength $stray] spares legalized into a halo, channel or blockage, such as [lindex $stray 0]"
}
if {[llength $far] > 0} {
    error "[llength $far] spares legalized more than half a tile from their cluster site, such as [lindex $far 0]"
}
puts "spares: legalized within [format %.2f $worst] um of their cluster sites, no other cell moved"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

global_connect
set floating {}
foreach cell $spares {
    foreach iterm [$cell getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$cell getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] spare supply pins unconnected, such as [lindex $floating 0]"
}

# ----------------------------------------------------------------------
# Count by master
# ----------------------------------------------------------------------

set counts [dict create]
foreach cell $spares {
    dict incr counts [[$cell getMaster] getName]
}
puts [format "%-24s %6s" master count]
foreach master [lsort [dict keys $counts]] {
    puts [format "%-24s %6d" $master [dict get $counts $master]]
}
puts [format "%-24s %6d" total [llength $spares]]
