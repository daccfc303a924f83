source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off parasitics of the routed layout
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_spef -corner $corner $::env(ECO_PARASITICS)/$name.spef
}
utl::report [format "eco: before the edits, worst setup slack %.3f ns, worst hold slack %.3f ns" \
    [worst_slack -max] [worst_slack -min]]

# cells before the edits
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# edits
remove_fillers
global_route -start_incremental
source $::env(ECO_TCL)
utl::report [format "eco: after the edits, worst setup slack %.3f ns, worst hold slack %.3f ns (changed nets estimated)" \
    [worst_slack -max] [worst_slack -min]]

# only new and resized cells move
set changed 0
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    dict unset masters $name
}
set fillers [llength [lsearch -all -glob [dict values $masters] sg13g2_fill_*]]
set removed [expr {[dict size $masters] - $fillers}]
detailed_placement
check_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
utl::report "eco: $changed cells new or resized, $removed removed, [llength $locked] held in place"

# wires go, guides stay
# The router misreads a routed wire whose turn ends on a point with an extension (DRT-1010, on 1,362 nets of the
# top), and a routed database taken in whole gave it 335,060 violations in its first pass. Every signal wire is
# therefore removed, and the route stage lays them again along the kept guides.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
utl::report "eco: wires of $cleared nets removed"

write_db $::env(RESULTS_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_in.sdc $::env(RESULTS_DIR)/5_1_grt.sdc
