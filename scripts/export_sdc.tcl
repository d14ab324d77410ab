# ----------------------------------------------------------------------
# export_sdc.tcl   Mode constraints with port delays as numbers
# ----------------------------------------------------------------------
# tclsh export_sdc.tcl MODE.sdc SETUP_CORNER ARRIVALS HOLD_CORNER ARRIVALS OUT.sdc

lassign $argv source_sdc setup_corner setup_arrivals hold_corner hold_arrivals out_sdc
if {$out_sdc eq ""} {
    puts stderr "usage: export_sdc.tcl MODE.sdc SETUP_CORNER ARRIVALS HOLD_CORNER ARRIVALS OUT.sdc"
    exit 2
}
set corners [dict create max $setup_corner min $hold_corner]

# ----------------------------------------------------------------------
# Clock arrivals measured on the routed block
# ----------------------------------------------------------------------

# Rows of port_timing.tcl: call command clock side port delay reference
# arrival basis, -max rows from the setup corner and -min rows from the
# hold one
proc read_arrivals {file side corner} {
    global arrivals references
    set in [open $file]
    set header [gets $in]
    if {$header ne [join {call command clock side port delay_ps reference arrival_ps basis} \t]} {
        error "$file has no arrival table header"
    }
    set count 0
    while {[gets $in line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 9 || ![string is integer -strict [lindex $fields 0]]
                || ![string is double -strict [lindex $fields 7]]
                || [lindex $fields 8] ni {register path untimed}} {
            error "unparsed line in $file: $line"
        }
        lassign $fields call command clock row_side port delay reference arrival basis
        if {$row_side ne $side} {
            error "$file holds a $row_side row, only $side is expected: $line"
        }
        dict lappend arrivals $side,$call [list $command $clock $port $delay $arrival $basis]
        dict set references $clock $corner $reference
        incr count
    }
    close $in
    if {$count == 0} {
        error "$file lists no port delay"
    }
}

set arrivals   [dict create]
set references [dict create]
read_arrivals $setup_arrivals max $setup_corner
read_arrivals $hold_arrivals min $hold_corner

# ----------------------------------------------------------------------
# Constraint reader
# ----------------------------------------------------------------------

# The SDC is run in an interpreter of its own in which every constraint
# is recorded instead of applied, and object queries return their own
# text, so that ports and cells are written as the SDC names them.
set reader [interp create]
set objects [dict create]
set calls {}
set current_line 0

proc word {text} {
    global objects
    if {[dict exists $objects $text] || [regexp {^[A-Za-z0-9_.*/:+-]+$} $text]} {
        return $text
    }
    if {![info complete $text] || [string first "\}" $text] >= 0 || [string first "\{" $text] >= 0} {
        error "cannot write the word '$text'"
    }
    return "{$text}"
}

proc query {name args} {
    global objects
    set text "\[[join [lmap arg [linsert $args 0 $name] {word $arg}] { }]\]"
    dict set objects $text 1
    return $text
}

proc constraint {name args} {
    global calls current_line
    lappend calls [list $current_line $name $args]
    return ""
}

# The port budget procedure gives a reference register, which the
# arrival tables stand in for.
proc mean_arrival {clock} {
    return [list -clock $clock -reference_pin @reference]
}

proc source_file {file} {
    if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
        return ""
    }
    error "the SDC sources $file, which is not read here"
}

foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
              all_inputs all_outputs all_clocks all_registers current_design} {
    interp alias $reader $name {} query $name
}
foreach name {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
              set_clock_transition set_propagated_clock set_clock_groups set_case_analysis
              set_timing_derate set_driving_cell set_input_transition set_load
              set_max_transition set_max_capacitance set_max_fanout set_input_delay
              set_output_delay set_max_delay set_min_delay set_false_path
              set_multicycle_path set_disable_timing} {
    interp alias $reader $name {} constraint $name
}
interp alias $reader at_mean_arrival {} mean_arrival
interp alias $reader source {} source_file

# Commands with the text between them, each with its first line
set in [open $source_sdc]
set lines [split [read $in] \n]
close $in
if {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
set chunks {}
set text {}
set command ""
set number 0
foreach line $lines {
    incr number
    if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
        lappend text $line
        continue
    }
    if {$command eq ""} {
        set first $number
    }
    append command $line \n
    if {[info complete $command] && ![regexp {(^|[^\\])(\\\\)*\\$} $line]} {
        lappend chunks [list $text $first $command]
        set text {}
        set command ""
    }
}
if {$command ne ""} {
    error "$source_sdc ends inside a command"
}
set tail $text

foreach chunk $chunks {
    lassign $chunk text first command
    set current_line $first
    if {[catch {$reader eval $command} message]} {
        error "[file tail $source_sdc]:$first: $message"
    }
}

# ----------------------------------------------------------------------
# Constraints as numbers
# ----------------------------------------------------------------------

set used [dict create]

