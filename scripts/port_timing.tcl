# ----------------------------------------------------------------------
# port_timing.tcl   Worst slack by port group at one corner
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl

set side   $::env(PORT_SIDE)
set corner $::env(CORNER)
if {$side ni {max min}} {
    error "PORT_SIDE is $side, not max or min"
}

# ----------------------------------------------------------------------
# Port delays as the constraints give them
# ----------------------------------------------------------------------

# Each set_input_delay and set_output_delay is kept in order, so that the
# delays that count from a reference register can be listed with the
# clock arrival that the timer gives them.
set delay_calls {}
foreach command {set_input_delay set_output_delay} {
    rename $command timer_$command
    proc $command {args} [format {
        lappend ::delay_calls [list %1$s $args]
        uplevel 1 [list timer_%1$s {*}$args]
    } $command]
}

# ----------------------------------------------------------------------
# Design, wires and constraints
# ----------------------------------------------------------------------

# The wires are read before the constraints, so that the port budgets
# find the clock arrivals of the routed tree, and again after them,
# because the timer keeps the reduced nets it built before set_load.
read_libraries
read_db $::env(LAYOUT_DB)
set_layers
set_wire_models
read_extracted $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)
file delete $::env(PORT_SPEF)

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

# name  direction  ports
set groups {
    stream_in      input  {lvl_valid lvl_first lvl_tag[*] lvl_data[*] desc_valid desc_data[*]}
    stream_out     output {lvl_ready desc_ready}
    snap_in        input  {snap_valid snap_first snap_data[*]}
    snap_out       output {snap_ready}
    result_in      input  {res_ready}
    result_out     output {res_valid res_data[*]}
    ahb_in         input  {ahb_*}
    ahb_out        output {ahb_*}
    scan_core_in   input  {scan_in[*]}
    scan_core_out  output {scan_out[*]}
    scan_fab_in    input  {scan_in[24]}
    scan_fab_out   output {scan_out[24]}
    reset          input  {rst_core_n rst_fab_n}
    test           input  {test_mode scan_en}
}

proc group_ports {direction patterns} {
    set ports {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq $direction} {
            lappend ports $port
        }
    }
    return $ports
}

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# The clk_fab chain is its own group, so it is left out of the core one.
set fab_chain [list [get_full_name [get_ports {scan_in[24]}]] [get_full_name [get_ports {scan_out[24]}]]]

set out [open $::env(PORT_SLACKS) w]
puts $out [join {group direction ports slack_ps startpoint endpoint} \t]
foreach {name direction patterns} $groups {
    set ports {}
    foreach port [group_ports $direction $patterns] {
        if {[string match scan_core_* $name] && [get_full_name $port] in $fab_chain} {
            continue
        }
        lappend ports $port
    }
    if {[llength $ports] == 0} {
        error "port group $name matches no $direction port"
    }
    set where [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $where $ports -path_delay $side -group_path_count 1] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        puts $out [join [list $name $direction [llength $ports] none - -] \t]
        continue
    }
    puts $out [join [list $name $direction [llength $ports] [ps [$worst slack]] \
        [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \t]
}
close $out

# ----------------------------------------------------------------------
# Clock arrivals behind the port delays
# ----------------------------------------------------------------------

# An input delay with a reference register counts from that register's
# clock arrival, late for setup and early for hold. An output delay
# counts from the capture arrival at the reference register, which the
# timer corrects by the clock path that the launching register shares
# with it, so each output port's worst path gives its own arrival. An
# output without a timed path gets the reference register's arrival.
# Returns {arrival basis}.
proc delay_arrival {command clock reference edge port} {
    global side
    if {$command eq "set_input_delay"} {
        return [list [get_property $reference arrival_${side}_$edge] register]
    }
    set worst ""
    foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
        if {[get_name [$end endpoint_clock]] ne $clock || ![$end is_output_delay]} {
            continue
        }
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        set capture [expr {$side eq "max" ? "min" : "max"}]
        return [list [get_property $reference arrival_${capture}_$edge] untimed]
    }
    return [list [ps [expr {[$worst target_clk_arrival] - [$worst target_clk_time] + [$worst crpr]}]] path]
}

if {[info exists ::env(PORT_ARRIVALS)]} {
    set out [open $::env(PORT_ARRIVALS) w]
    puts $out [join {call command clock side port delay_ps reference arrival_ps basis} \t]
    set index 0
    foreach call $delay_calls {
        lassign $call command arguments
        incr index
        set clock ""
        set reference ""
        set sides {max min}
        set edge rise
        set values {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            switch -- $word {
                -clock         { set clock [get_name [lindex [get_clocks [lindex $arguments [incr i]]] 0]] }
                -reference_pin { set reference [lindex $arguments [incr i]] }
                -max           { set sides max }
                -min           { set sides min }
                -clock_fall    { set edge fall }
                -add_delay     {}
                default {
                    if {[string match -* $word]} {
                        error "port delay option $word is not handled"
                    }
                    lappend values $word
                }
            }
        }
        if {$reference eq "" || $side ni $sides} {
            continue
        }
        lassign $values delay objects
        foreach port $objects {
            lassign [delay_arrival $command $clock $reference $edge $port] arrival basis
            puts $out [join [list $index $command $clock $side [get_full_name $port] $delay \
                [get_full_name $reference] [format %.3f $arrival] $basis] \t]
        }
    }
    close $out
}

puts "port timing at $corner ($side) of [file tail $::env(PORT_SDC)] written to $::env(PORT_SLACKS)"
