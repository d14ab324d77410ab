# ----------------------------------------------------------------------
# clock_report.tcl   Insertion delay and skew of clk_core
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
read_libraries
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_def $::env(LAYOUT_DEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_models
set_propagated_clock [all_clocks]

# A routed layout is read with its extracted parasitics, from a SPEF or
# from its own wires; a placed one is estimated, with clock wires priced
# on the layer of the tree.
if {[info exists ::env(LAYOUT_SPEF)]} {
    read_spef $::env(LAYOUT_SPEF)
    set source "parasitics of [file tail $::env(LAYOUT_SPEF)]"
} elseif {[info exists ::env(LAYOUT_DB)] && [info exists ::env(LAYOUT_ROUTED)]} {
    read_extracted $::env(REPORT_DIR)/clock_report.spef
    set source "extracted routes"
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set source "placement estimate"
}

set clock   $::env(CLOCK_PIN)
set reports $::env(REPORT_DIR)

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
set registers [llength $sinks]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
                lappend sinks [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            }
        }
    }
}
set memories [expr {[llength $sinks] - $registers}]

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Late rising arrival of the clock at each sink, OCV derate included.
# A sink that the clock does not reach counts as a failure.
set latest ""
set earliest ""
set unclocked {}
set head "($clock ^) r "
foreach pin $sinks {
    with_output_to_variable text {report_arrival $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
        set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
        set earliest [list $late [get_full_name $pin]]
    }
}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit      $::env(CLOCK_SKEW_LIMIT)
set failures 0

set file [open $reports/clock_report.rpt w]
puts $file "$clock at corner $::env(CORNER), $source"
puts $file [format "%-12s %6d" registers $registers]
puts $file [format "%-12s %6d" memories $memories]
puts $file [format "%-12s %6d" unclocked [llength $unclocked]]
if {[llength $unclocked] > 0 || $latest eq ""} {
    incr failures
    foreach pin [lrange $unclocked 0 9] {
        puts $file "  unclocked $pin"
    }
} else {
    set insertion [lindex $latest 0]
    set skew [expr {$insertion - [lindex $earliest 0]}]
    puts $file [format "%-12s %8.1f ps  limit %5.1f  %s" insertion $insertion $insertion_limit [lindex $latest 1]]
    puts $file [format "%-12s %8.1f ps  limit %5.1f  earliest %.1f ps at %s" skew $skew $skew_limit \
                    [lindex $earliest 0] [lindex $earliest 1]]
    if {$insertion > $insertion_limit} {
        incr failures
    }
    if {$skew > $skew_limit} {
        incr failures
    }
}
puts $file [expr {$failures ? "FAIL" : "PASS"}]
close $file

puts [string trim [read [open $reports/clock_report.rpt]]]
if {$failures} {
    exit 1
}
