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

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

save_stage
set out [file dirname $::env(LAYOUT_OUT)]
write_def     $out/final.def
write_verilog $out/final.v
write_abstract_lef $out/$::env(DESIGN_NAME).lef
