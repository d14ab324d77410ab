# ----------------------------------------------------------------------
# stitch.tcl   Scan chain stitching by placed location
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set reports $::env(REPORT_DIR)

proc port_term {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc port_x {name} {
    lassign [[port_term $name] getFirstPinLocation] found x y
    return $x
}

# ----------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------

set flops [dict create]
foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend flops [domain_of $inst] [list $x $y $inst]
}

set chain_clock {}
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock count
    for {set k 0} {$k < $count} {incr k} {
        lappend chain_clock $clock
    }
}
foreach clock [dict keys $flops] {
    if {$clock ni $chain_clock} {
        error "[llength [dict get $flops $clock]] scan flops on $clock, which has no chain"
    }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# The flops of one clock are cut into strips of equal count from west to
# east. A chain climbs the half of its strip nearer its scan_in pin and
# comes down the other half, so both ends lie at the south edge. Strips
# go to the chains of that clock in the order of their pins' midpoints.
proc strip_order {members from_west} {
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set west [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    if {$from_west} {
        set order [concat $west $east]
    } else {
        set order [concat [lreverse $east] [lreverse $west]]
    }
    return [lmap member $order {lindex $member 2}]
}

# A chain must not end on a first synchronizer stage, because scan_out
# would then carry a flop that can go metastable, which the crossing check
# rejects. The last ordinary flop is moved to the end instead.
proc safe_end {insts} {
    for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $insts $index]]} {
            set tail [lindex $insts $index]
            return [concat [lreplace $insts $index $index] [list $tail]]
        }
    }
    error "a chain holds only first synchronizer stages"
}

set chain_members [dict create]
foreach clock [lsort -unique $chain_clock] {
    set chains {}
    for {set chain 0} {$chain < [llength $chain_clock]} {incr chain} {
        if {[lindex $chain_clock $chain] eq $clock} {
            set in_x  [port_x "$::env(SCAN_IN_PORT)\[$chain\]"]
            set out_x [port_x "$::env(SCAN_OUT_PORT)\[$chain\]"]
            lappend chains [list $chain [expr {($in_x + $out_x) / 2}] [expr {$in_x <= $out_x}]]
        }
    }
    set chains [lsort -integer -index 1 $chains]

    set members [lsort -integer -index 0 [dict get $flops $clock]]
    set total [llength $members]
    set count [llength $chains]
    for {set strip 0} {$strip < $count} {incr strip} {
        lassign [lindex $chains $strip] chain midpoint from_west
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        dict set chain_members $chain [safe_end [strip_order [lrange $members $first $last] $from_west]]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SDFH has only QN, so every hop inverts. The report gives the parity of
# each chain, buffers and inverters between the flops included.
proc stitch {chain insts} {
    set previous [[port_term "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]

    # Column flops are kept from repair, which also blocks rewiring; that
    # is lifted for the SI pin alone.
    foreach inst $insts {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        $inst setDoNotTouch $kept
        set previous [pin_net $inst QN]
    }

    # scan_out is tied low in the netlist. The port buffer, where placement
    # put one, takes the chain, and the tie cell left without loads goes.
    set out [port_term "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set tied [$out getNet]
    set driver ""
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $previous
    } else {
        $out disconnect
        $out connect $previous
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$tied getITerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
}

dict for {chain insts} $chain_members {
    stitch $chain $insts
}

# ----------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------

# The func constraints hold scan_en at 0, which hides its slew and fanout
# from repair, so the case is lifted for this one repair.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_enable
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

# Each chain is traced again through the netlist, across the buffers
# that repair put in, and must hold exactly the flops it was given.
proc next_hop {net out} {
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
                } elseif {[regexp {^(BUF|INV)} $master -> kind]} {
                    lappend next [list [pin_net $inst Y] [expr {$inversions + ($kind eq "INV")}]]
                }
            }
        }
        set level $next
    }
    return $found
}

proc trace_chain {chain} {
    set out "$::env(SCAN_OUT_PORT)\[$chain\]"
    set net [[port_term "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
    set flops {}
    set inversions 0
    while 1 {
        set hops [next_hop $net $out]
        if {[llength $hops] != 1} {
            error "chain $chain: [llength $hops] successors after [llength $flops] flops"
        }
        lassign [lindex $hops 0] kind target count
        incr inversions $count
        if {$kind eq "port"} {
            return [list $flops $inversions]
        }
        lappend flops $target
        incr inversions
        set net [pin_net $target QN]
    }
}

set problems {}
set traced 0
set file [open $reports/scan_chains.rpt w]
puts $file [format "%-5s %-8s %6s %-9s %-48s %s" chain clock length inverting first last]
for {set chain 0} {$chain < [llength $chain_clock]} {incr chain} {
    lassign [trace_chain $chain] insts inversions
    set length [llength $insts]
    incr traced $length
    if {$insts ne [dict get $chain_members $chain]} {
        lappend problems "chain $chain: traced order differs from the stitched one"
    }
    if {[lsort -unique [lmap inst $insts {domain_of $inst}]] ne [list [lindex $chain_clock $chain]]} {
        lappend problems "chain $chain: not all flops on [lindex $chain_clock $chain]"
    }
    if {[first_stage [lindex $insts end]]} {
        lappend problems "chain $chain: ends on a first synchronizer stage"
    }
    puts $file [format "%-5d %-8s %6d %-9s %-48s %s" $chain [lindex $chain_clock $chain] $length \
                    [expr {$inversions % 2 ? "yes" : "no"}] \
                    [plain_name [lindex $insts 0]] [plain_name [lindex $insts end]]]
}
close $file
set total [tcl::mathop::+ {*}[lmap clock [dict keys $flops] {llength [dict get $flops $clock]}]]
if {$traced != $total} {
    lappend problems "chains hold $traced of $total scan flops"
}
if {[llength $problems] > 0} {
    error [join $problems \n]
}

# scan_en tree: buffers behind the port and their largest fanout
set level [list [[port_term $::env(SCAN_ENABLE_PORT)] getNet]]
set buffers 0
set widest 0
set depth 0
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                incr buffers
                lappend next [pin_net $inst Y]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} {
        incr depth
    }
    set level $next
}
set file [open $reports/scan_enable.rpt w]
puts $file [format "%-16s %6d" buffers $buffers]
puts $file [format "%-16s %6d" levels $depth]
puts $file [format "%-16s %6d" largest_fanout $widest]
close $file

foreach file {scan_chains scan_enable} {
    puts [string trim [read [open $reports/$file.rpt]]]
}

save_stage

# Netlist of the stitched chains, for the shift simulation and equivalence
write_verilog $::env(LAYOUT_OUT).v
