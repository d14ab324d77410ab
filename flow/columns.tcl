# ----------------------------------------------------------------------
# columns.tcl   Bit-sliced columns of context and accumulator flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set row_height 0.27

# ----------------------------------------------------------------------
# Flops by lane, group, column and bit
# ----------------------------------------------------------------------

# A member pattern captures the lane, the column and the bit, or only the
# lane and the column for a one-bit register. Its offset places the bits
# within the column, so that registers of one adder stack in carry order.
set columns [dict create]
set heights [dict create]
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
        continue
    }
    set name [plain_name $inst]
    foreach group $::env(COLUMN_GROUPS) {
        lassign $group label height
        dict set heights $label $height
        foreach member [lrange $group 2 end] {
            lassign $member pattern offset
            set matches [regexp -inline $pattern $name]
            if {[llength $matches] == 0} {
                continue
            }
            lassign $matches -> lane key bit
            if {$bit eq ""} {
                set bit 0
            }
            set bit [expr {$bit + $offset}]
            if {$bit >= $height} {
                error "$name lands on bit $bit of a $height-bit $label column"
            }
            dict set columns $lane $label $key $bit $inst
        }
    }
}

if {[dict size $columns] != $::env(LANES)} {
    error "columns found in [dict size $columns] lanes, expected $::env(LANES)"
}

# ----------------------------------------------------------------------
# Lane bands
# ----------------------------------------------------------------------

# The bands share the core height, lane 0 in the south, and the width
# east of the level SRAM cluster. The snapshot SRAMs stand at the north
# corners, and the columns keep to the channel between them.
set core [[block] getCoreArea]
set band_lx [microns [$core xMin]]
set band_ux [microns [$core xMax]]
set band_ly [microns [$core yMin]]
set band_uy [microns [$core yMax]]
set channel_lx $band_ux
set channel_ux $band_lx
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq $::env(LEVEL_RAM_MASTER)} {
        set band_lx [expr {max($band_lx, [microns [$box xMax]] + $::env(MACRO_ROWS_HALO_X))}]
    } elseif {$master eq $::env(SNAP_RAM_MASTER)} {
        set channel_lx [expr {min($channel_lx, [microns [$box xMax]])}]
        set channel_ux [expr {max($channel_ux, [microns [$box xMin]])}]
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
# bit 0 at the bottom, at x. A bit that synthesis removed leaves its site
# empty. The flops are fixed and kept from repair, because a larger size
# would no longer fit the column pitch.
proc place_column {bits height x y0} {
    global sites taken holes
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
        dict lappend taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        lappend sites [format "%s %.3f %.3f %s" [$inst getName] [microns $x] [microns $y] $orient]
    }
}

proc column_width {bits} {
    set width 0
    foreach inst [dict values $bits] {
        set width [expr {max($width, [[$inst getMaster] getWidth])}]
    }
    return $width
}

# First x from x0 at which every column of a stack fits; a stack is a list
# of {bits height y0} that share one x
proc stack_x {x0 stack} {
    set x $x0
    set limit [[[block] getCoreArea] xMax]
    while 1 {
        if {$x > $limit} {
            error "no room for a column stack east of [microns $x0] um"
        }
        set fits 1
        foreach column $stack {
            lassign $column bits height y0
            if {![column_fits $x [column_width $bits] $y0 $height]} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $x
        }
        incr x [dbu 0.054]
    }
}

# ----------------------------------------------------------------------
# Context block layout
# ----------------------------------------------------------------------