proc delay_lines {name arguments index} {
    global arrivals used corners
    set clock ""
    set sides {max min}
    set flags {}
    set values {}
    set referenced 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set arg [lindex $arguments $i]
        switch -- $arg {
            -clock         { set clock [lindex $arguments [incr i]] }
            -reference_pin { incr i; set referenced 1 }
            -max           { set sides max }
            -min           { set sides min }
            -clock_fall    -
            -add_delay     { lappend flags $arg }
            default {
                if {[string match -* $arg]} {
                    error "port delay option $arg is not handled"
                }
                lappend values $arg
            }
        }
    }
    lassign $values delay target
    if {[llength $values] != 2 || ![string is double -strict $delay]} {
        error "$name [join $arguments] has no delay and target"
    }
    if {!$referenced} {
        return [list [join [lmap arg [linsert $arguments 0 $name] {word $arg}] { }]]
    }

    set result {}
    foreach side $sides {
        if {![dict exists $arrivals $side,$index]} {
            error "no $side arrivals for $name number $index ($target)"
        }
        set by_value [dict create]
        foreach row [dict get $arrivals $side,$index] {
            lassign $row command row_clock port row_delay arrival basis
            if {$command ne $name || $row_clock ne $clock || $row_delay != $delay} {
                error "$name number $index ($clock $delay) is measured as $command ($row_clock $row_delay)"
            }
            if {$name eq "set_input_delay"} {
                set value [format %.2f [expr {$delay + $arrival}]]
            } else {
                set value [format %.2f [expr {$delay - $arrival}]]
            }
            dict lappend by_value [list $value $basis] [list $port $arrival]
        }
        dict set used $side,$index 1
        set corner [dict get $corners $side]
        dict for {key ports} $by_value {
            lassign $key value basis
            set arrival [format %.2f [lindex $ports 0 1]]
            if {[dict size $by_value] == 1} {
                set objects $target
            } else {
                set objects [port_list [lsort -dictionary [lmap entry $ports {lindex $entry 0}]]]
            }
            set note [expr {$basis eq "untimed" ? ", no timed path" : ""}]
            lappend result "# $clock at $arrival ps ($corner)$note"
            lappend result [join [list $name -clock $clock {*}$flags -$side $value $objects] { }]
        }
    }
    return $result
}

# Explicit port lists, broken into lines of about 100 characters
proc port_list {ports} {
    set lines {}
    set line ""
    foreach port $ports {
        if {[string length $line] + [string length $port] > 90} {
            lappend lines $line
            set line ""
        }
        append line [expr {$line eq "" ? "" : " "}] $port
    }
    lappend lines $line
    return "\[get_ports \{[join $lines " \\\n    "]\}\]"
}

# ----------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------

set mode [file rootname [file tail $source_sdc]]
set rule [string repeat - 70]

# The source's own banner gives way to one of this file, and the notes
# that follow it stay at the top.
set first_text [lindex $chunks 0 0]
set rules 0
set notes {}
set rest $first_text
if {[regexp {^# -+$} [lindex $first_text 0]]} {
    while {[llength $rest] > 0} {
        set line [lindex $rest 0]
        set rest [lrange $rest 1 end]
        if {[regexp {^# -+$} $line] && [incr rules] == 2} {
            break
        }
    }
    while {[llength $rest] > 0 && [string match "#*" [lindex $rest 0]]} {
        lappend notes [lindex $rest 0]
        set rest [lrange $rest 1 end]
    }
}
lset chunks 0 0 $rest

set output {}
lappend output "# $rule"
lappend output "# [file tail $out_sdc]   $mode mode constraints, port delays as numbers"
lappend output "# $rule"
lappend output {*}$notes
lappend output "# Written by scripts/export_sdc.tcl (make views) from constraints/$mode.sdc"
lappend output "# and the clock arrivals of the routed block."
lappend output \
    "" \
    "# Port delays count from an ideal clock edge at the port. Each holds the" \
    "# clock arrival that it stands for, which is taken from the routed block" \
    "# with its extracted wires at the reference register, the one whose clock" \
    "# arrives nearest the mean of the registers:" \
    "#"
dict for {clock by_corner} $references {
    dict for {corner reference} $by_corner {
        lappend output [format "#   %-9s %-3s %s" $clock $corner $reference]
    }
}
lappend output \
    "#" \
    "# Inputs count from its late arrival at $setup_corner (-max) and its early arrival at" \
    "# $hold_corner (-min). Outputs count from its capture arrival, early at $setup_corner and late" \
    "# at $hold_corner, corrected by the clock path that it shares with the register that" \
    "# launches the port, so the arrival differs between ports. An output with" \
    "# no timed path gets the reference register's own capture arrival. Setup" \
    "# at $setup_corner and hold at $hold_corner then come out as with constraints/$mode.sdc. The" \
    "# arrival of each delay stands above it."

set index 0
foreach chunk $chunks {
    lassign $chunk text first command
    foreach line $text {
        lappend output $line
    }
    foreach call $calls {
        lassign $call line name arguments
        if {$line != $first} {
            continue
        }
        if {$name in {set_input_delay set_output_delay}} {
            incr index
            lappend output {*}[delay_lines $name $arguments $index]
        } else {
            lappend output [join [lmap arg [linsert $arguments 0 $name] {word $arg}] { }]
        }
    }
}
foreach line $tail {
    lappend output $line
}
lappend output \
    "" \
    "# $rule" \
    "# Clock tree" \
    "# $rule" \
    "" \
    "# The port delays count from an ideal edge at the port, and the clocks" \
    "# reach the registers through the routed tree." \
    "set_propagated_clock \[all_clocks\]"

# Runs of blank lines, left where a command wrote nothing, become one.
set cleaned {}
set blank 0
foreach line $output {
    if {$line eq "" && $blank} {
        continue
    }
    set blank [expr {$line eq ""}]
    lappend cleaned $line
}

# Every measured delay must have been written.
foreach key [dict keys $arrivals] {
    if {![dict exists $used $key]} {
        error "arrivals of call [lindex [split $key ,] 1] ([lindex [split $key ,] 0]) match no port delay of $source_sdc"
    }
}

set out [open $out_sdc w]
puts $out [join $cleaned \n]
close $out
puts "wrote $out_sdc: $index port delay commands"
