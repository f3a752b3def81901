# ==============================================================================
# views.tcl: hand-off views of the routed block
# ==============================================================================
# VIEW_DB names the routed database and VIEW_SPEF its parasitics. VIEW picks
# what one session writes: abstract (LEF and netlist), func or shift (that
# mode's SDC), slow or fast (that corner's Liberty model and SPEF).

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/netlist.tcl

set view $::env(VIEW)
set spef $::env(VIEW_SPEF)
set ::clock_tree_built 1

switch $view {
    abstract {
        # ----------------------------------------------------------------------
        # Abstract and netlist
        # ----------------------------------------------------------------------

        read_db $::env(VIEW_DB)
        write_abstract_lef -bloat_occupied_layers $stage_dir/remapper.lef
        write_logical_verilog $stage_dir/remapper.v
    }

    func -
    shift {
        # ----------------------------------------------------------------------
        # Constraints
        # ----------------------------------------------------------------------

        # Each mode's SDC is written as the tool holds it after the tree is
        # built, with the port budgets' reference pins resolved.
        read_timing_views
        read_db $::env(VIEW_DB)
        set_parasitic_layers
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        # Read after the SPEF, so that the reference pins are those of the
        # extracted layout's mean clock arrival
        read_constraints [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $view]
        write_sdc -no_timestamp $stage_dir/remapper_$view.sdc
    }

    slow -
    fast {
        # ----------------------------------------------------------------------
        # Timing model
        # ----------------------------------------------------------------------

        # One corner a session: with both loaded, the fast model takes the
        # slow corner's clock-to-output.
        set tag [dict get {slow SS fast FF} $view]
        source $platform/liberty_suppressions.tcl
        set dir $platform/lib/NLDM
        foreach vt {LVT SLVT} {
            read_liberty $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        }
        foreach lib [macro_views lib] {
            read_liberty $lib
        }
        read_db $::env(VIEW_DB)
        set_parasitic_layers

        # The model is written from the functional SDC less its driving
        # cells. A driving cell on clk would be counted into every arc of the
        # model, and the integrating level drives the ports itself.
        set source [open $::env(FUNC_SDC)]
        set text [read $source]
        close $source
        set sdc [open $stage_dir/remapper_model.sdc w]
        foreach line [split $text \n] {
            if {![string match set_driving_cell* [string trim $line]]} {
                puts $sdc $line
            }
        }
        close $sdc
        read_constraints $stage_dir/remapper_model.sdc
        read_spef $spef

        write_timing_model -library_name remapper_$view -cell_name remapper $stage_dir/remapper_$view.lib

        # ASAP7 has one set of extraction rules, so both corners' SPEF are
        # the same extraction.
        file copy -force $spef $stage_dir/remapper_$view.spef
    }

    default {
        error "VIEW is $view, not abstract, func, shift, slow or fast"
    }
}
