# ----------------------------------------------------------------------
# pins.tcl   Port placement by interface and edge
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set die [[block] getDieArea]
set die_w [microns [$die xMax]]
set die_h [microns [$die yMax]]

# ----------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------

set edges {
    left   {lvl_* desc_*}
    right  {res_*}
    top    {snap_*}
    bottom {ahb_* clk_fab rst_core_n rst_fab_n scan_* test_mode}
}

set clock_pin $::env(CLOCK_PIN)
set ports [dict create left {} right {} top {} bottom {}]
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_pin} {
        continue
    }
    set side ""
    foreach {edge patterns} $edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    if {$side eq ""} {
        error "port $name belongs to no edge"
    }
    dict lappend ports $side $name
}

# ----------------------------------------------------------------------
# Stretches of each edge
# ----------------------------------------------------------------------

proc macro_boxes {master_name} {
    set boxes {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] \
                                [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

# West: above the short SRAM column at the die edge, where the stream
# registers have room next to their pins
set west_top 0
foreach box [macro_boxes $::env(LEVEL_RAM_MASTER)] {
    lassign $box lx ly ux uy
    if {$lx < $::env(CORE_MARGIN) + 1} {
        set west_top [expr {max($west_top, $uy)}]
    }
}
set west_from [expr {$west_top + $::env(MACRO_ROWS_HALO_Y)}]
set_io_pin_constraint -pin_names [dict get $ports left] \
    -region left:[format %.3f $west_from]-[format %.3f $die_h]

# North: from the pin edge of the committed SRAM, the west one of the
# pair, which every snapshot beat is written to. Centred on the channel,
# the pins stood 50 um from that edge, and the placer pulled the port
# registers away from them toward the SRAM.
set snap_boxes [lsort -real -index 0 [macro_boxes $::env(SNAP_RAM_MASTER)]]
set snap_from [expr {[lindex $snap_boxes 0 2] + $::env(MACRO_ROWS_HALO_X)}]
set_io_pin_constraint -pin_names [dict get $ports top] \
    -region top:[format %.3f $snap_from]-[format %.3f [expr {$snap_from + $::env(SNAP_PIN_SPAN)}]]

set_io_pin_constraint -pin_names [dict get $ports right] -region right:*

# South: the fabric side at the south-west, just east of the level SRAM
# cluster; scan and the core reset along the whole edge
set cluster_ux 0
foreach box [macro_boxes $::env(LEVEL_RAM_MASTER)] {
    set cluster_ux [expr {max($cluster_ux, [lindex $box 2])}]
}
set fabric {}
set rest {}
foreach name [dict get $ports bottom] {
    if {[string match ahb_* $name] || $name in {clk_fab rst_fab_n}} {
        lappend fabric $name
    } else {
        lappend rest $name
    }
}
set_io_pin_constraint -pin_names $fabric \
    -region bottom:[format %.3f $cluster_ux]-[format %.3f [expr {$cluster_ux + $::env(FABRIC_PIN_SPAN)}]]
set_io_pin_constraint -pin_names $rest -region bottom:*

# ----------------------------------------------------------------------
# Clock and placement
# ----------------------------------------------------------------------

# The core clock arrives at the south-west corner from the chip's spine.
set clock_x [expr {$::env(CORE_MARGIN) + 1.0}]
place_pin -pin_name $clock_pin -layer $::env(IO_PLACER_V) -location [list $clock_x 0] \
    -force_to_die_boundary

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
    -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

dict for {side names} $ports {
    puts [format "%-7s %4d ports" $side [llength $names]]
}
save_stage
