set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set channel 20.0
set west_rows [expr {42 * 0.48}]

proc instances_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions in a column beside the west rows, u_antenna0 at the north
lassign [macro_size ackdet_antenna] partition_width partition_height
set partitions [instances_of $block ackdet_antenna]
set partition_left [expr {$core_left + $west_rows}]
set y [expr {$core_top - $partition_height}]
foreach name $partitions {
    place_macro -macro_name $name -location [list $partition_left $y] -orientation R0
    set y [expr {$y - $partition_height - $channel}]
}

# the channels between partitions carry wires, and the rows west of the partitions hold their west pins' buffers
foreach name [lrange $partitions 0 end-1] {
    set bottom [expr {[[[$block findInst $name] getBBox] yMin] / double($dbu)}]
    create_blockage -region [list $partition_left [expr {$bottom - $channel}] [expr {$partition_left + $partition_width}] $bottom] -soft
}

# user-state SRAMs along the south edge, mirrored so that their pins face north
lassign [macro_size RM_IHPSG13_1P_64x64_c2_bm_bist] sram_width sram_height
set x [expr {$core_left + $channel}]
foreach name [instances_of $block RM_IHPSG13_1P_64x64_c2_bm_bist] {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
    create_blockage -region [list [expr {$x - $channel}] $core_bottom [expr {$x + $sram_width + $channel}] [expr {$core_bottom + $sram_height + 5.0}]]
    set x [expr {$x + $sram_width + $channel}]
}

# PLL keep-out in the north-east corner, closed to cells and to every routing layer
# Its corner is snapped down to the manufacturing grid, because the grid straps end at its edge, and one 4 nm off
# the grid put every TopMetal2 strap end there off it too.
set grid [expr {[[ord::get_db_tech] getManufacturingGrid] / double($dbu)}]
set keep_out [list [expr {floor(0.8 * $die_width / $grid) * $grid}] [expr {floor(0.75 * $die_height / $grid) * $grid}] \
    $die_width $die_height]
create_blockage -region $keep_out
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}[lmap value $keep_out {expr {round($value * $dbu)}}]
    }
}

# rows end at the keep-out, so that no filler lands in it later
set keep_out_left [expr {round([lindex $keep_out 0] * $dbu)}]
set keep_out_bottom [expr {round([lindex $keep_out 1] * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_out_bottom || [$box xMax] <= $keep_out_left} {
        continue
    }
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {($keep_out_left - [$box xMin]) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
    }
}
