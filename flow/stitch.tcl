# ==============================================================================
# stitch.tcl: scan chains ordered by placement
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build/place.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

# The driver of a net: {port NAME}, {inst INST PIN} or {}
proc driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return {}
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Source of a net through buffers and inverters: {port NAME}, {inst INST PIN}
# or {} for logic
proc source_of {net} {
    while {1} {
        set found [driver $net]
        if {[lindex $found 0] ne "inst"} {
            return $found
        }
        set inst [lindex $found 1]
        if {![is_repeater $inst]} {
            return $found
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock port behind a flip-flop's clock pin, through clock gates and
# repeaters
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set found [driver $net]
        switch [lindex $found 0] {
            port {
                return [lindex $found 1]
            }
            inst {
                set inst [lindex $found 1]
                if {[regexp {^ICG} [[$inst getMaster] getName]]} {
                    set net [[$inst findITerm CLK] getNet]
                } elseif {[is_repeater $inst]} {
                    set net [[$inst findITerm A] getNet]
                } else {
                    error "[$flop getName]: clock passes through [$inst getName]"
                }
            }
            default {
                error "[$flop getName]: clock has no driver"
            }
        }
    }
}

# The one flip-flop that a flip-flop's output feeds, through repeaters only,
# when it feeds nothing else; scan inputs are not counted
proc only_follower {flop} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[llength [$net getBTerms]]} {
            return ""
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $inst]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {$pin eq "SI"} {
                continue
            } elseif {$pin eq "D" && [regexp {^SDFH} [[$inst getMaster] getName]]} {
                lappend found $inst
            } else {
                return ""
            }
        }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
}

# ------------------------------------------------------------------------------
# Flip-flops by domain
# ------------------------------------------------------------------------------

set domain {}
set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set port [clock_port $inst]
    if {$port ni {clk pclk}} {
        error "[$inst getName] is clocked from $port"
    }
    dict set domain $inst $port
    dict lappend flops $port $inst
}

# A synchronizer's first stage takes its D from the other domain or from an
# asynchronous reset pin, and each later stage is the one flip-flop that the
# stage before it feeds. A synchronizer is kept whole and in order in its
# chain, so that every stage but the last feeds only the next one and no
# chain ends inside it.
set synchronizers {}
dict for {inst port} $domain {
    set found [source_of [[$inst findITerm D] getNet]]
    set foreign 0
    if {[lindex $found 0] eq "port" && [lindex $found 1] in {rst_n prst_n}} {
        set foreign 1
    } elseif {[lindex $found 0] eq "inst" && [dict exists $domain [lindex $found 1]]} {
        set foreign [expr {[dict get $domain [lindex $found 1]] ne $port}]
    }
    if {!$foreign} continue
    set stages [list $inst]
    while {[set next [only_follower [lindex $stages end]]] ne "" && [dict get $domain $next] eq $port
           && $next ni $stages} {
        lappend stages $next
    }
    if {[llength $stages] < 2} {
        error "synchronizer stage [$inst getName] feeds no single flip-flop"
    }
    lappend synchronizers $stages
}
puts "stitch: [llength $synchronizers] synchronizers"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of 2.16 um, walked in alternate directions
proc serpentine {insts upward} {
    set band [expr {round(2.16 * [[ord::get_db_block] getDefUnits])}]
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# A chain goes out along the west half of its strip and back along the east
# half, so that it starts and ends at its pins.
proc u_order {insts from_south} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [lindex [center $inst] 0] $inst]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $item 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] $from_south] \
                   [serpentine [lrange $sorted $half end] [expr {!$from_south}]]]
}

# The clock gate that a flip-flop's clock comes through, or "" for a
# flip-flop on the ungated tree. Flip-flops of one gate share a branch of the
# clock tree, while two gates' branches can arrive up to 100 ps apart, so
# that a scan step between them is a hold miss.
proc clock_gate {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {1} {
        set found [driver $net]
        if {[lindex $found 0] ne "inst"} {
            return ""
        }
        set inst [lindex $found 1]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# A chain's order kept within clock-gate groups: each group's flip-flops stay
# in the order given and follow one another, and the groups come in the
# order of their mean place in it, so that a chain leaves each gate's branch
# about once and still runs along its strip.
proc gate_grouped {order} {
    set members {}
    set places {}
    set index 0
    foreach flop $order {
        set gate [clock_gate $flop]
        dict lappend members $gate $flop
        dict lappend places $gate $index
        incr index
    }
    set keyed {}
    dict for {gate indices} $places {
        lappend keyed [list [expr {[tcl::mathop::+ {*}$indices] / double([llength $indices])}] $gate]
    }
    set grouped {}
    foreach item [lsort -real -index 0 $keyed] {
        lappend grouped {*}[dict get $members [lindex $item 1]]
    }
    return $grouped
}

# clk: seven strips of equal count, west to east, with pins on the south edge
set keyed {}
foreach inst [dict get $flops clk] {
    lappend keyed [list [lindex [center $inst] 0] $inst]
}
set sorted {}
foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
}
set count [llength $sorted]
set chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_clk}]
    set last  [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
    dict set chains $chain [gate_grouped [u_order [lrange $sorted $first $last] 1]]
}

# pclk: one chain with its pins on the north edge
dict set chains $scan_chain_pclk [gate_grouped [u_order [dict get $flops pclk] 0]]

# Each synchronizer takes the place of its last stage
foreach stages $synchronizers {
    set last [lindex $stages end]
    dict for {chain order} $chains {
        foreach stage [lrange $stages 0 end-1] {
            set index [lsearch -exact $order $stage]
            if {$index >= 0} {
                set order [lreplace $order $index $index]
            }
        }
        set index [lsearch -exact $order $last]
        if {$index >= 0} {
            set order [lreplace $order $index $index {*}$stages]
        }
        dict set chains $chain $order
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

set report [open $stage_dir/stitch.chains.rpt w]
puts $report [format "%-6s %7s %10s %10s  %s" chain flops length_um gate_steps "first .. last"]
dict for {chain order} $chains {
    set scan_in  [port_net scan_in\[$chain\]]
    set scan_out [port_net scan_out\[$chain\]]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $scan_in connect $net
    }
    set length 0
    set steps 0
    set previous {}
    foreach flop $order {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $net
        if {$previous ne ""} {
            lassign [center $previous] x0 y0
            lassign [center $flop] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {[clock_gate $previous] ne [clock_gate $flop]} {
                incr steps
            }
        }
        set net [[$flop findITerm QN] getNet]
        set previous $flop
    }
    foreach stages $synchronizers {
        if {$previous in [lrange $stages 0 end-1]} {
            error "chain $chain ends on synchronizer stage [$previous getName]"
        }
    }

    # The RTL ties the output low; the tie cell goes once it drives nothing
    set tie [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }

    puts $report [format "%-6d %7d %10.1f %10d  %s .. %s" $chain [llength $order] \
        [expr {$length / double([$block getDefUnits])}] $steps [[lindex $order 0] getName] [$previous getName]]
}
close $report

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

check_constraints
check_supply_pins
report_stage_timing stitch

write_db $stage_dir/stitch.odb
