# ----------------------------------------------------------------------
# metal_edit.tcl   Revision 1.2 counters from spares, metal only
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/metal_common.tcl
source [file dirname [info script]]/metal_route.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)

# Cells and places of the start, which the stage must keep
set start_cells [dict create]
foreach inst [[block] getInsts] {
    dict set start_cells [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

set counters [dict create \
    results   {u_reg_bank.perf_results\[*} \
    lvl_stall {u_reg_bank.perf_lvl_stall\[*}]

# ----------------------------------------------------------------------
# Clock leaves of the stall counter
# ----------------------------------------------------------------------

# The spare flop joins an ungated clk_core leaf. A leaf behind a clock
# gate would hold the pulse while the gate is closed.
proc free_leaf {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::env(CLOCK_PIN)} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [master_of $driver]]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

# The start's extracted wires, for the clock arrivals below
read_extracted $reports/metal_start.spef $::corner_names

# ----------------------------------------------------------------------
# Nets of release 1.1
# ----------------------------------------------------------------------

# Every net is found from the registers of release 1.1, and each step
# stops if the gates around it are not the ones expected.

# Write strobe: access & access_write
set write_gate [gate_of AND2* [inverters_of [pin_net [register u_reg_bank.access] QN]] \
                              [inverters_of [pin_net [register u_reg_bank.access_write] QN]]]
set write_strobe [pin_net $write_gate Y]

# The clear of release 1.1: write_strobe & (read_results | read_stall),
# with the counter selects of the request in true polarity
set read_results_n [pin_net [register u_reg_bank.read_perf_results] QN]
set read_stall_n   [pin_net [register u_reg_bank.read_perf_lvl_stall] QN]
set either_gate [gate_of OR2* [inverters_of $read_results_n] [inverters_of $read_stall_n]]
set either      [pin_net $either_gate Y]
set clear_gate  [gate_of AND2* [list $write_strobe] [list $either]]
set clear       [pin_net $clear_gate Y]
set read_results [true_of $read_results_n [list [pin_net $either_gate A] [pin_net $either_gate B]]]
set read_stall   [true_of $read_stall_n [list [pin_net $either_gate A] [pin_net $either_gate B]]]

# Loads of the clear by counter. The one shared gate ors the core reset
# into the clear of bits 1 to 31 of both counters, and drives them through
# a buffer and an inverter.
set clear_stall_pins {}
set shared_gate ""
foreach iterm [loads_of $clear] {
    switch [counter_of $iterm $counters] {
        lvl_stall { lappend clear_stall_pins $iterm }
        results   {}
        shared    {
            if {$shared_gate ne ""} {
                error "the clear has more than one gate shared by both counters"
            }
            set shared_gate [$iterm getInst]
        }
        default   { error "[pin_name $iterm] on the clear reaches no counter" }
    }
}
if {$shared_gate eq "" || ![string match OR2* [master_of $shared_gate]]} {
    error "no OR2 gate shares the clear between the counters"
}
set core_reset [pin_net $shared_gate [expr {[pin_net $shared_gate A] eq $clear ? "B" : "A"}]]
set shared [pin_net $shared_gate Y]

# Stall loads of the shared net, in each polarity
set reset_stall_pins   {}
set reset_stall_n_pins {}
foreach iterm [loads_of $shared] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [master_of $inst] -> kind]} {
        foreach load [loads_of [pin_net $inst Y]] {
            set counter [counter_of $load $counters]
            if {$counter eq "lvl_stall"} {
                lappend [expr {$kind eq "INV" ? "reset_stall_n_pins" : "reset_stall_pins"}] $load
            } elseif {$counter ne "results"} {
                error "[pin_name $load] behind the shared clear reaches $counter"
            }
        }
    } elseif {[counter_of $iterm $counters] eq "lvl_stall"} {
        lappend reset_stall_pins $iterm
    } elseif {[counter_of $iterm $counters] ne "results"} {
        error "[pin_name $iterm] on the shared clear is neither buffer nor counter gate"
    }
}

