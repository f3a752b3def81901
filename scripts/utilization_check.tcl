# ==============================================================================
# utilization_check.tcl: utilization from floorplan to final layout
# ==============================================================================
# CHECK_DB names the final database. The floorplan (CHECK_FLOORPLAN, by
# default floorplan.odb beside it), placed and clock tree databases are read
# where they exist.

# The specification's starting utilization, and the ceiling that the repair
# steps of the flow are given, above which routing is not expected to close
set start_target  0.53
set start_margin  0.02
set final_ceiling 0.80

set folder [file dirname $::env(CHECK_DB)]

# Cells (fill left out, taps counted) and macros over the core
proc utilization {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set dbu [$block getDefUnits]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    set result [expr {$area / (double([$core dx]) * [$core dy])}]
    odb::dbDatabase_destroy $db
    return $result
}

set failures 0
foreach stage {floorplan dplace cts final} {
    set path $folder/$stage.odb
    if {$stage eq "final"} {
        set path $::env(CHECK_DB)
    } elseif {$stage eq "floorplan" && [info exists ::env(CHECK_FLOORPLAN)]} {
        set path $::env(CHECK_FLOORPLAN)
    }
    if {![file exists $path]} {
        if {$stage in {floorplan final}} {
            puts "FAIL $path is missing"
            incr failures
        }
        continue
    }
    set value [utilization $path]
    dict set found $stage $value
    puts [format "utilization_check: %-9s %5.1f%%" $stage [expr {100 * $value}]]
}

if {[dict exists $found floorplan]} {
    set start [dict get $found floorplan]
    if {abs($start - $start_target) > $start_margin} {
        puts [format "FAIL starting utilization %.1f%% is not %.0f%% within %.0f points" \
            [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $start_margin}]]
        incr failures
    }
}
if {[dict exists $found final]} {
    set final [dict get $found final]
    if {$final > $final_ceiling} {
        puts [format "FAIL final utilization %.1f%% is over %.0f%%" [expr {100 * $final}] [expr {100 * $final_ceiling}]]
        incr failures
    }
}

if {$failures} {
    error "utilization_check: $failures failures"
}
puts "utilization_check: passes"
