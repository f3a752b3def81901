# ==============================================================================
# netlist.tcl: names and cells of the written netlist
# ==============================================================================
# Sourced by the stages that write the routed netlist (finish, eco, views).

# Masters without a signal pin (tap and fill cells), which a logical netlist
# leaves out, since they have no simulation model
proc physical_only_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} continue
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Verilog keeps nets and instances in one name space, so a net named like an
# instance (the clock tree's trunk and leaf buffers drive nets of their own
# name) is renamed before the netlist is written. Returns the count.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        set suffix 0
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
            set new ${name}_net[incr suffix]
        }
        $net rename $new
        incr renamed
    }
    return $renamed
}

# The repair stage gives an output port a buffer that drives a net of its
# own (port_net_N), while the net inside can keep the port's name. Verilog
# reads a port and a net of one name as one signal, so the written netlist
# had the buffer drive its own input and fight the logic on the port (run
# R10: 36 loops and 36 ports with two drivers, sign-off structure). Such a
# net swaps names with the port's net. Returns the count.
proc rename_port_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach bterm [$block getBTerms] {
        set name     [$bterm getName]
        set inside   [$block findNet $name]
        set port_net [$bterm getNet]
        if {$inside eq "NULL" || $port_net eq "NULL" || $inside eq $port_net} continue
        set other [$port_net getName]
        $port_net rename ${other}_renaming
        $inside rename $other
        $port_net rename $name
        incr renamed
    }
    return $renamed
}

# The routed netlist without physical-only cells
proc write_logical_verilog {path} {
    write_verilog -remove_cells [physical_only_masters] $path
}
