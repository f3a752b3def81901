# ==============================================================================
# eco_route.tcl: one detailed routing attempt of the ECO stage
# ==============================================================================
# Reads the repaired and re-placed database of eco.tcl, destroys the wires of
# the nets listed in STAGE_DIR/eco_reroute.nets, one name a line, and routes.
# When the router stops with DRT-1231, a pin without an access point, the
# pins' nets are added to that list and STAGE_DIR/eco_route.retry is written,
# so that eco_route.sh starts a new session. The router is never run twice in
# one session: on run R12 the second attempt in the same session started
# from the 2,397 violations that the stopped first attempt had left, and
# ended with exactly those.

source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $stage_dir/eco_repaired.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set list_file $stage_dir/eco_reroute.nets
set names {}
if {[file exists $list_file]} {
    set handle [open $list_file]
    set names [split [string trim [read $handle]] \n]
    close $handle
}
foreach name $names {
    if {$name eq ""} {
        continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_route: net $name of $list_file is not in the block"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts "eco_route: wires of net $name destroyed"
}

# Access points are computed afresh for every instance. The routed
# database stores the routing stage's, and cells that the repair added or
# moved can block them: in runs R11 to R13 the first attempt, which took
# the stored access points, stopped with DRT-1231 on a store register's
# scan-enable pin beside such cells, and R13's second attempt, which ran
# pin access over every instance, found every pin an access point.
pin_access

utl::teeStringBegin
set failed [catch {detailed_route -output_drc $stage_dir/eco.drc.rpt -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error "eco_route: detailed routing stopped: $message"
    }
    set handle [open $list_file a]
    foreach {match pin} $pins {
        set cut  [string last / $pin]
        set name [string range $pin 0 [expr {$cut - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} $name]]
        }
        if {$inst eq "NULL"} {
            error "eco_route: DRT-1231 names $pin, whose instance is not in the block"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        puts $handle [$net getName]
        puts "eco_route: stopped at $pin without an access point, net [$net getName] to be rerouted"
    }
    close $handle
    close [open $stage_dir/eco_route.retry w]
    error "eco_route: detailed routing stopped with DRT-1231"
}

# As after detailed routing, violations are reported and passed on to the
# sign-off run
puts "eco_route: [detailed_route_num_drvs] routing violations, see eco.drc.rpt"
write_db $stage_dir/eco_routed.odb
