# ----------------------------------------------------------------------
# floorplan.tcl   Outline, SRAM placement, blockages and taps
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set site_width  0.054
set row_height  0.27
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect      $::env(CORE_ASPECT)
set margin      $::env(CORE_MARGIN)

# ----------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flops      0
set macro_rows 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_rows [expr {$macro_rows + [microns [$master getHeight]] / $row_height}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [[[block] getDataBase] findMaster $twin]
        set scan_area [expr {$scan_area + [microns [$twin_master getWidth]] * $row_height - $area}]
        incr flops
    }
}

# Taps are counted from a first guess of the core. tapcell staggers them,
# one every 2 x TAP_DISTANCE along a row, and puts an endcap at both ends
# of every row and two more in each row that a macro cuts.
set tap_master [[[block] getDataBase] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[microns [$tap_master getWidth]] * $row_height}]
set guess      [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set guess_w    [expr {sqrt($guess * $aspect)}]
set guess_rows [expr {sqrt($guess / $aspect) / $row_height}]
set taps       [expr {$guess_rows * ($guess_w / (2.0 * $::env(TAP_DISTANCE)) + 2) + 2 * $macro_rows}]
set tap_allowance [expr {$taps * $tap_area}]

set total [expr {$cell_area + $scan_area + $tap_allowance + $macro_area}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The die is the 2:1 rectangle, so the core is H x (2H + 2 x margin).
# Rows and sites are whole numbers, and the utilization is printed as
# built.
set core_target [expr {$total / $utilization}]
set core_h [expr {(-2 * $margin + sqrt(4 * $margin * $margin + 4 * $aspect * $core_target)) / (2 * $aspect)}]
set rows   [expr {round($core_h / $row_height)}]

# From RTL freeze on, the outline stays as frozen, whatever the netlist.
if {$::env(FROZEN_CORE_ROWS) ne ""} {
    set rows $::env(FROZEN_CORE_ROWS)
}
set core_h [expr {$rows * $row_height}]
set die_h  [expr {$core_h + 2 * $margin}]
set sites  [expr {round(($aspect * $die_h - 2 * $margin) / $site_width)}]
set core_w [expr {$sites * $site_width}]
set die_w  [expr {$core_w + 2 * $margin}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]

# ----------------------------------------------------------------------
# Level SRAM cluster, west
# ----------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

set level_rams {}
foreach inst [macros_of $::env(LEVEL_RAM_MASTER)] {
    lappend level_rams [list [lane_of [plain_name $inst]] [$inst getName] $inst]
}
set level_rams [lsort -index 1 [lsort -integer -index 0 $level_rams]]

set ram_master [[[block] getDataBase] findMaster $::env(LEVEL_RAM_MASTER)]
set ram_w      [microns [$ram_master getWidth]]
set ram_h      [microns [$ram_master getHeight]]
set per_column $::env(LEVEL_RAM_PER_COLUMN)
set columns    [expr {([llength $level_rams] + $per_column - 1) / $per_column}]
set channel    $::env(LEVEL_RAM_CHANNEL)

# Stacked SRAMs keep a gap, because the router could not keep M4 spacing
# at a pin on the corner where two of them abut.
set ram_gap $::env(LEVEL_RAM_GAP)
set column_h [expr {$per_column * $ram_h + ($per_column - 1) * $ram_gap}]
if {$column_h > $core_h} {
    error "a column of $per_column SRAMs ($column_h um) is taller than the core ($core_h um)"
}

# The west column holds the remainder at the bottom, which leaves its
# upper slot free for the registers of the west pins.
set slots {}
set short [expr {[llength $level_rams] - ($columns - 1) * $per_column}]
for {set row 0} {$row < $per_column} {incr row} {
    for {set column [expr {$columns - 1}]} {$column >= 0} {incr column -1} {
        if {$column == 0 && $row >= $short} {
            continue
        }
        lappend slots [list $column $row]
    }
}

# Columns start on multiples of 0.432 um, which lie on the site grid and
# on M5's tracks. Heights step by whole SRAMs and gaps of a multiple of
# 0.048 um from the core edge, 2.16 um, which keeps the M4 pins on their
# 0.048 um tracks.
proc on_grid {um} {
    return [expr {round($um / 0.432) * 0.432}]
}

set cluster_ux $core_lx
foreach ram $level_rams slot $slots {
    lassign $slot column row
    set x [on_grid [expr {$core_lx + $column * ($ram_w + $channel)}]]
    set y [expr {$core_ly + $row * ($ram_h + $ram_gap)}]
    place_macro -macro_name [lindex $ram 1] -location [list $x $y] -orientation MY -exact
    [lindex $ram 2] setPlacementStatus FIRM
    set cluster_ux [expr {max($cluster_ux, $x + $ram_w)}]
    puts [format "level RAM  %-40s lane %s  column %d row %d  (%.3f, %.3f) MY" \
              [lindex $ram 1] [lindex $ram 0] $column $row $x $y]
}

# ----------------------------------------------------------------------
# Snapshot SRAM pair, north corners of the lanes
# ----------------------------------------------------------------------

set snap_rams [lsort [lmap inst [macros_of $::env(SNAP_RAM_MASTER)] {$inst getName}]]
if {[llength $snap_rams] != 2} {
    error "expected two $::env(SNAP_RAM_MASTER), found [llength $snap_rams]"
}
set snap_master [[[block] getDataBase] findMaster $::env(SNAP_RAM_MASTER)]
set snap_w [microns [$snap_master getWidth]]
set snap_h [microns [$snap_master getHeight]]

# The pair stands at the two north corners of the lane area, so the lane
# bands keep the full core height under the wide channel between them.
# Below the SRAMs in the middle of the pair the bands would lose a third of
# their height, and the context columns' horizontal wires then overflowed.
# The west one keeps a level SRAM channel clear of the cluster's pin edge.
set snap_y [expr {floor(($core_uy - $snap_h) / 0.048) * 0.048}]
set snap_west_x [on_grid [expr {$cluster_ux + $::env(SNAP_RAM_CHANNEL)}]]
set snap_east_x [expr {floor(($core_ux - $snap_w) / 0.432) * 0.432}]

# West one mirrored and east one upright, so both pin edges face the channel
place_macro -macro_name [lindex $snap_rams 0] -location [list $snap_west_x $snap_y] -orientation MY -exact
place_macro -macro_name [lindex $snap_rams 1] -location [list $snap_east_x $snap_y] -orientation R0 -exact
foreach name $snap_rams {
    [[block] findInst $name] setPlacementStatus FIRM
}
puts [format "snap RAM   %-40s (%.3f, %.3f) MY" [lindex $snap_rams 0] $snap_west_x $snap_y]
puts [format "snap RAM   %-40s (%.3f, %.3f) R0" [lindex $snap_rams 1] $snap_east_x $snap_y]

# ----------------------------------------------------------------------
# Channel mouths
# ----------------------------------------------------------------------

# Each channel between two SRAM columns gets a soft blockage at both
# ends, so the placer leaves the mouths to the wires that leave it.
set depth $::env(CHANNEL_MOUTH_DEPTH)
for {set column 0} {$column < $columns - 1} {incr column} {
    set west_x [on_grid [expr {$core_lx + $column * ($ram_w + $channel)}]]
    set east_x [on_grid [expr {$core_lx + ($column + 1) * ($ram_w + $channel)}]]
    set lx [expr {$west_x + $ram_w}]
    set stacked [expr {$column == 0 ? $short : $per_column}]
    set top [expr {$core_ly + $stacked * $ram_h + ($stacked - 1) * $ram_gap}]
    create_blockage -region [list $lx $core_ly $east_x [expr {$core_ly + $depth}]] -soft
    create_blockage -region [list $lx [expr {$top - $depth}] $east_x $top] -soft
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set tap_built 0.0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        set tap_built [expr {$tap_built + $tap_area}]
    }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set core_area [expr {$core_w * $core_h}]
set built [expr {($cell_area + $scan_area + $tap_built + $macro_area) / $core_area}]
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
foreach {key value} [list \
        die_width_um       $die_w \
        die_height_um      $die_h \
        core_width_um      $core_w \
        core_height_um     $core_h \
        cell_area_um2      $cell_area \
        flops_to_scan      $flops \
        scan_allowance_um2 $scan_area \
        tap_allowance_um2  $tap_allowance \
        tap_area_um2       $tap_built \
        macro_area_um2     $macro_area \
        utilization_pct    [expr {100 * $built}]] {
    set line [format "%-20s %12.3f" $key $value]
    puts $line
    puts $report $line
}
close $report

save_stage
