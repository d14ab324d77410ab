# ----------------------------------------------------------------------
# column_summary.tcl   Displacement of the scripted flops by column
# ----------------------------------------------------------------------
# tclsh column_summary.tcl DISPLACEMENT.rpt COLUMN_SITES OUT LIMIT_UM
# COLUMN_GROUPS comes from the environment, as for the placement script.

lassign $argv report_file sites_file out_file limit
if {![string is double -strict $limit]} {
    puts stderr "usage: column_summary.tcl DISPLACEMENT.rpt COLUMN_SITES OUT LIMIT_UM"
    exit 2
}

# A column is one register of a lane, found by the patterns of the
# placement script, which capture the lane, the register and the bit.
proc column_of {name} {
    set name [string map {\\ ""} $name]
    foreach group $::env(COLUMN_GROUPS) {
        lassign $group label height
        foreach member [lrange $group 2 end] {
            set matches [regexp -inline [lindex $member 0] $name]
            if {[llength $matches] > 0} {
                return [list [lindex $matches 1] $label [lindex $matches 2]]
            }
        }
    }
    error "flop $name is in no column group"
}

set in [open $sites_file]
set scripted 0
while {[gets $in line] >= 0} {
    if {[string trim $line] ne ""} {
        incr scripted
    }
}
close $in

set in [open $report_file]
set header [regexp -all -inline {\S+} [gets $in]]
if {$header ne {flop site_x site_y x y distance}} {
    error "$report_file has no displacement table header"
}
set flops   [dict create]
set worsts  [dict create]
set count   0
set missing 0
set far     0
set worst   0.0
set total   0.0
while {[gets $in line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0} {
        continue
    }
    lassign $fields name site_x site_y x y distance
    if {[llength $fields] != 6 || ![string is double -strict $site_x] || ![string is double -strict $site_y]} {
        error "unparsed line in $report_file: $line"
    }
    set key [column_of $name]
    incr count
    if {$distance eq "missing"} {
        incr missing
        set distance Inf
    } elseif {![string is double -strict $distance]} {
        error "unparsed line in $report_file: $line"
    } else {
        set worst [expr {max($worst, $distance)}]
        set total [expr {$total + $distance}]
        if {$distance > $limit} {
            incr far
        }
    }
    dict incr flops $key
    if {![dict exists $worsts $key] || $distance > [dict get $worsts $key]} {
        dict set worsts $key $distance
    }
}
close $in

if {$count == 0} {
    error "$report_file lists no flop"
}
if {$count != $scripted} {
    error "$report_file lists $count flops, $sites_file $scripted"
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set out [open $out_file w]
puts $out "# blackcap_re column displacement, summarized by scripts/column_summary.tcl (make views)"
puts $out "# from the routed database's report of scripts/displacement_report.tcl, one line a flop."
puts $out "# Flops are placed by flow/columns.tcl and may sit at most $limit um from their sites."
puts $out [format "# %d flops in %d columns, %d missing, %d beyond %.2f um, worst %.3f um, mean %.3f um" \
    $count [dict size $flops] $missing $far $limit $worst [expr {$total / max(1, $count - $missing)}]]
puts $out [format "%-5s %-9s %-8s %6s %10s" lane group column flops worst_um]
foreach key [lsort -dictionary [dict keys $flops]] {
    lassign $key lane label column
    set worst_text [dict get $worsts $key]
    if {$worst_text ne "Inf"} {
        set worst_text [format %.3f $worst_text]
    } else {
        set worst_text missing
    }
    puts $out [format "%-5s %-9s %-8s %6d %10s" $lane $label $column [dict get $flops $key] $worst_text]
}
close $out

if {$missing > 0 || $far > 0} {
    puts "FAIL column displacement: $missing flops missing and $far beyond $limit um (see $out_file)"
    exit 1
}
puts [format "PASS column displacement: %d flops in %d columns, worst %.3f um" $count [dict size $flops] $worst]
