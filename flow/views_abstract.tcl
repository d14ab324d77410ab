# ----------------------------------------------------------------------
# views_abstract.tcl   LEF abstract and netlists of the routed block
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_lefs
read_db $::env(LAYOUT_DB)

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# ----------------------------------------------------------------------
# Pins by side
# ----------------------------------------------------------------------

set die [[block] getDieArea]
set sides [dict create]
set supply_boxes [dict create]
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $boxes] == 0} {
        error "port $name has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_boxes $name $boxes
        continue
    }
    lassign [lindex $boxes 0] layer lx ly ux uy
    if {$lx == [$die xMin]} {
        set side west
    } elseif {$ux == [$die xMax]} {
        set side east
    } elseif {$ly == [$die yMin]} {
        set side south
    } elseif {$uy == [$die yMax]} {
        set side north
    } else {
        error "pin $name does not touch the die edge"
    }
    dict lappend sides "$side $layer" $name
}

# The grid's M9 straps are the block's supply pins, so both rails must
# reach the abstract with every strap.
foreach rail {VDD VSS} {
    if {![dict exists $supply_boxes $rail]} {
        error "the database has no $rail port with pin shapes"
    }
    foreach box [dict get $supply_boxes $rail] {
        if {[lindex $box 0] ne $::env(SUPPLY_PIN_LAYER)} {
            error "$rail has a pin shape on [lindex $box 0], not on $::env(SUPPLY_PIN_LAYER)"
        }
    }
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# The writer closes every layer in use over the whole die. Only the
# layers of ABSTRACT_CLOSED_LAYERS stay closed: the supply pin layer must
# stay open for the top to reach the pins, and implant layers are no
# concern of the top's router.
set raw $views/$design.lef.raw
write_abstract_lef -bloat_occupied_layers $raw

set closed $::env(ABSTRACT_CLOSED_LAYERS)
set in [open $raw]
set lines [split [read $in] \n]
close $in
file delete $raw

set body {}
set obstructed [dict create]
set in_obs 0
set keep 1
foreach line $lines {
    if {[string match "# generated-by:*" $line]} {
        continue
    }
    if {[string trim $line] eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && [string trim $line] eq "END"} {
        set in_obs 0
        set keep 1
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set keep [expr {$layer in $closed}]
        dict set obstructed $layer $keep
    }
    if {$keep} {
        lappend body $line
    }
}
foreach layer $closed {
    if {![dict exists $obstructed $layer] || ![dict get $obstructed $layer]} {
        error "the abstract writer closed no $layer"
    }
}

# The writer must have kept each rail with all of its straps.
set text [join $body \n]
if {[string first "generated-by" $text] >= 0} {
    error "the abstract still holds the writer's own stamp"
}
foreach rail {VDD VSS} {
    if {![regexp "\n  PIN $rail\n(.*?)\n  END $rail\n" $text -> pin]} {
        error "the abstract has no supply pin $rail"
    }
    set shapes [regexp -all -line {^\s*RECT\s} $pin]
    set want [llength [dict get $supply_boxes $rail]]
    if {$shapes != $want || ![string match "*LAYER $::env(SUPPLY_PIN_LAYER) ;*" $pin]} {
        error "the abstract gives $rail $shapes shapes, the database $want on $::env(SUPPLY_PIN_LAYER)"
    }
}

set out [open $views/$design.lef w]
puts $out "# $design.lef   Abstract of the routed $design"
puts $out "# Written by flow/views_abstract.tcl (make views) from the routed database."
puts $out "#"
puts $out [format "# %-6s %-5s %5s" side layer pins]
foreach key [lsort [dict keys $sides]] {
    lassign $key side layer
    puts $out [format "# %-6s %-5s %5d" $side $layer [llength [dict get $sides $key]]]
}
puts $out "#"
puts $out "# VDD and VSS have [llength [dict get $supply_boxes VDD]] and [llength [dict get $supply_boxes VSS]] straps on $::env(SUPPLY_PIN_LAYER)."
puts $out "# Obstructions close [join $closed {, }] over the whole die."
puts -nonewline $out $text
close $out

foreach key [lsort [dict keys $sides]] {
    puts [format "pins %-6s %-4s %4d" {*}$key [llength [dict get $sides $key]]]
}
puts "abstract written to $views/$design.lef"
