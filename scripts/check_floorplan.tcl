# ----------------------------------------------------------------------
# check_floorplan.tcl   Placed layout against the floorplan targets
# ----------------------------------------------------------------------

source [file dirname [info script]]/../flow/setup.tcl
read_lefs
read_def $::env(LAYOUT_DEF)

set failures 0
proc check {name ok detail} {
    global failures
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr failures
    }
}

set die   [[block] getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]

# ----------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------

# The die is 2:1, long east-west, within 0.5% of the ratio.
set ratio [expr {$die_w / $die_h}]
check outline [expr {abs($ratio - 2.0) <= 0.01}] \
    [format "%.3f x %.3f um, ratio %.4f (2 +- 0.01)" $die_w $die_h $ratio]

# Utilization at the floorplan, from the flow's report, within 0.5 points of 63%
set utilization ""
set report $::env(REPORT_DIR)/floorplan.rpt
if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[lindex $line 0] eq "utilization_pct"} {
            set utilization [lindex $line 1]
        }
    }
    close $file
}
if {$utilization eq ""} {
    check utilization 0 "no utilization_pct in $report"
} else {
    check utilization [expr {abs($utilization - 63.0) <= 0.5}] \
        [format "%.2f%% at floorplan (63 +- 0.5)" $utilization]
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

set sides {
    west  {lvl_* desc_*}
    east  {res_*}
    north {snap_*}
    south {ahb_* clk_fab clk_core rst_core_n rst_fab_n scan_* test_mode}
}

# Edge that a pin box touches
proc pin_side {bterm} {
    global die_w die_h
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set lx [microns [$box xMin]]
    set ly [microns [$box yMin]]
    set ux [microns [$box xMax]]
    set uy [microns [$box yMax]]
    if {$lx <= 0.001} { return west }
    if {$ux >= $die_w - 0.001} { return east }
    if {$ly <= 0.001} { return south }
    if {$uy >= $die_h - 0.001} { return north }
    return inside
}

set wrong {}
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend wrong "$name unplaced"
        continue
    }
    set side [pin_side $bterm]
    if {$side ne $expected} {
        lappend wrong "$name on $side, not [expr {$expected eq "" ? "in the table" : $expected}]"
        continue
    }
    dict incr counts $side
}
check pins [expr {[llength $wrong] == 0}] \
    "west [dict get $counts west], east [dict get $counts east], north [dict get $counts north], south [dict get $counts south]"
foreach line [lrange $wrong 0 19] {
    puts "     $line"
}

# The core clock enters within 10 um of the south-west corner.
set clock [[block] findBTerm clk_core]
set clock_box [[lindex [$clock getBPins] 0] getBBox]
set clock_x [microns [$clock_box xMin]]
check clock_pin [expr {[pin_side $clock] eq "south" && $clock_x <= 10.0}] \
    [format "clk_core at x = %.3f um on the south edge (10 um or less)" $clock_x]

# ----------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------

set macros {}
set bad {}
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set orient [$inst getOrient]
    if {$orient ni {R0 MY} || ![$inst isFixed]} {
        lappend bad "[$inst getName] $orient [$inst getPlacementStatus]"
    }
}
check macros [expr {[llength $macros] == 10 && [llength $bad] == 0}] \
    "[llength $macros] SRAMs, all fixed at R0 or MY"
foreach line $bad {
    puts "     $line"
}

# No standard cell within the rows' halo around a macro
set halo_x [dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
            [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
set soft 0
foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
check keep_outs [expr {[llength $intruders] == 0 && $soft > 0}] \
    "[llength $intruders] cells inside the macro halos, $soft soft blockages at channel mouths"
foreach line [lrange $intruders 0 9] {
    puts "     $line"
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signals stay on M1 to M7; M8 and M9 carry the supply alone.
set tech [[[block] getDataBase] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set settings_ok [expr {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] <= $top_level}]
set high {}
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend high [$bterm getName]
                }
            }
        }
    }
}
check layers [expr {$settings_ok && [llength $high] == 0}] \
    "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), [llength $high] signal nets or pins above M7"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A net reaches a port directly or through the buffers, inverters and
# delay cells that repair puts in front of it
proc reaches_port {net port} {
    set level [list $net]
    for {set depth 0} {$depth < 64 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach net $level {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return 1
                }
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [pin_net [$iterm getInst] Y]
                }
            }
        }
        set level $next
    }
    return 0
}

# The flop whose SI a chain net feeds, directly or through the buffers,
# inverters and delay cells that repair puts on the net
proc next_scan_flop {net} {
    set level [list $net]
    for {set depth 0} {$depth < 64 && [llength $level] > 0} {incr depth} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
                if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [pin_net [$iterm getInst] Y]
                }
            }
        }
        set level $next
    }
    return ""
}

