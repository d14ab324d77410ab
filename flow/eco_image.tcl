# ----------------------------------------------------------------------
# eco_image.tcl   Picture of the ECO's new cells and spares
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
read_lefs
read_def $::env(LAYOUT_DEF)

# Only the SRAMs, the cells that the ECO added and the spares are kept in
# this session, so that they stand out. Nothing is written back.
set keep_prefixes [list $::env(ECO_PREFIX) $::env(SPARE_PREFIX)]
set kept 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach prefix $keep_prefixes {
        if {[string match ${prefix}* $name]} {
            set found 1
        }
    }
    if {$found} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
    }
}
if {$kept == 0} {
    error "no instance named $keep_prefixes* in $::env(LAYOUT_DEF)"
}
puts "eco_image: $kept cells kept"

# Wires, and the supply nets with their pins, which would hide the cells
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        odb::dbNet_destroy $net
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -resolution 0.1 $::env(IMAGE)
