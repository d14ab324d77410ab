# ----------------------------------------------------------------------
# eco_logic.tcl   Functional ECO on the routed release 1.0 layout
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco_common.tcl
load_corners
read_constraints_after_tree

set reports $::env(REPORT_DIR)
set prefix  $::env(ECO_PREFIX)
set db      [[block] getDataBase]

# The incremental router starts before any edit, so that it sees which
# nets change.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# ----------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------

write_start_cells $reports/eco_start_cells.txt
set start [read_start_cells $reports/eco_start_cells.txt]

# Registers by their RTL name, without the cell kind of synthesis
set registers [dict create]
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [lindex [split [plain_name $inst] \$] 0] $inst
    }
}

# Reasons for every start cell that the ECO removes, for the frozen list
set reasons [open $reports/eco_reasons.txt w]

# Fillers come out and go back in at the end where no new cell stands.
set file [open $reports/eco_fillers.txt w]
set fillers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        incr fillers
    }
}
close $file
remove_fillers
puts "$fillers fillers taken out"

# ----------------------------------------------------------------------
# Chains before the edit
# ----------------------------------------------------------------------

# The stitched order, traced from each scan input across repair buffers
# and inverters, tells the chain of each flop next to which a new flop
# is stitched.
proc scan_successors {net out} {
    set level [list [list $net 0]]
    set found {}
    for {set depth 0} {$depth < 8 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach entry $level {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out} {
                    lappend found [list port $out $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
                    lappend next [list [pin_net $inst Y] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
        set level $next
    }
    return $found
}

set chain_of [dict create]
set chain 0
while {[[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] ne "NULL"} {
    set out "$::env(SCAN_OUT_PORT)\[$chain\]"
    set net [[[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    while 1 {
        set hops [scan_successors $net $out]
        if {[llength $hops] != 1} {
            error "chain $chain: [llength $hops] successors"
        }
        lassign [lindex $hops 0] kind target
        if {$kind eq "port"} {
            break
        }
        dict set chain_of [$target getName] $chain
        set net [pin_net $target QN]
    }
    incr chain
}
set chain_total $chain
puts "$chain_total chains, [dict size $chain_of] flops traced"

# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

# The cone list names each net where a cone meets the database, each cell
# to copy and each register with the net at its data pin.
set lines {}
set file [open $::env(ECO_CONES)]
foreach line [split [read $file] \n] {
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend lines $line
    }
}
close $file

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    return $master
}

# A new load on an input port's own net slowed the port's paths by
# 16 ps at SS (lvl_valid, first ECO trial), and one at the end of its
# chain of input and delay buffers by 37 ps, through the wire to the new
# gate. A cone therefore takes the port from a new buffer that stands
# beside the last cell of that chain, so that the port's nets gain one
# short stub and one pin.
proc port_fanout_net {net} {
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            return $net
        }
        set net [pin_net [lindex $loads 0] Y]
    }
}

set nets [dict create]
set taps [dict create]
set touched [dict create]
set new_cells {}
set new_flops {}

# New registers first, since their outputs feed the cones
foreach line $lines {
    if {[lindex $line 0] ne "register" || [lindex $line 1] ne "added"} {
        continue
    }
    lassign $line kind change name master data clock
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "$name: $master has no scan twin"
    }
    # Brackets are escaped as in the names that the database read from the
    # netlist. Bare ones make the name a bus bit to the timer, which then
    # finds no pin for the parasitics of the register's nets.
    set inst [odb::dbInst_create [block] [find_master $twin] [string map {[ \\[ ] \\]} $name]]
    dict set registers [lindex [split $name \$] 0] $inst
    lappend new_flops $inst
    lappend new_cells $inst
}

foreach line $lines {
    if {[lindex $line 0] ne "source"} {
        continue
    }
    lassign $line kind id type target pin
    switch $type {
        port {
            set chain_end [port_fanout_net [[[block] findBTerm $target] getNet]]
            set tap [odb::dbInst_create [block] [find_master $::env(ECO_PORT_TAP)] ${prefix}tap_$target]
            [$tap findITerm A] connect $chain_end
            set net [odb::dbNet_create [block] $id]
            [$tap findITerm Y] connect $net
            set beside ""
            foreach iterm [$chain_end getITerms] {
                if {[$iterm isOutputSignal]} {
                    set beside [$iterm getInst]
                }
            }
            if {$beside eq ""} {
                error "port $target: no cell drives [$chain_end getName]"
            }
            dict set taps [$tap getName] $beside
            $tap setDoNotTouch 1
            lappend new_cells $tap
            dict set touched [$chain_end getName] 1
        }
        register {
            if {![dict exists $registers $target]} {
                error "no register $target"
            }
            set inst [dict get $registers $target]
            set net [pin_net $inst $pin]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $id]
                [$inst findITerm $pin] connect $net
            }
        }
        default {
            set inst [[block] findInst $target]
            if {$inst eq "NULL"} {
                error "no cell $target"
            }
            set net [pin_net $inst $pin]
        }
    }
    if {$net eq "NULL"} {
        error "source $id ($type $target $pin) has no net"
    }
    dict set nets $id $net
}

