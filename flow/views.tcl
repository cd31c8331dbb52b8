# Hand-off views of the routed block, one kind, mode and corner per session
# The mode's own SDC is sourced on the bare database. Reading the flow's written SDC first would leave input
# delays with reference pins for the mode's SDC to replace, which OpenSTA does not survive.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set ::clock_tree_built 1

switch $::env(VIEW) {
    layout {
        write_abstract_lef -bloat_occupied_layers $views/$name.lef
        write_verilog -remove_cells [find_physical_only_masters] $views/$name.v
    }
    timing {
        set corner $::env(CORNERS)
        set mode $::env(VIEW_MODE)
        set spef $views/${name}_$corner.spef

        # Parasitics
        # The kit's extraction rules are nominal. Sign-off takes 12% more capacitance at the slow corner and 12%
        # less at the fast one, with resistance as extracted, and so do the views. Sign-off's 5% on-chip variation is
        # not in the views: the chip applies its own derate to the block's arcs.
        if {[info exists ::env(VIEW_EXTRACT)] && $::env(VIEW_EXTRACT)} {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(RCX_RULES)
            set factor [dict get {slow 1.12 fast 0.88} $corner]
            adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
            write_spef $spef
        } elseif {![file exists $spef] || [file mtime $spef] < [file mtime $::env(RESULTS_DIR)/6_final.odb]} {
            utl::error FLW 961 "$spef is missing or older than the routed database. The functional session of the\
                corner extracts it and runs first."
        }
        read_spef $spef

        # Constraints
        # The constraint view is written once, from the slow session, so that the mode's reference registers are
        # picked on the slow parasitics.
        source $::env(PROJECT_ROOT)/constraints/$mode.sdc
        if {$corner eq "slow"} {
            write_sdc -no_timestamp $views/${name}_$mode.sdc
        }

        # Timing model
        # The functional library keeps the design's name, which the chip already reads. The test modes' libraries
        # carry the mode in their name, so that a chip can load every mode side by side. Every library holds one
        # cell, named after the block.
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        if {$mode eq "func"} {
            set library $name
            set file ${name}_$corner.lib
        } else {
            set library ${name}_$mode
            set file ${name}_${mode}_$corner.lib
        }
        write_timing_model -library_name $library -cell_name $name $views/$file
    }
    default {
        utl::error FLW 960 "Unknown view kind $::env(VIEW)."
    }
}
