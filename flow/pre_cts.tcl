# SRAM clock pins leave the net, so that the tree is built for the registers alone and the SRAMs join it after
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm A_CLK]
    if {![[$inst getMaster] isBlock] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [odb::dbNet_create $block "[$inst getName]_clock"]
    $net setSigType CLOCK
    $clock_pin connect $net
    utl::report "cts: [$inst getName] waits off the clock tree"
}
