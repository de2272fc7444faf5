# Routed repair helpers

# Time the routed layout on extracted wires. The parasitics go through a
# SPEF file, because repair otherwise times on its own wire estimates and
# sees hold misses at the input ports as met. Shorts that routing may leave
# are kept, since the router's DRC report and sign-off count them.
proc read_extracted {file} {
    global extraction_rules
    extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
    write_spef $file
    read_spef $file
}

# Record each net's pins and their places, to find the nets that repair touches
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        set places {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend places [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]
        }
        dict set pins [$net getName] [lsort $places]
    }
    return $pins
}

# Find the ports that meet logic with no buffer between, which repair
# leaves behind where it removes or bypasses a port buffer
proc unbuffered_ports {block} {
    set ports {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend ports $bterm
                break
            }
        }
    }
    return $ports
}

# Put a buffer between a port and the cells on its net, at the pin
proc buffer_port {block bterm master name} {
    set port_net [$bterm getNet]
    set inner_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner_net
    }
    set inst [odb::dbInst_create $block $master $name]
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $inner_net
    } else {
        [$inst findITerm A] connect $inner_net
        [$inst findITerm Y] connect $port_net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}
