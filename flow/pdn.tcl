# ----------------------------------------------------------------------
# pdn.tcl   Power grid from M1 rails to the M9 supply pins
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
load_stage

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# local straps, which also cross the SRAMs' M4 supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513

# M7 carries only the ties from M6 up to the mesh, at a wide pitch to
# leave the layer to signals.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(PDN_M7_PITCH) -offset 2.0

# mesh, whose M9 straps are the block's supply pins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $::env(PDN_M9_PITCH) -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V7 cuts are 32 nm wide and the rule deck spaces them 45 nm
# apart, closer than pdngen's default arrays; V8 likewise needs 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

# The core's M5 straps run over the SRAMs; this grid adds their vias
# down to the macros' M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells [list $::env(LEVEL_RAM_MASTER) $::env(SNAP_RAM_MASTER)] \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
                $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net
}
save_stage