# Stall pulse: the net, behind the pulse flop's buffers, on which the
# stall counter's gates take it. Its complement, from QN.
set stall_flop [register u_cb_writer.lvl_stall]
set net [pin_net $stall_flop QN]
set stall_n ""
set stall_pins {}
for {set depth 0} {$depth < 8 && $stall_n eq ""} {incr depth} {
    set next ""
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        if {[string match BUF* [master_of $inst]]} {
            set next [pin_net $inst Y]
        } else {
            lappend stall_pins $iterm
        }
    }
    if {[llength $stall_pins] > 0} {
        set stall_n $net
    } else {
        set net $next
    }
}
foreach iterm $stall_pins {
    if {[counter_of $iterm $counters] ne "lvl_stall"} {
        error "[pin_name $iterm] on the stall pulse is no gate of the stall counter"
    }
}
if {[llength $stall_pins] == 0} {
    error "no gate of the stall counter found on the stall pulse"
}

# The carry into the upper bits is the critical load. The gates of one bit
# alone (bit 0 lies 30 um further west) take the pulse through a buffer.
set carry_pins {}
set low_pins {}
foreach iterm $stall_pins {
    if {[llength [reached_registers $iterm]] == 1} {
        lappend low_pins $iterm
    } else {
        lappend carry_pins $iterm
    }
}
if {[llength $carry_pins] == 0} {
    error "the stall pulse feeds no carry into bits 1 to 31"
}

puts "write strobe [$write_strobe getName], clear [$clear getName] ([master_of $clear_gate])"
puts "shared clear [$shared getName] with reset [$core_reset getName]: [llength $reset_stall_pins] stall\
      loads in true and [llength $reset_stall_n_pins] in inverted polarity"
puts "stall pulse (inverted) [$stall_n getName]: [llength $stall_pins] counter loads"

# ----------------------------------------------------------------------
# Place of the lvl_valid tap
# ----------------------------------------------------------------------

# The nets that carry the port itself, from the pin through its input
# buffer and hold cells to the first gate. Each is on the port's path, so
# the event flop's tap can only move among them.
set port [[block] findBTerm $::env(METAL_TAP_PORT)]
set net [$port getNet]
set candidates [list $net]
while 1 {
    set chain {}
    foreach iterm [loads_of $net] {
        if {[regexp {^(BUF|HB)} [master_of [$iterm getInst]]] &&
            [reached_registers $iterm] ne [list $::env(METAL_TAP_FLOP)]} {
            lappend chain [$iterm getInst]
        }
    }
    if {[llength $chain] != 1} {
        break
    }
    set net [pin_net [lindex $chain 0] Y]
    lappend candidates $net
}

# The tap: the one buffer on those nets that feeds the event flop alone
set tap ""
foreach net $candidates {
    foreach iterm [loads_of $net] {
        if {[string match BUF* [master_of [$iterm getInst]]] &&
            [reached_registers $iterm] eq [list $::env(METAL_TAP_FLOP)]} {
            set tap [$iterm getInst]
        }
    }
}
if {$tap eq ""} {
    error "no buffer on the nets of $::env(METAL_TAP_PORT) feeds $::env(METAL_TAP_FLOP) alone"
}
set tap_input [$tap findITerm A]
set tap_start [$tap_input getNet]
set event_data [get_pins [plain_name [register $::env(METAL_TAP_FLOP)]]/D]
puts "tap [plain_name $tap] on [$tap_start getName], candidates [lmap net $candidates {$net getName}]"

