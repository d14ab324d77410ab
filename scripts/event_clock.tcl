# ----------------------------------------------------------------------
# event_clock.tcl   Clock arrival of event flops against their ports
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
read_libraries
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_models
set_propagated_clock [all_clocks]
read_extracted $::env(REPORT_DIR)/event_clock.spef

# Each pair names an event flop and the input port whose registers set the
# spread that its clock must arrive in
set pairs $::env(EVENT_FLOPS)
set clock $::env(CLOCK_PIN)
set head "($clock ^) r "

proc late_arrival {pin} {
    global head
    with_output_to_variable text {report_arrival $pin}
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

# Clock pin of every register, by instance
set clock_pins [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Registers that a port reaches through gates alone, walked on the
# database's nets and stopped at registers and SRAMs
proc port_registers {port} {
    global clock_pins
    set found {}
    set seen [dict create]
    set nets [list [[[block] findBTerm $port] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set name [plain_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            if {[dict exists $clock_pins $name]} {
                lappend found $name
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match *ICG* [[$inst getMaster] getName]]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

set failures 0
set file [open $::env(REPORT_DIR)/event_clock.rpt w]
puts $file "$clock at corner $::env(CORNER), extracted routes"

foreach {flop port} $pairs {
    set cells [get_cells -quiet $flop]
    if {[llength $cells] != 1} {
        puts $file "FAIL $flop: [llength $cells] cells match"
        incr failures
        continue
    }
    set flop_name [get_full_name $cells]

    # Registers that the port reaches within the cycle, the flop aside
    set arrivals {}
    foreach name [port_registers $port] {
        if {$name eq $flop_name} {
            continue
        }
        set late [late_arrival [dict get $clock_pins $name]]
        if {$late ne ""} {
            lappend arrivals $late
        }
    }
    set late ""
    if {[dict exists $clock_pins $flop_name]} {
        set late [late_arrival [dict get $clock_pins $flop_name]]
    }
    if {[llength $arrivals] == 0 || $late eq ""} {
        puts $file "FAIL $flop_name: no clock arrival, or no register of $port"
        incr failures
        continue
    }
    set arrivals [lsort -real $arrivals]
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set inside [expr {$late >= $low && $late <= $high}]
    puts $file [format "%-4s %-36s %7.1f ps  %s: %d registers, %.1f to %.1f ps" \
                    [expr {$inside ? "PASS" : "FAIL"}] $flop_name $late $port [llength $arrivals] $low $high]
    if {!$inside} {
        incr failures
    }
}
close $file

puts [string trim [read [open $::env(REPORT_DIR)/event_clock.rpt]]]
if {$failures} {
    exit 1
}
