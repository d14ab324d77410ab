# ----------------------------------------------------------------------
# cts.tcl   Clock trunk, clock trees and timing repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set reports $::env(REPORT_DIR)
set db [ord::get_db]

source [file dirname [info script]]/corners.tcl
load_corners
read_sdc $::env(SDC_FILE)

# The platform prices clock wires at the M2 to M3 average; the tree is
# routed on M5 and above, which has a third of that resistance.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers. Their pins are taken off the clock here
# and hung on the register tree once it stands.
set clock_port [[block] findBTerm $::env(CLOCK_PIN)]
set clock_net  [$clock_port getNet]
set memories {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend memories $iterm
    }
}
foreach iterm $memories {
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The trunk ends at the mean position of the lane registers.
set sum_x 0
set sum_y 0
set count 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp $::env(LANE_REGEX) [$inst getName]]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
}
set tap_x [expr {$sum_x / $count}]
set tap_y [expr {$sum_y / $count}]

# It runs east along the south edge and then north, from a buffer beside
# the pin and then one every CTS_TRUNK_STEP, so the port's driver sees
# only a short wire. Buffers that land on a macro are moved to the nearest
# free row by the legalization below.
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set core [[block] getCoreArea]
set edge_y [expr {[$core yMin] + [dbu 1.0]}]
set east  [expr {$tap_x - $pin_x}]
set north [expr {$tap_y - $edge_y}]
set length [expr {$east + $north}]
set step [dbu $::env(CTS_TRUNK_STEP)]
set stages [expr {max(1, int(ceil(double($length) / $step)))}]
set spacing [expr {double($length) / $stages}]

set trunk_master [$db findMaster $::env(CTS_TRUNK_BUFFER)]
set trunk_buffers {}
set trunk_nets [list $clock_net]
set previous $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {round($stage * $spacing)}]
    if {$along <= $east} {
        set x [expr {max($pin_x + $along, [$core xMin] + [$trunk_master getWidth])}]
        set y $edge_y
    } else {
        set x $tap_x
        set y [expr {$edge_y + $along - $east}]
    }
    set buffer [odb::dbInst_create [block] $trunk_master clk_core_trunk_buffer_$stage]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    lappend trunk_buffers $buffer
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create [block] clk_core_trunk_$stage]
    [$buffer findITerm Y] connect $previous
    lappend trunk_nets $previous
}
set tap_net $previous

# Every other sink of the port moves to the tap.
foreach iterm [$clock_net getITerms] {
    if {[$iterm getInst] ne [lindex $trunk_buffers 0]} {
        $iterm disconnect
        $iterm connect $tap_net
    }
}

lassign $::env(CTS_TRUNK_LAYERS) low high
create_ndr -name $::env(CTS_TRUNK_RULE) -width "$low:$high *2" -spacing "$low:$high *2"
foreach net $trunk_nets {
    assign_ndr -ndr $::env(CTS_TRUNK_RULE) -net [$net getName]
}

# Clock nets that reach no register pin, the trunk among them, are kept
# to the trunk layers, so their estimates match the later routes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $low-$high

detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
}
# The tap net stays free, because the tree is built on it.
set_dont_touch [get_cells [lmap buffer $trunk_buffers {$buffer getName}]]
set_dont_touch [get_nets [lmap net [lrange $trunk_nets 0 end-1] {$net getName}]]

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

# A lane's pipeline gate drives some 2,200 registers, so its branch is
# the longest and sets the insertion delay of every other branch. Gates
# with that many sinks take the fast, strong gate cell; the wrapper's
# small one serves the context gates of 24 registers.
set wide_gate [$db findMaster $::env(CTS_WIDE_GATE)]
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [llength [[pin_net $inst GCLK] getITerms]]
        if {$sinks > $::env(CTS_WIDE_GATE_SINKS)} {
            $inst swapMaster $wide_gate
            puts [format "%-48s %5d sinks, now %s" [plain_name $inst] $sinks [$wide_gate getName]]
        }
    }
}

