add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ackdet_antenna"} {
        lappend partitions [list [[$inst getBBox] yMin] $inst]
    }
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]

# TopMetal1 straps continue the partitions' own across the channels, ground first as there
set strap_pitch 50.4
set partition [lindex $partitions 0]
set ground_left {}
foreach mpin [[[$partition getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDX] == round(4.0 * $dbu)} {
            lappend ground_left [$box xMin]
        }
    }
}
set ground_centre [expr {([lindex [$partition getLocation] 0] + [tcl::mathfunc::min {*}$ground_left]) / double($dbu) + 2.0}]
set strap_offset [expr {round(fmod($ground_centre - $core_left, $strap_pitch) * 100) / 100.0}]

# TopMetal2 repeats with the partitions, so that a ground and power pair runs along every channel between them
set upper [[lindex $partitions 0] getBBox]
set lower [[lindex $partitions 1] getBBox]
set period [expr {([$upper yMin] - [$lower yMin]) / double($dbu)}]
set rail_pitch [expr {round($period / round($period / 60.0) * 100) / 100.0}]
set channel_centre [expr {([$upper yMin] + [$lower yMax]) / 2.0 / $dbu}]
set rail_offset [expr {round(fmod($channel_centre - 4.0 - $core_bottom, $rail_pitch) * 100) / 100.0}]

# TopMetal2 across the block as its supply pins, TopMetal1 straps and rails where the top has its own cells
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 3.0 -pitch $rail_pitch -offset $rail_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions bring their supplies up on TopMetal1 straps
define_pdn_grid -name partition -macro -cells ackdet_antenna -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# the SRAMs bring their supplies up on Metal4, so Metal5 straps cross them and meet TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 18.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
