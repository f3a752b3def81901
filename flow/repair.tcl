# ==============================================================================
# repair.tcl: electrical and setup repair after placement
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage $build/stitch.odb

# SLVT cells are allowed from here on; slvt_share.tcl holds their share.
set_flow_dont_use 1

set block [ord::get_db_block]
set db    [ord::get_db]

proc is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUFx|INVx|CKINV)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
    return [regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------------------

# Synthesis gives each module one tie cell of each kind and a buffer to each
# constant bit of a module output, so one TIELO drove 191 buffers and the
# constant nets behind it reached 1.6 ns of slew at SS in run R8, 2,008 of
# the 2,095 pins over the limit (sign-off electrical). The buffers on
# constant nets are removed, their loads taken by the tie net, and then
# every constant load gets a tie cell of its own beside it.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} continue
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set source [driver $input]
        if {$source eq "" || ![is_tie [$source getInst]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
    }
}
puts "repair: $removed buffers on constant nets removed"

foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every signal port meets a single buffer, so that its load, slew and delay
# are those of one known cell (sign-off electrical found 68 ports on logic).
# An input whose loads are not one buffer or inverter gets a buffer that
# drives them all; an output whose net is not driven by a buffer or inverter
# alone gets a buffer of its own. Clock ports keep their tree.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getName] in {clk pclk}} continue
    set iterms [$net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 1 && [is_repeater [[lindex $iterms 0] getInst]]} continue
    } else {
        set source [driver $net]
        if {[llength $iterms] == 1 && $source ne "" && [is_repeater [$source getInst]]} continue
    }
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
    set inner  [odb::dbNet_create $block port_net_$added]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
puts "repair: $added port buffers added"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# A fifth below the slew limit: weak cells at 290 ps of the 320 ps limit
# became the worst setup paths once extracted (run R8). scan_mode is held
# at 0 by case analysis, which keeps its net out of the design repair; in
# run R10 its port buffer then drove the reset synchronizers 290 um away at
# 640 ps of slew. The repair sees it free.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# Setup repair works on every failing endpoint until it stops gaining. A
# bound of five passes on a fifth of them had left -104 ps here (run R4);
# unbounded, the same database reached -4 ps in another 92 s (run R6).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 75

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

global_connect
check_supply_pins
report_stage_timing repair
report_utilization repair

write_db $stage_dir/repair.odb
