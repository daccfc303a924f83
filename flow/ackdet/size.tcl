set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78
set site_width 0.48
set channel 20.0
set strip_channel 140.0
set west_rows [expr {42 * $site_width}]
set keep_out_gap 90.0

set partition [[ord::get_db] findMaster ackdet_antenna]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set sram [[ord::get_db] findMaster RM_IHPSG13_1P_64x64_c2_bm_bist]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

set margin_west [expr {21 * $site_width}]
set margin_east [expr {10 * $site_width}]
set margin_y $row_height

# four partitions in a column over the SRAM strip, the PLL keep-out a fifth of the width beside u_antenna0
# The strip's channel carries both SRAMs' data east to the combiner, about 300 wires across, and rows west of the
# partitions hold the buffers of their west pins.
set core_height [expr {ceil(($sram_height + $strip_channel + 4 * $partition_height + 3 * $channel) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {ceil(($margin_west + $west_rows + $partition_width + $keep_out_gap) / 0.8 / $site_width) * $site_width}]
set core_width [expr {$die_width - $margin_west - $margin_east}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_west $margin_y [expr {$die_width - $margin_east}] [expr {$die_height - $margin_y}]]
utl::report [format "top die %.2f x %.2f um for partitions of %.2f x %.2f um" $die_width $die_height $partition_width $partition_height]
