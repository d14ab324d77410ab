# ----------------------------------------------------------------------
# setup.tcl   Libraries, design loading and stage output
# ----------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

proc read_lefs {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $::env(VT_FLAVOURS) {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

proc read_libraries {} {
    global platform
    read_lefs
    set corner $::env(CORNER)
    foreach vt $::env(VT_FLAVOURS) {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty $lib
            }
        }
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------

proc set_wire_models {} {
    global platform
    source $platform/setRC.tcl

    # The platform leaves M8 and M9 without resistance, which stops the
    # grid analysis. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Parasitics extracted from the routed wires. The timer sees them only
# once they come back through a SPEF, so they are written to FILE and read
# for each named corner (one read of a SPEF serves only the first corner).
# With no corners named, the single corner of read_libraries reads them.
proc read_extracted {file {corners {}}} {
    global platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    if {[llength $corners] == 0} {
        read_spef $file
    }
    foreach corner $corners {
        read_spef -corner $corner $file
    }
    check_wires_seen
}

# Stops unless the timer sees wire capacitance on the longest-wired signal
# net among the first thousand, so that no figure is taken without wires.
proc check_wires_seen {} {
    set best ""
    set length 0
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set wire_length [[$net getWire] getLength]
        if {$wire_length > $length} {
            set best $net
            set length $wire_length
        }
        if {[incr count] >= 1000} {
            break
        }
    }
    if {$best eq ""} {
        error "no routed signal net to check the parasitics on"
    }
    set name [string map {\\ ""} [$best getName]]
    with_output_to_variable text {report_net -digits 3 $name}
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap] || $cap <= 0} {
        error "the timer sees no wire on net $name after reading the parasitics"
    }
    puts "parasitics read: net $name, [format %.1f [microns $length]] um of wire, $cap fF"
}

# Needs the tracks, so it follows the floorplan
proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                       -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# ----------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------

proc load_stage {} {
    read_libraries
    if {[info exists ::env(LAYOUT_IN)]} {
        read_db $::env(LAYOUT_IN)
        set_layers
    } else {
        read_verilog $::env(NETLIST)
        link_design $::env(DESIGN_NAME)
    }
    read_sdc $::env(SDC_FILE)
    set_wire_models
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {} {
    set out $::env(LAYOUT_OUT)
    write_db  $out.odb
    write_def $out.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
    return [expr {round($um * [[block] getDbUnitsPerMicron])}]
}

# Scan twin of a flop master, or "" for cells without one
proc scan_twin {master_name} {
    if {[regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
        return SDFH$drive
    }
    if {[regexp {^DFFLQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> drive]} {
        return SDFL$drive
    }
    return ""
}

# Instance name as written in the netlist, without the escapes of the database
proc plain_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

proc lane_of {name} {
    if {![regexp $::env(LANE_REGEX) $name -> lane]} {
        error "no lane index in $name"
    }
    return $lane
}

# ----------------------------------------------------------------------
# Scan domains
# ----------------------------------------------------------------------

proc pin_net {inst pin} {
    return [[$inst findITerm $pin] getNet]
}

# The clock port behind a net, through buffers, inverters and clock gates
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
            set upstream [$driver findITerm $input]
            if {$upstream ne "NULL" && [$upstream getNet] ne "NULL"} {
                set root [clock_root [$upstream getNet]]
            }
        }
    }
    set clock_roots($net) $root
    return $root
}

proc domain_of {inst} {
    return [clock_root [pin_net $inst CLK]]
}

# A first synchronizer stage samples a flop of the other domain, seen
# through buffers and inverters only.
proc first_stage {inst} {
    set net [pin_net $inst D]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [$driver getMaster]
        if {[$master isSequential]} {
            return [expr {[$driver findITerm CLK] ne "NULL" && [domain_of $driver] ne [domain_of $inst]}]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [llength [$driver getITerms]] > 4} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}
