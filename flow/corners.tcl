# ----------------------------------------------------------------------
# corners.tcl   Slow and fast libraries for the stages after the tree
# ----------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, so the
# stages from the clock tree on load both instead of the single corner of
# load_stage. The SRAM views are typical only and serve both corners.
proc load_corners {} {
    global platform
    set corners [list slow $::env(CORNER) fast $::env(HOLD_CORNER)]
    define_corners {*}[dict keys $corners]
    set ::corner_names [dict keys $corners]
    read_lefs
    dict for {corner suffix} $corners {
        foreach vt $::env(VT_FLAVOURS) {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_*.lib*] {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach lib $::env(ADDITIONAL_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $::env(LAYOUT_IN)
    set_layers
    set_wire_models
    set_dont_use $::env(DONT_USE_CELLS)
}

# Port budgets follow the mean clock arrival, which the SDC finds only
# once the tree is marked as built.
proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}
