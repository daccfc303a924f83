# antenna repair with a margin on the routed nets
# OpenROAD's check reads a net's metal a few percent below the kit's deck, which measures the merged shapes with
# their via pads and line ends, and it leaves out the metal inside an SRAM that the SRAM's LEF states. The router's
# own repair stops at the bare limit, so nets that it passed read up to 205.9 against 200 in the GDS (OpenROAD:
# 195.7, 198.1 and 199.6; record antenna-strict). The routed nets are repaired here once more with a margin, and
# routed again where diodes were added, for at most three rounds.
proc ::antenna_diode_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}
set rounds 0
while {$::env(ANTENNA_DRT_MARGIN) > 0 && $rounds < 3} {
    set before [::antenna_diode_count]
    repair_antennas -ratio_margin $::env(ANTENNA_DRT_MARGIN)
    set added [expr {[::antenna_diode_count] - $before}]
    if {$added == 0} {
        break
    }
    utl::report "detailed route: $added diodes at a margin of $::env(ANTENNA_DRT_MARGIN)%, routed again"
    detailed_route {*}$::all_args
    incr rounds
}
utl::report "detailed route: $rounds rounds of antenna repair at a margin of $::env(ANTENNA_DRT_MARGIN)%"