# Worst setup slack of the port's paths at the slow corner, and hold
# slack at the event flop at the fast one, in ps
proc measure_tap {file} {
    read_extracted $file $::corner_names
    set setup [find_timing_paths -from [get_ports $::env(METAL_TAP_PORT)] -path_delay max -corner slow]
    set hold  [find_timing_paths -to $::event_data -path_delay min -corner fast]
    return [list [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
}

# Each candidate is routed and timed in a trial that is taken back, so
# the choice rests on extracted wires.
set trials {}
foreach net $candidates {
    begin_trial
    global_route -start_incremental
    set ::touched [dict create]
    if {$net ne $tap_start} {
        move_pin $tap_input $net
    }
    route_touched $reports metal_tap_trial
    lappend trials [list $net {*}[measure_tap $reports/metal_tap_trial.spef]]
    end_trial -undo
}
set ::touched [dict create]

# The tap goes where the port's setup is best. Hold at the event flop is
# mended by spare buffers between the tap and its gate.
set out [open $reports/metal_tap.rpt w]
puts $out [format "%-28s %10s %14s" net setup_ps event_hold_ps]
set best ""
foreach entry $trials {
    lassign $entry net setup hold
    puts $out [format "%-28s %10.1f %14.1f" [$net getName] $setup $hold]
    if {$best eq "" || $setup > [lindex $best 1]} {
        set best $entry
    }
}
lassign $best tap_net tap_setup tap_hold
set need [expr {$::env(ECO_HOLD_MARGIN) - $tap_hold}]
set delay_count [expr {$need > 0 ? int(ceil($need / $::env(METAL_DELAY_FAST_PS))) : 0}]
puts $out "chosen: [$tap_net getName], with $delay_count delay spares"
close $out
puts [string trim [read [open $reports/metal_tap.rpt]]]

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

# The incremental router starts before the edits, so that it sees which
# nets change.
global_route -start_incremental

# The spares of the whole change are assigned in one pass.
# lvl_stall_q      SDFH   D = lvl_stall, QN to the stall counter's gates
# lvl_stall_d      INV    lvl_stall in true polarity for its D
# lvl_stall_q_low  BUF    its QN for bits 0 and 1 and the scan path
# clear_lvl_stall  NOR2   write_strobe & read_stall, for bit 0
# write_strobe_n_low INV  !write_strobe, for that NOR2
# clear_reset_n_K  OA21   !(clear_lvl_stall | core reset), for a group of
#                         the gates of bits 1 to 31
# clear_reset_K    INV    its complement, for the group of true polarity
# write_strobe_n_K INV    !write_strobe, for one OA21
# core_reset_n_K   INV    !core reset, for one OA21
# read_stall_n     BUF    the select's QN, for the new gates
# tap_delay_K      BUF    delay for the event flop's hold
set functions [list \
    lvl_stall_q     SDFHx1_ASAP7_75t_R $carry_pins \
    lvl_stall_d     INVx1_ASAP7_75t_R  $carry_pins \
    clear_lvl_stall NOR2x1_ASAP7_75t_R $clear_stall_pins \
    write_strobe_n_low INVx1_ASAP7_75t_R @clear_lvl_stall \
    read_stall_n    BUFx2_ASAP7_75t_R  [list [[register u_reg_bank.read_perf_lvl_stall] findITerm QN]]]
if {[llength $low_pins] == 0} {
    error "no gate of bits 0 and 1 takes the stall pulse"
}
lappend functions lvl_stall_q_low BUFx2_ASAP7_75t_R @lvl_stall_q

# A spare x1 gate drove 28 of these gates at 250 ps at SS (ECO trial), so
# each group of them has a gate of its own, near it.
proc groups_of {pins size} {
    set left {}
    foreach iterm $pins {
        lassign [centre_of [list $iterm]] x y
        lappend left [list $x $y $iterm]
    }
    set groups {}
    while {[llength $left] > 0} {
        set left [lsort -real -index 0 $left]
        lassign [lindex $left 0] x0 y0
        set ranked {}
        foreach entry $left {
            lassign $entry x y
            lappend ranked [list [expr {abs($x - $x0) + abs($y - $y0)}] $entry]
        }
        set ranked [lsort -real -index 0 $ranked]
        set group [lmap entry [lrange $ranked 0 [expr {$size - 1}]] {lindex $entry 1}]
        lappend groups [lmap entry $group {lindex $entry 2}]
        set left [lmap entry [lrange $ranked $size end] {lindex $entry 1}]
    }
    return $groups
}

set reset_groups {}
foreach pins [list $reset_stall_n_pins $reset_stall_pins] polarity {inverted true} {
    foreach group [groups_of $pins $::env(METAL_GROUP_LOADS)] {
        set index [llength $reset_groups]
        lappend reset_groups [list $index $polarity $group]
        lappend functions clear_reset_n_$index OA21x2_ASAP7_75t_R $group
        lappend functions core_reset_n_$index  INVx1_ASAP7_75t_R  @clear_reset_n_$index
        lappend functions write_strobe_n_$index INVx1_ASAP7_75t_R @clear_reset_n_$index
        if {$polarity eq "true"} {
            lappend functions clear_reset_$index INVx1_ASAP7_75t_R @clear_reset_n_$index
        }
    }
}
set all_groups [concat $reset_stall_n_pins $reset_stall_pins]
set tap_gates [loads_of [pin_net $tap Y]]
for {set index 0} {$index < $delay_count} {incr index} {
    lappend functions tap_delay_$index $::env(METAL_DELAY_SPARE) $tap_gates
}
set spares [assign_spares $functions [read_spare_map $::env(SPARE_MAP_IN)] $reports/metal_spares.rpt]
set spares_of [dict create]
dict for {function inst} $spares {
    dict set spares_of $inst $function
}
puts [string trim [read [open $reports/metal_spares.rpt]]]

# ----------------------------------------------------------------------
# Per-counter clear
# ----------------------------------------------------------------------

# The clear gate of release 1.1 becomes the clear of PERF_RESULTS alone.
foreach iterm [$clear_gate getITerms] {
    if {[$iterm getNet] eq $either} {
        move_pin $iterm $read_results
    }
}

# The select's flop also feeds the read data, which five more pins on its
# QN slowed by 120 ps (ECO trial), so the new gates take its complement
# through a buffer beside it.
set select_n [new_net read_stall_n]
wire_spare [dict get $spares read_stall_n] [dict create A $read_stall_n Y $select_n]

# Bit 0 takes the clear as !(!write_strobe | !select), which leaves the
# select's true net as it was.
set write_strobe_n [new_net write_strobe_n_low]
wire_spare [dict get $spares write_strobe_n_low] [dict create A $write_strobe Y $write_strobe_n]
set clear_stall [new_net clear_lvl_stall]
wire_spare [dict get $spares clear_lvl_stall] [dict create A $write_strobe_n B $select_n Y $clear_stall]
foreach iterm $clear_stall_pins {
    move_pin $iterm $clear_stall
}

# Each group's gate is an OA21, !(write_strobe & select | reset) as
# (!write_strobe | !select) & !reset, so that the select's complement
# comes from its flop's QN and the path has two spare gates. A chain of
# AO21, buffer and NOR2 missed setup at SS by 143 ps (ECO trial). The
# reset comes last, so each OA21 has its own inverter of it beside it; one
# inverter for all of them took 243 ps (ECO trial). The write strobe is
# inverted beside each OA21 too, where one NAND2 for all took 196 ps.
foreach entry $reset_groups {
    lassign $entry index polarity group
    set write_strobe_n [new_net write_strobe_n_$index]
    wire_spare [dict get $spares write_strobe_n_$index] [dict create A $write_strobe Y $write_strobe_n]
    set core_reset_n [new_net core_reset_n_$index]
    wire_spare [dict get $spares core_reset_n_$index] [dict create A $core_reset Y $core_reset_n]
    set driver [new_net clear_reset_lvl_stall_n_$index]
    wire_spare [dict get $spares clear_reset_n_$index] \
        [dict create A1 $write_strobe_n A2 $select_n B $core_reset_n Y $driver]
    if {$polarity eq "true"} {
        set inverted $driver
        set driver [new_net clear_reset_lvl_stall_$index]
        wire_spare [dict get $spares clear_reset_$index] [dict create A $inverted Y $driver]
    }
    foreach iterm $group {
        move_pin $iterm $driver
    }
}

# ----------------------------------------------------------------------
# Stall pulse register
# ----------------------------------------------------------------------

# The spare flop stores lvl_stall in true polarity, as the RTL's
# lvl_stall_q, and its QN gives the counter's gates the complement that
# they took from the pulse flop before. A spare flop is RVT and slow to
# drive, so its QN takes the carry into the upper bits and one buffer
# beside it, which serves bits 0 and 1 and the scan path. A second spare
# flop for those, 20 um or more away, put that much wire on the carry's
# QN and lost 36 ps (ECO trial).
set stall_d [new_net lvl_stall_d]
wire_spare [dict get $spares lvl_stall_d] [dict create A $stall_n Y $stall_d]

set flop [dict get $spares lvl_stall_q]
set stall_q_n [new_net lvl_stall_q_n]
wire_spare $flop [dict create D $stall_d QN $stall_q_n]
foreach iterm $carry_pins {
    move_pin $iterm $stall_q_n
}
set scan_source [new_net lvl_stall_q_n_low]
wire_spare [dict get $spares lvl_stall_q_low] [dict create A $stall_q_n Y $scan_source]
foreach iterm $low_pins {
    move_pin $iterm $scan_source
}

# The flop launches the carry into bits 1 to 31, the longest path of the
# counter, so it takes the earliest ungated leaf among the flops within
# METAL_LEAF_RADIUS, by late arrival at SS on the start's wires, which the
# trials above left loaded. On the stall counter's own nearest leaf the
# path missed setup by 0.4 ps in the flow's timing (ECO trial). The
# nearest flop on that leaf is its neighbour in the chain.
lassign [$flop getLocation] fx fy
set radius [dbu $::env(METAL_LEAF_RADIUS)]
set leaf_free [dict create]
set neighbour ""
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [dict exists $spares_of $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    set clock [$inst findITerm CLK]
    if {$distance > $radius || $clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        continue
    }
    set leaf [$clock getNet]
    if {![dict exists $leaf_free [$leaf getName]]} {
        dict set leaf_free [$leaf getName] [free_leaf $leaf]
    }
    if {![dict get $leaf_free [$leaf getName]]} {
        continue
    }
    set key [list [get_property [get_pins [plain_name $inst]/CLK] arrival_max_rise] $distance]
    if {$neighbour eq "" || [lindex $key 0] < [lindex $best 0] ||
        ([lindex $key 0] == [lindex $best 0] && $distance < [lindex $best 1])} {
        set neighbour $inst
        set best $key
    }
}
if {$neighbour eq ""} {
    error "no scan flop on an ungated clock leaf within $::env(METAL_LEAF_RADIUS) um of [plain_name $flop]"
}
set leaf [pin_net $neighbour CLK]
move_pin [$flop findITerm CLK] $leaf
puts [format "%s joins leaf %s (%.1f ps) of %s, %.1f um away" [plain_name $flop] [$leaf getName] \
          [lindex $best 0] [plain_name $neighbour] [microns [lindex $best 1]]]

# Scan: stitched in front of that flop, on its scan enable, through the
# buffer
set scan_in [$neighbour findITerm SI]
set previous [$scan_in getNet]
move_pin [$flop findITerm SE] [pin_net $neighbour SE]
move_pin [$flop findITerm SI] $previous
move_pin $scan_in $scan_source
set stitched [list [list $flop $neighbour]]

# ----------------------------------------------------------------------
# Tap and its delay
# ----------------------------------------------------------------------

if {$tap_net ne $tap_start} {
    move_pin $tap_input $tap_net
}
set driver [pin_net $tap Y]
for {set index 0} {$index < $delay_count} {incr index} {
    set delayed [new_net tap_delay_$index]
    wire_spare [dict get $spares tap_delay_$index] [dict create A $driver Y $delayed]
    set driver $delayed
}
foreach iterm $tap_gates {
    move_pin $iterm $driver
}

# ----------------------------------------------------------------------
# Scan chain report
# ----------------------------------------------------------------------

# The chain of the neighbour, traced forward to its scan output
proc chain_index {inst} {
    set net [pin_net $inst QN]
    set seen [dict create]
    for {set step 0} {$step < 20000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[regexp "^$::env(SCAN_OUT_PORT)\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
                return $index
            }
        }
        set next ""
        foreach iterm [loads_of $net] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [pin_net $load QN]
            } elseif {$next eq "" && [regexp {^(BUF|INV|HB)} [master_of $load]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [scan_leads_on [$output getNet]]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} {
            error "the scan path from [plain_name $inst] ends at [$net getName]"
        }
        dict set seen [$next getName] 1
        set net $next
    }
    error "the scan path from [plain_name $inst] is too long"
}

# A buffer or inverter output is on the scan path if it reaches a scan
# input or a scan output within a few more such cells.
proc scan_leads_on {net} {
    for {set depth 0} {$depth < 6} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[string match $::env(SCAN_OUT_PORT)* [$bterm getName]]} {
                return 1
            }
        }
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [master_of [$iterm getInst]]]} {
                set next [pin_net [$iterm getInst] Y]
            }
        }
        if {$next eq ""} {
            return 0
        }
        set net $next
    }
    return 0
}

