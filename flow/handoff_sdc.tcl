# The hand-off constraints of one mode at one corner. Each port delay counts from the register nearest the mean
# clock arrival, and that register differs between corners, so each corner is written in a session of its own with
# only that corner's cell views and that corner's extracted parasitics loaded, as sign-off times it.
source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(HANDOFF_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef

# the mode's constraints as the tools resolve them, with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
