# ----------------------------------------------------------------------
# final.tcl   Fill, supply connection and hand-off views
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Every cell and macro on both rails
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

# A netlist reader keeps cells and wires in one name space, so no cell
# may carry the name of a net.
set nets [dict create]
foreach net [[block] getNets] {
    dict set nets [$net getName] 1
}
set clashes {}
foreach inst [[block] getInsts] {
    if {[dict exists $nets [$inst getName]]} {
        lappend clashes [$inst getName]
    }
}
if {[llength $clashes] > 0} {
    error "[llength $clashes] cells named like a net, such as [lindex $clashes 0]"
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

save_stage
set out [file dirname $::env(LAYOUT_OUT)]
write_def     $out/final.def
write_verilog $out/final.v
write_abstract_lef $out/$::env(DESIGN_NAME).lef
