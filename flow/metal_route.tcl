# ----------------------------------------------------------------------
# metal_route.tcl   Routes of the nets that a metal ECO touched
# ----------------------------------------------------------------------

source [file dirname [info script]]/eco_common.tcl

# New nets are routed on METAL_LAYERS. Touched nets keep their wires, and
# the router adds and takes away what their new and lost pins need; set
# to the same layers, a net with wire above them was routed anew, which
# cut more masks (ECO trial). The router also moves neighbours to make
# way, on every layer, and holds no net that is marked dont_touch.
proc route_touched {reports stage} {
    set nets {}
    foreach name [dict keys $::touched] {
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            error "touched net $name is gone"
        }
        lappend nets $net
    }
    puts "[llength $nets] nets touched"
    set out [open $reports/${stage}_touched.txt w]
    foreach net $nets {
        puts $out [$net getName]
    }
    close $out
    set fresh {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} {
            lappend fresh [string map {\\ ""} [$net getName]]
        }
    }
    set_net_routing -layers $::env(METAL_LAYERS) $fresh

    route_changed $reports $stage
    set faults [check_wiring -verbose]
    if {$faults > 0} {
        error "$faults wiring faults after the route"
    }
}
