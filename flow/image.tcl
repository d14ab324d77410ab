# ----------------------------------------------------------------------
# image.tcl   Picture of a layout from its DEF
# ----------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl
read_lefs
read_def $::env(LAYOUT_DEF)

# Display controls need the GUI, so the grid is taken out of this
# session instead, to show the cells. Nothing is written back.
foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
save_image -resolution 0.1 $::env(IMAGE)