# The copied cones are built in the threshold flavour ECO_CONE_VT. In RVT
# and LVT, as synthesis mapped them, the read path missed setup at SS by
# 96 ps on the routed wires after repair (first ECO trials), being eleven
# gates deep behind a clock that reaches its launching flops 55 ps late.
foreach line $lines {
    if {[lindex $line 0] ne "cell"} {
        continue
    }
    set name [lindex $line 1]
    set master_name [lindex $line 2]
    regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$::env(ECO_CONE_VT) flavoured
    if {[$db findMaster $flavoured] ne "NULL"} {
        set master_name $flavoured
    }
    set inst [odb::dbInst_create [block] [find_master $master_name] $name]
    foreach {pin id} [lrange $line 3 end] {
        if {![dict exists $nets $id]} {
            dict set nets $id [odb::dbNet_create [block] $id]
        }
        [$inst findITerm $pin] connect [dict get $nets $id]
    }
    lappend new_cells $inst
}
puts "[llength $new_cells] cells copied, [llength $new_flops] of them registers"

# ----------------------------------------------------------------------
# Data pins
# ----------------------------------------------------------------------

set lost {}
foreach line $lines {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line kind change name master data clock
    if {$clock ne $::env(CLOCK_PIN)} {
        error "$name is clocked by $clock"
    }
    set inst [dict get $registers [lindex [split $name \$] 0]]
    set pin [$inst findITerm D]
    if {[$pin getNet] ne "NULL"} {
        lappend lost [[$pin getNet] getName]
        $pin disconnect
    }
    $pin connect [dict get $nets $data]
}

# ----------------------------------------------------------------------
# Dead gates
# ----------------------------------------------------------------------

# Gates that fed only the old data pins are removed, the gates behind
# them in turn.
proc is_read {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set swept 0
while {[llength $lost] > 0} {
    set next {}
    foreach name $lost {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[is_read $net]} {
            dict set touched [$net getName] 1
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            continue
        }
        set dead 1
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [is_read [$iterm getNet]]} {
                set dead 0
            }
        }
        if {!$dead} {
            continue
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend next [$input getName]
            }
        }
        puts $reasons [list [$driver getName] removed "dead gate of a replaced cone"]
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach output $outputs {
            dict unset touched [$output getName]
            odb::dbNet_destroy $output
        }
        incr swept
    }
    set lost [lsort -unique $next]
}
puts "$swept dead gates removed"

# ----------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------

# Each new cell starts at the mean of the pins that it connects to, over
# a few rounds, so that it settles beside its logic. Nets of more than
# ECO_SPREAD_FANOUT pins (resets, enables) say little of where a cell
# belongs and are left out. Event flops of a port stand beside that
# port's register (ECO_PORT_NEIGHBOURS), so that they share its clock
# leaf and its wires stay short.
set fixed [dict create]
foreach pair $::env(ECO_PORT_NEIGHBOURS) {
    lassign [split $pair :] flop neighbour
    if {![dict exists $registers $flop] || ![dict exists $registers $neighbour]} {
        error "no register pair $pair"
    }
    dict set fixed [[dict get $registers $flop] getName] [dict get $registers $neighbour]
}
set spread_fanout $::env(ECO_SPREAD_FANOUT)
dict for {tap beside} $taps {
    dict set fixed $tap $beside
}

# The gate in front of an event flop stands beside it too: synthesis
# shares its reset term with the counters, which pulled it 180 um away
# from the port (ECO trial).
foreach flop $new_flops {
    if {![dict exists $fixed [$flop getName]]} {
        continue
    }
    foreach iterm [[pin_net $flop D] getITerms] {
        if {[$iterm isOutputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
            dict set fixed [[$iterm getInst] getName] [dict get $fixed [$flop getName]]
        }
    }
}
set position [dict create]
foreach inst $new_cells {
    if {[dict exists $fixed [$inst getName]]} {
        dict set position [$inst getName] [[dict get $fixed [$inst getName]] getLocation]
    }
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $fixed [$inst getName]]} {
            continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            if {[llength [$net getITerms]] > $spread_fanout} {
                continue
            }
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} {
                    continue
                }
                if {[dict exists $position [$peer getName]]} {
                    lassign [dict get $position [$peer getName]] x y
                } elseif {[dict exists $start [$peer getName]]} {
                    lassign [$peer getLocation] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count > 0} {
            dict set position [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        error "no place found for [$inst getName]"
    }
    $inst setLocation {*}[dict get $position [$inst getName]]
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------

# The clock leaf of a flop counts only if no clock gate stands between
# it and the clock pin.
proc free_leaf {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::env(CLOCK_PIN)} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [pin_net $driver A]
    }
    return 0
}