set rows [dict create]
set file [open $::env(METAL_SCAN_REPORT_IN)]
set report [split [string trim [read $file]] \n]
close $file
foreach row [lrange $report 1 end] {
    dict set rows [lindex $row 0] $row
}
foreach entry $stitched {
    lassign $entry flop neighbour
    set chain [chain_index $neighbour]
    if {![dict exists $rows $chain]} {
        error "chain $chain is not in $::env(METAL_SCAN_REPORT_IN)"
    }
    lassign [dict get $rows $chain] index clock length inverting first last
    incr length
    set inverting [expr {$inverting eq "yes" ? "no" : "yes"}]
    if {$first eq [plain_name $neighbour]} {
        set first [plain_name $flop]
    }
    dict set rows $chain [list $index $clock $length $inverting $first $last]
    puts "[plain_name $flop] stitched into chain $chain"
}
set out [open $reports/scan_chains.rpt w]
puts $out [lindex $report 0]
dict for {chain row} $rows {
    puts $out [format "%-5d %-8s %6d %-9s %-48s %s" {*}$row]
}
close $out

# ----------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------

set out [open $reports/metal_used_spares.txt w]
puts $out "# Spares used by the release 1.2 metal ECO"
puts $out [format "%-26s %-22s %s" "# name" master function]
dict for {function inst} $spares {
    puts $out [format "%-26s %-22s %s" [plain_name $inst] [master_of $inst] $function]
}
close $out

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# No cell may have come, gone, moved or changed.
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name is new"
    }
    if {[dict get $start_cells $name] ne [list [master_of $inst] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name moved or changed its master"
    }
    dict unset start_cells $name
}
if {[dict size $start_cells] > 0} {
    error "[dict size $start_cells] cells removed, such as [lindex [dict keys $start_cells] 0]"
}

# The route check of the own checks reads the router's report of the
# last ECO route under this name.
route_touched $reports eco
save_stage

lassign [measure_tap $reports/metal_edit.spef] setup hold
puts [format "after the edit: %s setup %.1f ps, event flop hold %.1f ps" $::env(METAL_TAP_PORT) $setup $hold]
