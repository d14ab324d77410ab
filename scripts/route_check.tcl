# ----------------------------------------------------------------------
# route_check.tcl   Routed layout against the open-item list
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/../flow/corners.tcl

set ::env(LAYOUT_IN) $::env(LAYOUT_DB)
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)
set failures 0
proc check {name ok detail} {
    global failures
    puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

# Keys of signoff/pending; a miss listed there is reported and passes
set pending {}
set file [open $::env(PENDING)]
foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $file
proc listed {key} {
    return [expr {$key in $::pending}]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The timer lists input ports that drive nothing (reserved descriptor bits,
# AHB burst and protection) among unconstrained endpoints. They start no
# path, so they are counted apart; anything else listed fails.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops}
# Spare flops have their clock tied low by design, so their pins are
# unclocked; a pin counts as a spare's only if a tie cell drives it.
proc spare_tied {name} {
    if {![info exists ::env(SPARE_PREFIX)] || ![string match $::env(SPARE_PREFIX)* $name]} {
        return 0
    }
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set problems {}
set unused 0
set spares 0
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        continue
    }
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        incr unused
        continue
    }
    if {[spare_tied $name]} {
        incr spares
        continue
    }
    lappend problems $name
}
set file [open $reports/route_unconstrained.rpt w]
puts $file [string trim $text]
close $file
check constrained [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] == 0 ? "every endpoint constrained, every register clocked ($unused unused inputs[expr {$spares > 0 ? ", $spares tied spare pins" : ""}])" \
                                    : "[llength $problems] problems, such as [lindex $problems 0]"}]

# ----------------------------------------------------------------------
# Macros and supplies
# ----------------------------------------------------------------------

set bad_macros {}
set floating {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ([$inst getOrient] ni {R0 MY} || ![$inst isFixed])} {
        lappend bad_macros "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
check macros [expr {[llength $bad_macros] == 0}] \
    [expr {[llength $bad_macros] == 0 ? "every SRAM fixed at R0 or MY" : [lindex $bad_macros 0]}]
check supplies [expr {[llength $floating] == 0}] \
    [expr {[llength $floating] == 0 ? "every supply pin connected" : "[llength $floating] floating, such as [lindex $floating 0]"}]

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# A signal net with two or more pins and no wire is unrouted.
set unrouted {}
set nets 0
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
check routed [expr {[llength $unrouted] == 0}] \
    [expr {[llength $unrouted] == 0 ? "$nets nets routed" : "[llength $unrouted] of $nets nets unrouted, such as [lindex $unrouted 0]"}]

# The router's violations, from its report of the last iteration
set drc_file $::env(DRC_REPORT)
if {![file exists $drc_file]} {
    check router_drc 0 "no router report $drc_file"
} else {
    set file [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations == 0 || [listed route_drc]} {
        check router_drc 1 "$violations violations[expr {$violations > 0 ? ", listed as route_drc" : ""}]"
    } else {
        check router_drc 0 "$violations violations, not listed"
    }
}

# ----------------------------------------------------------------------
# Slack on the extracted routes
# ----------------------------------------------------------------------

read_extracted $reports/route_check.spef $::corner_names
# Slack as the timer prints it, in the libraries' unit (ps)
proc worst {path_delay} {
    with_output_to_variable text {report_worst_slack -$path_delay -digits 2}
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
        error "no worst slack in: $text"
    }
    return $slack
}
foreach {kind slack key} [list setup [worst max] route_setup hold [worst min] route_hold] {
    set text [format "worst %s slack %.1f ps" $kind $slack]
    if {$slack >= 0} {
        check $key 1 $text
    } elseif {[listed $key]} {
        check $key 1 "$text, listed"
    } else {
        check $key 0 "$text, not listed"
    }
}
report_checks -path_delay max -corner slow -group_path_count 10 > $reports/route_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $reports/route_hold.rpt

if {$failures > 0} {
    puts "FAIL route_check: $failures checks"
    exit 1
}
puts "PASS route_check"