# With a list of nets, the tree builder leaves the trunk alone, and a
# gated branch gets a tree only if its net is listed. Built in one call,
# the gated branches came out about 250 ps later than the free ones, so
# they are built first and the tap tree then balances against them.
set gated_nets {}
foreach inst [[block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated_nets [[pin_net $inst GCLK] getName]
    }
}
set fabric_net [[[block] findBTerm $::env(FABRIC_CLOCK_PIN)] getNet]
set root_buffer [lindex $::env(CTS_BUFFERS) end]

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [concat $gated_nets [list [$fabric_net getName]]] \
    -buf_list $::env(CTS_BUFFERS) -root_buf $root_buffer -max_skew $::env(CTS_MAX_SKEW) -no_inverters

estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$tap_net getName]] \
    -buf_list $::env(CTS_BUFFERS) -root_buf $root_buffer -max_skew $::env(CTS_MAX_SKEW) -no_inverters

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from
# the net one level above the register leaf nearest to the pin. Hung on
# a leaf net, the SRAMs' large clock pins came out 50 ps after the
# registers, and one 73 um from its leaf had a 151 ps slew. Leaves that
# drive clock gates only are skipped, since they run a gate delay early.
set leaves {}
set parent [dict create]
set level [list $tap_net]
while {[llength $level] > 0} {
    set next {}
    foreach net $level {
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[string match BUF* [$master getName]]} {
                set child [pin_net [$iterm getInst] Y]
                dict set parent $child $net
                lappend next $child
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register && [dict exists $parent $net]} {
            lappend leaves [dict get $parent $net]
        }
    }
    set level $next
}
set leaves [lsort -unique $leaves]

set memory_buffer [$db findMaster $::env(CTS_MEMORY_BUFFER)]
set index 0
foreach iterm $memories {
    lassign [$iterm getAvgXY] found memory_x memory_y
    set nearest ""
    set best 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] x y
                set distance [expr {abs($x - $memory_x) + abs($y - $memory_y)}]
                if {$nearest eq "" || $distance < $best} {
                    set nearest $net
                    set best $distance
                }
            }
        }
    }

    # Outside the macro on its pin edge; legalization puts it in a row
    set box [[$iterm getInst] getBBox]
    if {abs($memory_x - [$box xMax]) < abs($memory_x - [$box xMin])} {
        set x [expr {[$box xMax] + [dbu $::env(MACRO_ROWS_HALO_X)]}]
    } else {
        set x [expr {[$box xMin] - [dbu $::env(MACRO_ROWS_HALO_X)] - [$memory_buffer getWidth]}]
    }
    set buffer [odb::dbInst_create [block] $memory_buffer clk_core_memory_buffer_$index]
    $buffer setLocation $x $memory_y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create [block] clk_core_memory_$index]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
    incr index
    puts [format "%-44s on %-28s %6.1f um" [plain_name [$iterm getInst]] [$nearest getName] [microns $best]]
}
detailed_placement

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

read_constraints_after_tree

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# Hold is repaired at the fast corner with a margin for the routes to come.
# The SRAMs' typical-only views need their inputs held longest.
estimate_parasitics -placement
repair_input_hold $::env(HOLD_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max                       > $reports/cts_wns.rpt
report_tns                                   >> $reports/cts_wns.rpt
report_wns                                   >> $reports/cts_wns.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
    -format full_clock_expanded              > $reports/cts_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 20 \
    -format full_clock_expanded              > $reports/cts_paths.rpt
report_clock_skew -corner slow               > $reports/cts_skew.rpt
report_clock_skew -corner fast -hold        >> $reports/cts_skew.rpt
report_design_area                            > $reports/cts_area.rpt
with_output_to_variable hold_path {report_checks -path_delay min -corner fast -format end}
set file [open $reports/cts_wns.rpt a]
puts $file "hold at the fast corner"
puts $file [string trim $hold_path]
close $file

foreach file {cts_wns cts_area} {
    puts [string trim [read [open $reports/$file.rpt]]]
}

save_stage
