source $::env(PROJECT_FLOW_DIR)/global_route.tcl

# The top's cells in the strip between u_antenna0 and the keep-out reach the rest only through the strip's
# 90 um mouth at the keep-out's south-west corner, where global route left one upright track over in 14 cells
# on Metal2, Metal4 and Metal5 (run pn-restart-1). Metal2 keeps less in reserve here than in a partition.
set_global_routing_layer_adjustment Metal2 0.55
source $::env(PROJECT_FLOW_DIR)/ackdet/corner_rc.tcl

# diodes at hardened blocks
# A block's abstract states no antenna areas, so its nets could break the rule in the GDS unseen. A diode goes
# beside each of its inputs and beside each gate that it drives here.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [lsearch -exact [lmap mterm [$master getMTerms] {$mterm hasDefaultAntennaModel}] 1] >= 0} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set beside [list [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]]
            set places [list $beside]
        } else {
            set places {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend places [[$load getInst] getLocation]
                }
            }
        }
        foreach place $places {
            set name "antenna_[$inst getName]_[incr diodes]"
            set cell [odb::dbInst_create $block $diode $name]
            [$cell findITerm A] connect $net
            $cell setLocation {*}$place
            $cell setPlacementStatus PLACED
        }
    }
}
set block_diodes $diodes

# diodes at the SRAMs' inputs
# OpenROAD's antenna check leaves out the metal inside an SRAM that its LEF states as partial area on each input,
# and the kit's deck counts a driver that only a higher metal joins. One input of a top SRAM then broke the
# cumulative Metal3 ratio in the GDS (205.9 against 200; record antenna-strict) while both passed it. A diode goes
# beside each SRAM input that a logic cell drives, so that the pin is protected from its first metal on. Tied
# inputs end at a tie cell beside the pin and need none; the clock pins are left alone.
if {$::env(SRAM_INPUT_DIODES)} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
                continue
            }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {$tied} {
                continue
            }
            set cell [odb::dbInst_create $block $diode "antenna_[$inst getName]_[incr diodes]"]
            [$cell findITerm A] connect $net
            $cell setLocation [[$iterm getBBox] xMin] [[$iterm getBBox] yMin]
            $cell setPlacementStatus PLACED
        }
    }
}
set sram_diodes [expr {$diodes - $block_diodes}]

# diodes at the block's own inputs
# The chip's wire to an input adds metal that this layout cannot see, and the block's abstract states no antenna
# area, so the chip's check cannot see the gate behind the pin either. A diode goes at each input pin.
if {$::env(PORT_INPUT_DIODES)} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set box [$bterm getBBox]
        set cell [odb::dbInst_create $block $diode "antenna_port_[incr diodes]"]
        [$cell findITerm A] connect $net
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    check_placement
    utl::report "global route: $block_diodes diodes at the pins of hardened blocks, $sram_diodes at SRAM inputs,\
        [expr {$diodes - $block_diodes - $sram_diodes}] at input pins"
}

# no single-strength buffer at an SRAM input
# The user-state SRAMs' inputs sit on their bottom edges, where detailed routing can lay a net well beyond its
# global route. One sg13g2_buf_1 that global route estimated below 0.25 ns drove 60 fF after routing, and sign-off
# read 0.5954 ns at u_combiner.u_ack_state.u_macro/A_DIN[39] against the view's limit of 0.5952 ns (run
# pn-restart-1). Every such buffer is sized up ahead of the repairs of this stage, which then see it.
set sized 0
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_1"} {
                replace_cell [[$driver getInst] getName] sg13g2_buf_2
                incr sized
            }
        }
    }
}
if {$sized} {
    detailed_placement
    check_placement
}
utl::report "global route: $sized buffers at SRAM inputs sized from sg13g2_buf_1 to sg13g2_buf_2"
