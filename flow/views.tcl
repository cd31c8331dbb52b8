# Hand-off views of the routed block, one kind or corner per session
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
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)

        # The kit's extraction rules are nominal. The slow view takes 11% more resistance and capacitance, and the
        # fast view 11% less, as sign-off does.
        set factor [dict get {slow 1.11 fast 0.89} $corner]
        adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
        write_spef $views/${name}_$corner.spef
        read_spef $views/${name}_$corner.spef
        source $::env(PROJECT_ROOT)/constraints/func.sdc
        set_propagated_clock [all_clocks]
        set_clock_latency -source 0 [all_clocks]
        write_timing_model $views/${name}_$corner.lib
    }
    constraints {
        read_spef $views/${name}_slow.spef
        source $::env(PROJECT_ROOT)/constraints/$::env(VIEW_MODE).sdc
        write_sdc -no_timestamp $views/${name}_$::env(VIEW_MODE).sdc
    }
    default {
        utl::error FLW 960 "Unknown view kind $::env(VIEW)."
    }
}