# A word of the set is a run of ten neighbouring columns, slot 0 in the
# west. Context c takes context c + 10 on every transfer step, so the words
# form a loop, which starts and ends under the snapshot channel. Words 0 up
# run west on the lower tier, turn up at the west end and come back east on
# the upper tier, go on east past the middle, and turn down at the east end
# to run west on the lower tier to the last word, beside word 0. Every step
# then crosses one word or one tier, the head and tail words lie under the
# load and store buses, and each array keeps its contexts in one patch.
# Ordering by slot would put c and c + 10 side by side, but it spreads every
# array over the block, and the read multiplexers then need far more tracks
# than the chain saves.
#
# Returns {tier offset}, the offset of the word's slot 0 from the middle in
# columns.
proc word_site {word words size} {
    set reach [expr {($words + 3) / 4}]
    set east_upper [expr {($words - 2 * $reach) / 2}]
    if {$word < $reach} {
        return [list 0 [expr {-($word + 1) * $size}]]
    }
    if {$word < 2 * $reach} {
        return [list 1 [expr {-(2 * $reach - $word) * $size}]]
    }
    if {$word < 2 * $reach + $east_upper} {
        return [list 1 [expr {($word - 2 * $reach) * $size}]]
    }
    return [list 0 [expr {($words - 1 - $word) * $size}]]
}

set sites {}
set holes 0
set tiers 2
set pitch $::env(COLUMN_PITCH)
set word_size $::env(COLUMN_WORD)
set context_bits [dict get $heights context]

# The block, accumulators included, is centred on the channel between the
# snapshot SRAMs, where the load and store buses come down. The top lane's
# block must fit between the two SRAMs.
set accumulators [expr {[llength $::env(COLUMN_GROUPS)] - 1}]
set middle_x [expr {($channel_lx + $channel_ux - ($accumulators + 1) * $::env(COLUMN_PITCH)) / 2}]

for {set lane 0} {$lane < $::env(LANES)} {incr lane} {
    if {![dict exists $columns $lane context]} {
        error "no context columns in lane $lane"
    }
    set groups [dict get $columns $lane]
    set lane_ly [expr {$band_ly + $lane * $band_h}]

    # Tiers spread evenly over the band height
    set gap [expr {($band_h - $tiers * $context_bits * $row_height) / ($tiers + 1)}]
    if {$gap < 2 * $row_height} {
        error "lane band of [format %.2f $band_h] um has no room for $tiers tiers of $context_bits rows"
    }
    set tier_y {}
    for {set tier 0} {$tier < $tiers} {incr tier} {
        lappend tier_y [snap_to_row [expr {$lane_ly + $gap * ($tier + 1) + $tier * $context_bits * $row_height}]]
    }

    # Stacks of columns by offset from the middle
    set contexts [dict get $groups context]
    set words [expr {[tcl::mathfunc::max {*}[dict keys $contexts]] / $word_size + 1}]
    set stacks [dict create]
    dict for {context bits} $contexts {
        lassign [word_site [expr {$context / $word_size}] $words $word_size] tier offset
        set offset [expr {$offset + $context % $word_size}]
        dict lappend stacks $offset [list $bits $context_bits [lindex $tier_y $tier]]
    }

    # West to east; a tap in the way pushes the stack and all east of it
    set offsets [lsort -integer [dict keys $stacks]]
    set x [snap_to_site [expr {$middle_x + [lindex $offsets 0] * $pitch}]]
    set previous [lindex $offsets 0]
    foreach offset $offsets {
        set nominal [snap_to_site [expr {$middle_x + $offset * $pitch}]]
        set x [stack_x [expr {max($nominal, $x + ($offset - $previous) * [dbu $pitch])}] [dict get $stacks $offset]]
        foreach column [dict get $stacks $offset] {
            lassign $column bits height y0
            place_column $bits $height $x $y0
        }
        set previous $offset
    }
    set x [expr {$x + [dbu $pitch]}]

    # Accumulators east of the context block, each column centred in the band
    foreach group [lrange $::env(COLUMN_GROUPS) 1 end] {
        set label [lindex $group 0]
        set height [dict get $heights $label]
        if {![dict exists $groups $label]} {
            error "no $label columns in lane $lane"
        }
        foreach key [lsort -dictionary [dict keys [dict get $groups $label]]] {
            set bits [dict get $groups $label $key]
            set y0 [snap_to_row [expr {$lane_ly + ($band_h - $height * $row_height) / 2}]]
            set x [stack_x $x [list [list $bits $height $y0]]]
            place_column $bits $height $x $y0
            set x [expr {$x + [dbu $pitch]}]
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