# A pin is tied when a tie cell drives its net.
proc tied {inst pin} {
    set net [pin_net $inst $pin]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Used spares of a metal ECO, one line "name master function" each, as a
# dict of name to master and function
proc read_used_spares {path prefix} {
    if {$prefix eq ""} {
        error "SPARE_USED is set but SPARE_PREFIX is empty"
    }
    if {[catch {open $path} file]} {
        error "cannot read the used spares $path: $file"
    }
    set lines [split [read $file] \n]
    close $file

    set masters [dict create]
    foreach inst [[block] getInsts] {
        set name [plain_name $inst]
        if {[string match $prefix* $name]} {
            dict set masters $name [[$inst getMaster] getName]
        }
    }

    set used [dict create]
    set first [dict create]
    set number 0
    foreach line $lines {
        incr number
        set text [string trim $line]
        if {$text eq "" || [string index $text 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+([A-Za-z0-9_]+)\s+([A-Za-z_][A-Za-z0-9_]*)$} $text -> name master function]} {
            error "unparsed line $number in $path: $text"
        }
        set where "$path line $number"
        if {[dict exists $first $name]} {
            error "$where names $name again, first named on line [dict get $first $name]"
        }
        if {![string match $prefix* $name]} {
            error "$where names $name, which lacks the spare prefix $prefix"
        }
        if {![dict exists $masters $name]} {
            error "$where names $name, which is not in the layout"
        }
        if {[dict get $masters $name] ne $master} {
            error "$where gives $name as $master, the layout has [dict get $masters $name]"
        }
        dict set first $name $number
        dict set used $name [list $master $function]
    }
    return $used
}

# Each chain runs from scan_in[k] to scan_out[k] in one clock domain and
# ends on no first synchronizer stage; together they hold every scan flop.
# Spare flops (SPARE_PREFIX) stay off the chains with their clock, data
# and scan pins tied, so that the prefix hides no working flop. A spare
# named in the used spares is an ordinary scan flop.
proc chain_report {used} {
    set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
    set flops 0
    set spares {}
    set used_flops {}
    set loose {}
    foreach inst [[block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        if {$prefix eq "" || ![string match $prefix* [$inst getName]]} {
            incr flops
            continue
        }
        if {[dict exists $used [plain_name $inst]]} {
            lappend used_flops $inst
            incr flops
            continue
        }
        lappend spares $inst
        foreach pin {CLK D SE SI} {
            if {![tied $inst $pin]} {
                lappend loose [$inst getName]/$pin
            }
        }
    }

    set expected 0
    foreach spec $::env(SCAN_CHAINS) {
        lassign [split $spec :] domain count
        for {set k 0} {$k < $count} {incr k} {
            lappend expected $domain
        }
    }
    set expected [lrange $expected 1 end]

    set problems {}
    set seen 0
    set chained {}
    for {set chain 0} {$chain < [llength $expected]} {incr chain} {
        set net [[[block] findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"] getNet]
        set out "$::env(SCAN_OUT_PORT)\[$chain\]"
        set domains {}
        set last ""
        set length 0
        while {$net ne "NULL" && $length <= $flops} {
            if {[reaches_port $net $out]} {
                break
            }
            set next [next_scan_flop $net]
            if {$next eq ""} {
                lappend problems "chain $chain breaks after [expr {$last eq "" ? "its port" : [$last getName]}]"
                break
            }
            if {$next in $spares} {
                lappend problems "chain $chain holds the spare flop [$next getName]"
            }
            if {$next in $used_flops} {
                lappend chained $next
            }
            lappend domains [domain_of $next]
            set last $next
            set net [pin_net $next QN]
            incr length
        }
        incr seen $length
        set domains [lsort -unique $domains]
        if {$length > 0 && $domains ne [list [lindex $expected $chain]]} {
            lappend problems "chain $chain in [join $domains {, }], not [lindex $expected $chain]"
        }
        if {$last ne "" && [first_stage $last]} {
            lappend problems "chain $chain ends on the first synchronizer stage [$last getName]"
        }
    }
    if {$seen != $flops} {
        lappend problems "chains hold $seen of $flops scan flops"
    }
    set unchained {}
    foreach inst $used_flops {
        if {$inst ni $chained} {
            lappend unchained [plain_name $inst]
        }
    }
    if {[llength $unchained] > 0} {
        lappend problems "[llength $unchained] used spare flops are in no chain, such as [lindex [lsort $unchained] 0]"
    }
    if {[llength $loose] > 0} {
        lappend problems "[llength $loose] pins of spare flops are not tied, such as [lindex $loose 0]"
    }
    return [list [llength $expected] $seen [llength [lsort -unique $chained]] [llength $spares] $problems]
}

if {$::env(SCAN_STITCHED)} {
    set used [dict create]
    set used_note ""
    set used_path [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
    set prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
    if {$used_path ne "" && [catch {read_used_spares $used_path $prefix} used]} {
        check chains 0 "not checked: $used"
    } else {
        lassign [chain_report $used] chains seen used_chained spares problems
        if {$used_path ne ""} {
            set used_note ", $used_chained used spare flops chained"
        }
        check chains [expr {[llength $problems] == 0}] \
            "$chains chains, $seen flops$used_note[expr {$spares > 0 ? ", $spares spare flops left out" : ""}]"
        foreach line [lrange $problems 0 19] {
            puts "     $line"
        }
    }
} else {
    puts [format "%-4s %-12s %s" NOTE chains "not stitched yet (SCAN_STITCHED = 0), not checked"]
}

if {$failures > 0} {
    puts "FAIL check_floorplan: $failures checks"
    exit 1
}
puts "PASS check_floorplan"
