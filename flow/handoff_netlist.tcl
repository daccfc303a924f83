# The hand-off netlist: every cell of the routed layout that has a function or a pin load. The flow's own final
# netlist leaves out the antenna diodes with the fill, and their input loads then drop out of the chip's timing,
# so only the cells without a signal pin are removed here.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set removed {}
foreach master [find_physical_only_masters] {
    set lib_master [[ord::get_db] findMaster $master]
    if {[has_signal_pins $lib_master] && [has_liberty_cell $lib_master]} continue
    lappend removed $master
}
puts "handoff netlist: cells left out: [lsort $removed]"
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
