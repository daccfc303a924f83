source $::env(PROJECT_FLOW_DIR)/global_route.tcl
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
if {$diodes} {
    global_connect
    detailed_placement
    check_placement
    utl::report "global route: $diodes diodes at the pins of hardened blocks"
}
