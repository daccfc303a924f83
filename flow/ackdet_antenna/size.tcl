set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set channel 20.0
set utilization 0.52
set placement_growth 1.05

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set lane_buffer [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set lane_width [expr {[$lane_buffer getWidth] / double($dbu)}]
set core_width [expr {ceil((2 * $lane_width + 3 * $channel) / $site_width) * $site_width}]
set core_height [expr {ceil(($macro_area + $placement_growth * $cell_area) / $utilization / $core_width / $row_height) * $row_height}]

set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
utl::report [format "partition core %.2f x %.2f um from %.0f um2 of macros and %.0f um2 of synthesized cells" $core_width $core_height $macro_area $cell_area]
