# one corner per session, because a view written with several loaded gets the slow clock-to-output
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

set ::views_without_drivers 1
read_sdc $::env(PROJECT_SDC)
# the top derates the partition as one cell, so its arcs are written plain
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The kit's extraction rules are nominal, so capacitance is scaled by the spread of its other rule sets
# (12% up at the slow corner, 12% down at the fast one).
if {[string match 6_* $::env(VIEW_SOURCE)]} {
    set_propagated_clock [all_clocks]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE)_$corner.spef
    write_spef $spef
    read_spef $spef
} else {
    if {[string match {[45]_*} $::env(VIEW_SOURCE)]} {
        set_propagated_clock [all_clocks]
    }
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
report_clock_latency

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
