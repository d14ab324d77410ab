# ----------------------------------------------------------------------
# displacement_report.tcl   Distance of each column flop from its site
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

set limit 1.0
if {[info exists ::env(DISPLACEMENT_LIMIT)]} {
    set limit $::env(DISPLACEMENT_LIMIT)
}

read_lefs
if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
} else {
    read_def $::env(LAYOUT_DEF)
}

# ----------------------------------------------------------------------
# Sites against the layout
# ----------------------------------------------------------------------

set sites [open $::env(COLUMN_SITES)]
set report [open $::env(REPORT_DIR)/displacement.rpt w]
puts $report [format "%-64s %10s %10s %10s %10s %8s" flop site_x site_y x y distance]

set count   0
set missing {}
set far     {}
set worst   0.0
set total   0.0
while {[gets $sites line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lassign [regexp -all -inline {\S+} $line] name site_x site_y
    incr count

    # A DEF reader may drop the escapes that the database names carry
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[block] findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
        lappend missing $name
        puts $report [format "%-64s %10.3f %10.3f %10s %10s %8s" $name $site_x $site_y - - missing]
        continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set distance [expr {hypot($x - $site_x, $y - $site_y)}]
    set worst [expr {max($worst, $distance)}]
    set total [expr {$total + $distance}]
    if {$distance > $limit} {
        lappend far [list $name $distance]
    }
    puts $report [format "%-64s %10.3f %10.3f %10.3f %10.3f %8.3f" $name $site_x $site_y $x $y $distance]
}
close $sites
close $report

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

if {$count == 0} {
    puts "FAIL displacement: no scripted flops in $::env(COLUMN_SITES)"
    exit 1
}
puts [format "scripted flops   %8d" $count]
puts [format "missing          %8d" [llength $missing]]
puts [format "beyond %.2f um    %8d" $limit [llength $far]]
puts [format "worst            %8.3f um" $worst]
puts [format "mean             %8.3f um" [expr {$total / max(1, $count - [llength $missing])}]]
foreach name [lrange $missing 0 19] {
    puts "  missing $name"
}
foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 19] {
    puts [format "  moved   %-64s %8.3f um" {*}$entry]
}

if {[llength $missing] > 0 || [llength $far] > 0} {
    puts "FAIL displacement"
    exit 1
}
puts "PASS displacement"
