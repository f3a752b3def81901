# ==============================================================================
# clock_common.tcl: procedures shared by the clock tree scripts
# ==============================================================================
# Sourced by scripts/clock_tree_check.tcl, scripts/clock_path_report.tcl and
# scripts/clock_whatif.tcl.

source [file dirname [info script]]/../flow/common.tcl

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Sign-off's corners: slow SS 0.63 V 100 C, typical TT 0.70 V 25 C, fast FF
# 0.77 V 25 C. The stages load slow and fast only (read_timing_views), and
# every stage's cache key hashes flow/common.tcl, so the clock scripts read
# their three corners here.
set clock_corners {slow SS typical TT fast FF}

proc read_clock_views {} {
    global platform clock_corners
    source $platform/liberty_suppressions.tcl
    define_corners {*}[dict keys $clock_corners]
    set dir $platform/lib/NLDM
    dict for {corner tag} $clock_corners {
        foreach vt {LVT SLVT RVT} {
            foreach library [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                                 OA_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib \
                                 SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
                read_liberty -corner $corner $dir/asap7sc7p5t_$library
            }
        }
        foreach library [macro_views lib] {
            read_liberty -corner $corner $library
        }
    }
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# Reads a routed database for a mode's timing: with a SPEF, its extracted
# parasitics at every corner, else parasitics estimated from the placement
# with clock wires as M5. In shift mode scan_en is left free: OpenSTA passes
# no rising edge through a clock gate whose test enable is held at 1, which
# would leave the gated registers without a clock, and the gate's delay does
# not depend on its enables.
proc load_clock_view {db mode spef caller} {
    set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
    read_clock_views
    read_db $db
    set_parasitic_layers
    set ::clock_tree_built 1
    read_constraints $sdc
    if {$spef ne ""} {
        foreach corner [dict keys $::clock_corners] {
            read_spef -corner $corner $spef
        }
    } else {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "$caller: parasitics estimated from the placement"
    }
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    sta::worst_slack_cmd max
}

# Late arrival of a clock's rising edge at a pin and corner, in ps, or ""
# where that clock does not arrive
proc clock_latency {pin clock corner} {
    set found ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "^\\S+ $corner \\S+ $clock \\^ \\(clock prop" [$path tag]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$found eq "" || $time > $found} {
            set found $time
        }
    }
    $paths finish
    return $found
}
