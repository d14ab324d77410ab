# ----------------------------------------------------------------------
# cts.tcl   Clock trunk, clock trees and timing repair
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

set reports $::env(REPORT_DIR)
set db [ord::get_db]

# ----------------------------------------------------------------------
# Libraries at both corners
# ----------------------------------------------------------------------

# Setup is repaired at the slow corner and hold is read at the fast one,
# so this stage loads both instead of the single corner of load_stage.
set corners [list slow $::env(CORNER) fast $::env(HOLD_CORNER)]
define_corners {*}[dict keys $corners]
read_lefs
dict for {corner suffix} $corners {
    foreach vt $::env(VT_FLAVOURS) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*] {
                read_liberty -corner $corner $lib
            }
        }
    }
    # The SRAM views are typical only and serve both corners.
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty -corner $corner $lib
    }
}

read_db $::env(LAYOUT_IN)
set_layers
read_sdc $::env(SDC_FILE)
set_wire_models
set_dont_use $::env(DONT_USE_CELLS)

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

# It runs east along the south edge and then north, one buffer every
# CTS_TRUNK_STEP. Buffers that land on a macro are moved to the nearest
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
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {round($stage * $spacing)}]
    if {$along <= $east} {
        set x [expr {$pin_x + $along}]
        set y $edge_y
    } else {
        set x $tap_x
        set y [expr {$edge_y + $along - $east}]
    }
    set buffer [odb::dbInst_create [block] $trunk_master clk_core_trunk_$stage]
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

# Each SRAM joins the register leaf nearest to its clock pin. Leaves that
# drive clock gates only are skipped, since they run a gate delay early.
set leaves {}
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
                lappend next [pin_net [$iterm getInst] Y]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set drives_register 1
            }
        }
        if {$drives_register} {
            lappend leaves $net
        }
    }
    set level $next
}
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
    $iterm connect $nearest
    puts [format "%-44s on %-28s %6.1f um" [plain_name [$iterm getInst]] [$nearest getName] [microns $best]]
}

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

# Port budgets follow the mean clock arrival, which the SDC finds only
# once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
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
