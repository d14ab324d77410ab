# ----------------------------------------------------------------------
# views_timing.tcl   Liberty model and SPEF of the block at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set corner $::env(CORNER)
set design $::env(DESIGN_NAME)
set views  $::env(VIEWS_DIR)
set work   $::env(VIEWS_WORK)
set name   ${design}_[string tolower $corner]

# Only this corner is loaded, because with several the fast model takes
# the slow clock-to-output and hides hold misses at the top.
read_libraries
read_db $::env(LAYOUT_DB)
set_layers
set_wire_models

# ----------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------

# The model would count the input driving cell into every arc, the clock
# port's included, so the drivers are left out of the functional SDC.
set in [open $::env(VIEWS_SDC)]
set lines [split [read $in] \n]
close $in
set sdc $work/${name}_model.sdc
set out [open $sdc w]
set dropped 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $out $line
}
close $out
if {$dropped == 0} {
    error "$::env(VIEWS_SDC) sets no driving cell to leave out"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the slow (maximum RC) and
# fast (minimum RC) SPEF come from the same extraction.
if {$corner in $::env(VIEWS_SPEF_CORNERS)} {
    set spef $views/$name.spef
} else {
    set spef $work/$name.spef
}
read_extracted $spef
if {$corner ni $::env(VIEWS_SPEF_CORNERS)} {
    file delete $spef
}

# ----------------------------------------------------------------------
# Arcs through the SRAMs
# ----------------------------------------------------------------------

# The SRAM views are typical only, so every arc that meets an SRAM is an
# estimate at this corner: port arcs that end at an SRAM pin or start at
# an SRAM output, and the minimum period of each clock that reaches one.
set macro_inputs {}
set macro_outputs {}
set macro_clocks {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [plain_name $inst]]] {
        if {[get_property $pin net] eq ""} {
            continue
        }
        if {[get_property $pin is_clock]} {
            foreach clock [get_property $pin clocks] {
                lappend macro_clocks [get_name $clock]
            }
        } elseif {[get_property $pin direction] eq "input"} {
            lappend macro_inputs $pin
        } else {
            lappend macro_outputs $pin
        }
    }
}
set macro_clocks [lsort -unique $macro_clocks]
if {[llength $macro_inputs] == 0 || [llength $macro_clocks] == 0} {
    error "no clocked SRAM input pin found"
}
set estimated {}
foreach pin [get_fanin -to $macro_inputs -startpoints_only] {
    if {[get_property $pin is_port] && ![get_property $pin is_clock]} {
        lappend estimated [get_full_name $pin]
    }
}
if {[llength $macro_outputs] > 0} {
    foreach pin [get_fanout -from $macro_outputs -endpoints_only] {
        if {[get_property $pin is_port]} {
            lappend estimated [get_full_name $pin]
        }
    }
}

# Buses by name, with the number of their bits that are estimates
set buses [dict create]
foreach port [lsort -dictionary -unique $estimated] {
    regsub {\[[0-9]+\]$} $port {} bus
    dict incr buses $bus
}
set widths [dict create]
foreach port [get_ports *] {
    regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
    dict incr widths $bus
}
set bus_words {}
dict for {bus count} $buses {
    if {[dict get $widths $bus] == 1} {
        lappend bus_words $bus
    } elseif {$count == [dict get $widths $bus]} {
        lappend bus_words "$bus\[*\]"
    } else {
        lappend bus_words "$bus\[\] ($count of [dict get $widths $bus] bits)"
    }
}

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set raw $work/$name.lib.raw
write_timing_model -library_name $name $raw

set in [open $raw]
set text [read $in]
close $in
file delete $raw
# The writer's own first line gives way to a header that says how the
# model was made.
regsub {^/\* generated-by:[^\n]*\*/\n} $text {} text
if {[string first "generated-by" $text] >= 0} {
    error "the model still holds the writer's own stamp"
}

set header {}
lappend header "/* $name.lib   Timing model of $design at $corner"
lappend header ""
lappend header "   Written by flow/views_timing.tcl (make views) from the routed database,"
lappend header "   with its extracted wires and only the $corner libraries loaded, in the"
lappend header "   functional mode of [file tail $::env(VIEWS_SDC)] without its input drivers."
lappend header ""
set clocks [join $macro_clocks { and }]
if {$corner eq $::env(VIEWS_TYPICAL_CORNER)} {
    lappend header "   The SRAM views are typical, as this corner is, so no arc here rests on"
    lappend header "   an SRAM view of another corner."
} elseif {[llength $bus_words] == 0} {
    lappend header "   The SRAM views are typical only, so every arc that meets an SRAM is an"
    lappend header "   estimate at this corner. No port arc meets one, since the ports reach"
    lappend header "   the SRAMs through registers only, but the minimum_period of $clocks"
    lappend header "   covers the paths into and out of them and is an estimate."
} else {
    lappend header "   The SRAM views are typical only, so every arc that meets an SRAM is an"
    lappend header "   estimate at this corner: the minimum_period of $clocks, which covers"
    lappend header "   the paths into and out of them, and the arcs of these ports:"
    set line "    "
    foreach word $bus_words {
        if {[string length $line] + [string length $word] > 74} {
            lappend header $line
            set line "    "
        }
        append line " $word"
    }
    lappend header $line
}
lappend header "*/"

set out [open $views/$name.lib w]
puts $out [join $header \n]
puts -nonewline $out $text
close $out
puts "model $views/$name.lib: [llength $estimated] ports with arcs that meet an SRAM, SRAMs on [join $macro_clocks { and }]"
