# ----------------------------------------------------------------------
# scan_swap.tcl   Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

set db [[block] getDataBase]

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Each flop is rebuilt as its twin under the same name, because odb only
# swaps masters with identical pins. Until the chains are stitched, SI
# takes the flop's own QN: a tie cell on every flop would add one cell
# per flop, and one shared tie net a buffer tree, both to be removed
# again at stitching.
proc swap_flops {} {
    global db
    set scan_enable [port_net $::env(SCAN_ENABLE_PORT)]
    set swapped [dict create]
    set kept    [dict create]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} {
            continue
        }
        set name [$master getName]
        if {[string match SDF* $name] || [string match ICG* $name]} {
            continue
        }
        set twin [scan_twin $name]
        if {$twin eq ""} {
            if {[$master findMTerm Q] ne "NULL"} {
                error "[$inst getName] ($name) has no scan twin with the same outputs"
            }
            dict incr kept $name
            continue
        }

        set inst_name [$inst getName]
        set clock  [pin_net $inst CLK]
        set data   [pin_net $inst D]
        set output [pin_net $inst QN]
        odb::dbInst_destroy $inst

        set new [odb::dbInst_create [block] [$db findMaster $twin] $inst_name]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create [block] ${inst_name}_qn]
        }
        [$new findITerm CLK] connect $clock
        [$new findITerm D]   connect $data
        [$new findITerm QN]  connect $output
        [$new findITerm SE]  connect $scan_enable
        [$new findITerm SI]  connect $output
        dict incr swapped "$name -> $twin"
    }

    dict for {pair count} $swapped {
        puts [format "swapped  %-52s %6d" $pair $count]
    }
    dict for {name count} $kept {
        puts [format "no twin  %-52s %6d" $name $count]
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Chains of each domain cut the die into strips of equal flop counts
# from west to east, and run up and down the strips in turn. A chain may
# not end on a first synchronizer stage, so such a flop is moved back
# from the end.
proc stitch_chains {} {
    set flops [dict create]
    foreach inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend flops [domain_of $inst] [list $x $y $inst]
    }

    set chain 0
    foreach spec $::env(SCAN_CHAINS) {
        lassign [split $spec :] domain count
        if {![dict exists $flops $domain]} {
            error "no scan flops in $domain"
        }
        set members [lsort -integer -index 0 [dict get $flops $domain]]
        set total [llength $members]
        for {set strip 0} {$strip < $count} {incr strip} {
            set first [expr {$strip * $total / $count}]
            set last  [expr {($strip + 1) * $total / $count - 1}]
            set order [lsort -integer -index 1 [lrange $members $first $last]]
            if {$strip % 2} {
                set order [lreverse $order]
            }
            stitch_one $chain [lmap member $order {lindex $member 2}]
            incr chain
        }
        dict unset flops $domain
    }
    if {[dict size $flops] > 0} {
        error "scan flops in domains without chains: [dict keys $flops]"
    }
}

proc stitch_one {chain insts} {
    set tail [expr {[llength $insts] - 1}]
    while {$tail > 0 && [first_stage [lindex $insts $tail]]} {
        set insts [linsert [lreplace $insts $tail $tail] 0 [lindex $insts $tail]]
        incr tail -1
    }
    if {[first_stage [lindex $insts end]]} {
        error "chain $chain holds only first synchronizer stages"
    }

    set previous [port_net "$::env(SCAN_IN_PORT)\[$chain\]"]
    # Column flops are kept from repair, which also bars their pins from
    # being rewired; that is lifted for the SI pin alone.
    foreach inst $insts {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        $inst setDoNotTouch $kept
        set previous [pin_net $inst QN]
    }

    # The port was tied low in the netlist. Its port buffer, if placement
    # added one, now takes the chain; a tie cell left without loads is
    # removed with its net.
    set out [[block] findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]
    set buffer ""
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [[$iterm getInst] findITerm A]
        }
    }
    if {$buffer ne ""} {
        set old [$buffer getNet]
        $buffer disconnect
        $buffer connect $previous
    } else {
        set old [$out getNet]
        $out disconnect
        $out connect $previous
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set iterms [$old getITerms]
        if {[llength $iterms] == 1} {
            set tie [[lindex $iterms 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        if {[llength [$old getITerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    puts [format "chain %2d  %-8s %5d flops  %s .. %s" $chain [domain_of [lindex $insts 0]] \
              [llength $insts] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

# ----------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------

if {[info exists ::env(SCAN_STITCH)] && $::env(SCAN_STITCH)} {
    stitch_chains
} else {
    swap_flops
}
save_stage
