# ----------------------------------------------------------------------
# synth.tcl   Synthesis of blackcap_re at the slow corner
# ----------------------------------------------------------------------
# Run by the Makefile as: gatesyn tools/synth.tcl
# Inputs by environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_OUT,
# SYNTH_THREADS, PLATFORM_DIR.

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# LVT first: it gives the registers and the time unit. RVT for area
# where there is slack. SLVT is kept out here and left to placement
# repair, to stay well under the 28% cap.
set lib_dir $platform/lib/NLDM
foreach vt {L R} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*] {
            read_liberty $lib
        }
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# weak and half-drive cells, scan flops (swapped in after the floorplan),
# inferred clock gates, latches, negative-edge flops and DFFHQx4 (no scan twin)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFL* DFFHQx4*}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_rtl -top $top {*}$::env(SYNTH_FILES)

# Kept hierarchy only for the count of cells by unit; the layout takes
# the flat netlist.
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all
}
set_reset_inputs {rst_core_n rst_fab_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------

synthesize -effort medium -stages $out/stages

report_results                       > $out/results.txt
report_cell_usage                    > $out/cell_usage.txt
report_checks -path_count 20         > $out/paths.txt
report_wns                           > $out/wns.txt
write_netlist $out/$top.v
write_register_record $out/registers.tsv
