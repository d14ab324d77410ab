# ----------------------------------------------------------------------
# compare_port_slacks.tcl   Port group slacks of two constraint sets
# ----------------------------------------------------------------------
# tclsh compare_port_slacks.tcl LIMIT_PS LABEL PROJECT.tsv WRITTEN.tsv ...

set limit [lindex $argv 0]
set sets [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $sets] == 0 || [llength $sets] % 3 != 0} {
    puts stderr "usage: compare_port_slacks.tcl LIMIT_PS LABEL PROJECT.tsv WRITTEN.tsv ..."
    exit 2
}

# Rows of port_timing.tcl by group: {slack endpoint}, slack "none" where
# the group has no timed path
proc read_slacks {file} {
    if {![file exists $file]} {
        error "no slack table $file"
    }
    set in [open $file]
    if {[gets $in] ne [join {group direction ports slack_ps startpoint endpoint} \t]} {
        error "$file has no slack table header"
    }
    set rows [dict create]
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        lassign $fields group direction ports slack start end
        if {[llength $fields] != 6 || ![string is integer -strict $ports]
                || !($slack eq "none" || [string is double -strict $slack])} {
            error "unparsed line in $file: $line"
        }
        dict set rows $group [list $slack $end]
    }
    close $in
    if {[dict size $rows] == 0} {
        error "$file lists no port group"
    }
    return $rows
}

set failures 0
puts [format "%-12s %-14s %12s %12s %10s" set group project_ps written_ps diff_ps]
foreach {label project_file written_file} $sets {
    if {[catch {
        set project [read_slacks $project_file]
        set written [read_slacks $written_file]
    } message]} {
        puts "FAIL $label: $message"
        incr failures
        continue
    }
    foreach group [lsort -unique [concat [dict keys $project] [dict keys $written]]] {
        if {![dict exists $project $group] || ![dict exists $written $group]} {
            puts [format "%-12s %-14s  FAIL in one table only" $label $group]
            incr failures
            continue
        }
        set old [lindex [dict get $project $group] 0]
        set new [lindex [dict get $written $group] 0]
        if {$old eq "none" || $new eq "none"} {
            set verdict [expr {$old eq $new ? "" : "  FAIL timed in one only"}]
            puts [format "%-12s %-14s %12s %12s %10s%s" $label $group $old $new - $verdict]
            if {$verdict ne ""} {
                incr failures
            }
            continue
        }
        set diff [expr {$new - $old}]
        set verdict ""
        if {abs($diff) > $limit} {
            set verdict "  FAIL"
            incr failures
        }
        puts [format "%-12s %-14s %12.3f %12.3f %10.3f%s" $label $group $old $new $diff $verdict]
    }
}

if {$failures > 0} {
    puts "FAIL port slacks: $failures groups differ by more than $limit ps or were not compared"
    exit 1
}
puts "PASS port slacks: every group within $limit ps"
