# ----------------------------------------------------------------------
# eco_final.tcl   Fill, supplies and outputs of the ECO layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set reports $::env(REPORT_DIR)
set prefix  $::env(ECO_PREFIX)
set db      [[block] getDataBase]

# ----------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------

# Release 1.0's fillers go back under their own names wherever no new
# cell stands on them, and the gaps left beside new cells get new ones.
set occupied [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {row spans} $occupied {
    dict set occupied $row [lsort -integer -index 0 $spans]
}

# First span that ends past x, by bisection
proc overlaps {spans x_min x_max} {
    set low 0
    set high [llength $spans]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $spans $middle 1] <= $x_min} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    for {set index [expr {max(0, $low - 1)}]} {$index < [llength $spans]} {incr index} {
        lassign [lindex $spans $index] span_min span_max
        if {$span_min >= $x_max} {
            return 0
        }
        if {$span_max > $x_min && $span_min < $x_max} {
            return 1
        }
    }
    return 0
}

set restored 0
set dropped 0
set file [open $reports/eco_fillers.txt]
set removed [open $reports/eco_fillers_removed.txt w]
foreach line [split [read $file] \n] {
    if {$line eq ""} {
        continue
    }
    lassign $line name master_name x y orient
    set master [$db findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    if {[dict exists $occupied $y] && [overlaps [dict get $occupied $y] $x $x_max]} {
        puts $removed [list $name removed "filler under a new cell"]
        incr dropped
        continue
    }
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
close $removed
puts "$restored fillers restored, $dropped left out under new cells"

filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

set floating {}
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins unconnected, such as [lindex $floating 0]"
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

save_stage
set out [file dirname $::env(LAYOUT_OUT)]
write_def     $out/final.def
write_verilog $out/final.v
write_abstract_lef $out/$::env(DESIGN_NAME).lef
