source $::env(PROJECT_FLOW_DIR)/pre_cts.tcl

# tree buffers out of the channels between partitions
# The register tree's upper levels are centred over the partition column, and the tree builder put them in the
# 20 um channels between partitions, the only rows there. A wire from a channel to any register runs around a
# partition, about twice the length that the placement estimate sees, so the top's registers were clocked 0.5 ns
# later on global routes than estimated. The channels' soft blockages are made hard while the tree is built, and
# soft again after it (flow/ackdet/post_cts.tcl).
set ::channel_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    lappend ::channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}
foreach box $::channel_blockages {
    odb::dbBlockage_create [ord::get_db_block] {*}$box
}
utl::report "cts: [llength $::channel_blockages] channels between partitions closed to cells"