# Candidate neighbours: chained flops of the core clock on a free leaf
set neighbours {}
set leaf_free [dict create]
dict for {name chain} $chain_of {
    set inst [[block] findInst $name]
    set leaf [pin_net $inst CLK]
    if {![dict exists $leaf_free [$leaf getName]]} {
        dict set leaf_free [$leaf getName] [free_leaf $leaf]
    }
    if {[dict get $leaf_free [$leaf getName]] && [domain_of $inst] eq $::env(CLOCK_PIN)} {
        lappend neighbours [list {*}[$inst getLocation] $inst]
    }
}

# Each leaf takes at most ECO_LEAF_ADDED new flops, to keep its skew.
set added [dict create]
set inserted {}
foreach flop $new_flops {
    lassign [$flop getLocation] fx fy
    if {[dict exists $fixed [$flop getName]]} {
        set best [dict get $fixed [$flop getName]]
    } else {
        set best ""
        set best_distance 1e18
        foreach entry $neighbours {
            lassign $entry x y inst
            set leaf [[pin_net $inst CLK] getName]
            if {[dict exists $added $leaf] && [dict get $added $leaf] >= $::env(ECO_LEAF_ADDED)} {
                continue
            }
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
    }
    set leaf [pin_net $best CLK]
    if {![free_leaf $leaf]} {
        error "[$best getName] has no free clock leaf"
    }
    dict incr added [$leaf getName]
    [$flop findITerm CLK] connect $leaf
    [$flop findITerm SE] connect [pin_net $best SE]

    # Stitched in front of the neighbour
    set si [$best findITerm SI]
    set kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    set previous [$si getNet]
    $si disconnect
    [$flop findITerm SI] connect $previous
    set output [pin_net $flop QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] [$flop getName]_qn]
        [$flop findITerm QN] connect $output
    }
    $si connect $output
    $best setDoNotTouch $kept
    dict set touched [$previous getName] 1
    dict set touched [$leaf getName] 1
    lappend inserted [list [dict get $chain_of [$best getName]] [$flop getName] [$best getName]]
    dict set chain_of [$flop getName] [dict get $chain_of [$best getName]]
}

# Stitch report of the ECO: the start's report with each new flop counted
# in its chain, one more inversion each, and a new first flop where one
# went in front of the old first
set file [open $::env(ECO_SCAN_REPORT_IN)]
set report [split [string trim [read $file]] \n]
close $file
set rows [dict create]
foreach row [lrange $report 1 end] {
    dict set rows [lindex $row 0] $row
}
foreach entry $inserted {
    lassign $entry chain name before
    lassign [dict get $rows $chain] index clock length inverting first last
    incr length
    set inverting [expr {$inverting eq "yes" ? "no" : "yes"}]
    if {$first eq [string map {\\ ""} $before]} {
        set first [string map {\\ ""} $name]
    }
    dict set rows $chain [list $index $clock $length $inverting $first $last]
}
set file [open $reports/scan_chains.rpt w]
puts $file [lindex $report 0]
dict for {chain row} $rows {
    puts $file [format "%-5d %-8s %6d %-9s %-48s %s" {*}$row]
}
close $file
puts "[llength $inserted] new flops stitched"

# ----------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------

global_connect
legalize_new $start

# ----------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco_spares.tcl
global_connect

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Start cells are kept from sizing and removal, so that repair works with
# new buffers and the new cells alone. Setup is repaired in the next stage
# on extracted wires: here the timer sees no wire of the routed nets, and
# a repair of setup reached into unchanged logic.
set held [hold_start_cells $start]
repair_design -slew_margin $::env(SLEW_MARGIN)
release_start_cells $held
legalize_new $start
check_placement -verbose

# ----------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------

# Every net with a pin on a new cell or a removed one, or a pin rewired,
# loses its wires and is routed again.
close $reasons
set dropped [drop_wires $start [dict keys $touched]]
puts "$dropped nets lose their wires"
route_changed $reports eco_logic

save_stage
