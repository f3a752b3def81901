# ==============================================================================
# common.tcl: views, corners and checks shared by the stages
# ==============================================================================

set_thread_count $::env(NUM_CORES)

set platform $::env(PLATFORM_DIR)
set build    $::env(FLOW_BUILD)
if {[info exists ::env(STAGE_DIR)]} {
    set stage_dir $::env(STAGE_DIR)
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# Signals route on M2 to M7 and the clock on M4 to M7. M1 holds the cell pins
# and rails, and M8 and M9 carry the supplies only.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
set supply_layers {M8 M9}

set table_master    fakeram_256x64
set floorplan_util  0.53
set macro_halo      2.0
set scan_chains_clk 7
set scan_chain_pclk 7

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# LEF or Liberty files from the generated macro list
proc macro_views {extension} {
    set file [open $::env(MACRO_LIST)]
    set text [read $file]
    close $file
    return [lsearch -all -inline [regexp -all -inline {\S+} $text] *.$extension]
}

proc read_physical_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    foreach lef [macro_views lef] {
        read_lef $lef
    }
}

# Slow corner SS 0.63 V 100 C, fast corner FF 0.77 V 25 C. RVT is a
# dont-use cell in every stage but the ECO stage, which swaps cells of hold
# paths to it.
proc read_timing_views {} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners slow fast
    set dir $platform/lib/NLDM
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT SLVT RVT} {
            read_liberty -corner $corner $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty -corner $corner $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        }
        # The macros have a typical view only, read at both corners
        foreach lib [macro_views lib] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021), so they get the extraction rules' values.
proc set_parasitic_layers {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# The platform's dont-use cells, DFFHQx4 (no scan twin) and, until timing
# repair, every SLVT cell
proc set_flow_dont_use {{allow_slvt 0}} {
    if {$allow_slvt} {
        unset_dont_use *_ASAP7_75t_SL
    } else {
        set_dont_use *_ASAP7_75t_SL
    }
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L *_ASAP7_75t_R}
}

# Views, settings and constraints of a stage that starts from a database
proc load_stage {database} {
    read_timing_views
    read_db $database
    set_parasitic_layers
    set_flow_dont_use
    read_constraints $::env(FUNC_SDC)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns when an object pattern matches nothing. While the SDC is
# read, each lookup is checked pattern by pattern and stops the flow instead.
set strict_lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_lookup {command args} {
    set result [unchecked_$command {*}$args]
    if {![llength $args] || "-quiet" in $args || "-of_objects" in $args} {
        return $result
    }
    set options [lrange $args 0 end-1]
    foreach pattern [lindex $args end] {
        if {![llength [unchecked_$command {*}$options -quiet $pattern]]} {
            error "constraint lookup '$command $pattern' matches nothing"
        }
    }
    return $result
}

proc read_constraints {sdc} {
    global strict_lookups
    foreach command $strict_lookups {
        rename ::$command ::unchecked_$command
        interp alias {} ::$command {} strict_lookup $command
    }
    set failed [catch {read_sdc $sdc} message options]
    foreach command $strict_lookups {
        interp alias {} ::$command {}
        rename ::unchecked_$command ::$command
    }
    if {$failed} {
        return -options $options "reading $sdc: $message"
    }
}

# Every endpoint constrained, every register clocked, no loop
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -no_input_delay -loops -generated_clocks
    set problems [string trim [sta::redirect_string_end]]
    if {$problems ne ""} {
        puts $problems
        error "check_setup found unconstrained or unclocked logic"
    }
    puts "check_constraints: clean"
}

# ------------------------------------------------------------------------------
# Physical checks
# ------------------------------------------------------------------------------

# Every macro placed and fixed, on the manufacturing grid, inside the core and
# clear of every other macro
proc check_macros {} {
    set block [[[ord::get_db] getChip] getBlock]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set boxes {}
    set errors {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            lappend errors "$name is [$inst getPlacementStatus], not FIRM"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend errors "$name at ($x, $y) is off the manufacturing grid"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend errors "$name lies outside the core"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} {
        lappend errors "no macro found"
    }
    if {[llength $errors]} {
        puts [join $errors \n]
        error "check_macros: [llength $errors] illegal macros"
    }
    puts "check_macros: [expr {[llength $boxes] / 5}] macros legal"
}

# Every supply pin of every instance on VDD or VSS
proc check_supply_pins {} {
    set block [[[ord::get_db] getChip] getBlock]
    set errors {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $want} {
                lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
            }
        }
    }
    if {[llength $errors]} {
        puts [join [lrange $errors 0 49] \n]
        error "check_supply_pins: [llength $errors] supply pins unconnected"
    }
    puts "check_supply_pins: clean"
}

# Supply pins, and every shape of both grids joined to the supply pins. The
# grid check takes about two minutes a net, so it runs where the grid is made.
proc check_supplies {} {
    check_supply_pins
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::stage_dir/$net.grid.rpt
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc report_stage_timing {name} {
    global stage_dir
    estimate_parasitics -placement
    set file $stage_dir/$name.timing.rpt
    report_tns -digits 1 > $file
    report_wns -digits 1 >> $file
    report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $file
    report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 1 >> $file
    puts "$name: wns [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Cells and area by top-level unit, from the instance names
proc report_units {name} {
    global stage_dir
    set block [ord::get_db_block]
    set um [expr {1.0 / [$block getDefUnits]}]
    set counts {}
    set areas {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set plain [string map {\\ {}} [$inst getName]]
        if {![regexp {^([^/.]+(?:\[\d+\])?)[./]} $plain -> unit]} {
            set unit (top)
        }
        dict incr counts $unit
        set area [expr {double([$master getWidth]) * [$master getHeight] * $um * $um}]
        dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
    }
    set file [open $stage_dir/$name.units.rpt w]
    puts $file [format "%-24s %8s %10s" unit cells area_um2]
    foreach unit [lsort [dict keys $counts]] {
        puts $file [format "%-24s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    }
    close $file
}

# Standard cells and macros over the core
proc report_utilization {name} {
    set block [ord::get_db_block]
    set um [expr {1.0 / [$block getDefUnits]}]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] * $um * $um}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] * $um * $um}]
    set utilization [expr {($cells + $macros) / $core_area}]
    puts [format "%s: cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
        $name $cells $macros $core_area [expr {100 * $utilization}]]
    return $utilization
}
