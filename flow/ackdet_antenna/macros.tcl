set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel 20.0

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

# lane buffers along the north edge, pins facing south into their lanes
set lane_buffers [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [macro_size RM_IHPSG13_1P_256x64_c2_bm_bist] lane_width lane_height
set x [expr {$core_left + $channel}]
foreach name [lrange $lane_buffers 0 1] {
    place_macro -macro_name $name -location [list $x [expr {$core_top - $lane_height}]] -orientation R0
    set x [expr {$x + $lane_width + $channel}]
}

# context memory in the middle of the south edge, mirrored so that its pins face north
set context [instances_of $block RM_IHPSG13_1P_512x64_c2_bm_bist]
lassign [macro_size RM_IHPSG13_1P_512x64_c2_bm_bist] context_width context_height
set context_left [expr {($core_left + $core_right - $context_width) / 2}]
place_macro -macro_name [lindex $context 0] -location [list $context_left $core_bottom] -orientation MX

# a third lane puts its buffer beside the context memory, also facing north
foreach name [lrange $lane_buffers 2 end] {
    place_macro -macro_name $name -location [list [expr {$context_left + $context_width + $channel}] $core_bottom] -orientation MX
}

# halos, which also close the strips beside and between the lane buffers because they are too narrow for logic
foreach name [concat $lane_buffers $context] {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] / double($dbu) - $channel}]
    set right [expr {[$box xMax] / double($dbu) + $channel}]
    set bottom [expr {max($core_bottom, [$box yMin] / double($dbu) - 5.0)}]
    set top [expr {min($core_top, [$box yMax] / double($dbu) + 5.0)}]
    create_blockage -region [list [expr {max($core_left, $left)}] $bottom [expr {min($core_right, $right)}] $top]
}
