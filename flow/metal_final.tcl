# ----------------------------------------------------------------------
# metal_final.tcl   Timing and outputs of the metal ECO layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------

read_extracted $reports/metal_final.spef $::corner_names
set out [open $reports/metal_timing.rpt w]
puts $out "reference of the port budgets: $::core_edge"
close $out
report_worst_slack -max >> $reports/metal_timing.rpt
report_worst_slack -min >> $reports/metal_timing.rpt
report_tns             >> $reports/metal_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 >> $reports/metal_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $reports/metal_timing.rpt

# Paths through the spares of the change
set used {}
set file [open $reports/metal_used_spares.txt]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend used [lindex $line 0]
    }
}
close $file
foreach name $used {
    set pins [get_pins $name/*]
    report_checks -path_delay max -corner slow -through $pins >> $reports/metal_timing.rpt
    report_checks -path_delay min -corner fast -through $pins >> $reports/metal_timing.rpt
}
puts [exec grep -E "^(reference|worst|tns)" $reports/metal_timing.rpt]

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

save_stage
set out [file dirname $::env(LAYOUT_OUT)]
write_def     $out/final.def
write_verilog $out/final.v
write_abstract_lef $out/$::env(DESIGN_NAME).lef
