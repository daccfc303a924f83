source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires
# The kit's extraction rules are nominal, so capacitance is scaled as for the partition's views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_0_routed_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/6_0_routed_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_0_routed_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_routed_fast.spef

# port registers near the mean clock arrival
# A register on a port path must see its clock within 0.5 ns of the mean arrival. The tree clocks the registers
# beside the user-state SRAMs up to 0.8 ns late, so such a register gets a branch of its own, a buffer beside it
# fed from the nearest tree net that is early enough, which near the SRAMs is the SRAM's own early branch. Times
# are late arrivals at the slow corner, and the derate of 1.05 turns them into the midway arrivals of the mean.
proc through_buffers {iterm upstream depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 4} {
        return {}
    }
    foreach other [$net getITerms] {
        if {$other eq $iterm || ($upstream ? ![$other isOutputSignal] : ![$other isInputSignal])} {
            continue
        }
        set inst [$other getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
            continue
        }
        set signals [lmap pin [$inst getITerms] {expr {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL" ? $pin : [continue]}}]
        if {[llength $signals] == 2} {
            foreach pin $signals {
                if {$pin ne $other} {
                    lappend found {*}[through_buffers $pin $upstream [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}

proc clock_root {net} {
    for {set depth 0} {$depth < 60} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [$pin getSigType] in {SIGNAL CLOCK}} {
                set input $pin
            }
        }
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc clock_arrival {inst} {
    return [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
}

set port_registers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_rst_n radio_rst_n}} {
        continue
    }
    set upstream [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
        if {$upstream ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set registers [list $inst]
        } else {
            set registers {}
            foreach pin [$inst getITerms] {
                if {$pin ne $iterm && [$pin getSigType] eq "SIGNAL" && ($upstream ? [$pin isInputSignal] : [$pin isOutputSignal])} {
                    lappend registers {*}[through_buffers $pin $upstream 1]
                }
            }
        }
        foreach register $registers {
            set root [clock_root [[$register findITerm CLK] getNet]]
            if {$root ne ""} {
                dict set port_registers $root [$register getName] $register
            }
        }
    }
}

set branch_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set branches 0
dict for {root registers} $port_registers {
    set mean [expr {[mean_clock_arrival $root slow] * 1.05}]
    set arrivals [dict map {name register} $registers {clock_arrival $register}]
    utl::report [format "eco: %d registers at the ports of %s, late clock arrival %.3f to %.3f ns, mean %.3f ns" \
        [dict size $arrivals] $root [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] $mean]

    # tree nets of this clock with the late arrival at their driver's output
    set taps {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] >= 8 || [clock_root $net] ne $root} {
            continue
        }
        set time [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
        lappend taps [list $net $time]
    }

    dict for {name arrival} $arrivals {
        if {$arrival - $mean < $::env(ECO_PORT_SKEW)} {
            continue
        }
        set register [dict get $registers $name]
        lassign [$register getLocation] x y
        set best {}
        foreach tap $taps {
            lassign $tap net time
            if {$time > $mean - 0.15 || $time < $mean - 0.5} {
                continue
            }
            foreach pin [$net getITerms] {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$distance < 150 * [$block getDbUnitsPerMicron] && ($best eq {} || $distance < [lindex $best 0])} {
                    set best [list $distance $net $time]
                }
            }
        }
        if {$best eq {}} {
            utl::report [format "eco: %s at %.3f ns has no tree net early enough within 150 um" $name $arrival]
            continue
        }
        lassign $best distance net time
        set clock_pin [$register findITerm CLK]
        set old [$clock_pin getNet]
        set branch [odb::dbNet_create $block "${name}_clock_branch"]
        $branch setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $branch
        set buffer [odb::dbInst_create $block $branch_buffer "${name}_clock_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr branches
        utl::report [format "eco: %s at %.3f ns gets a branch from %s (%.3f ns), %.0f um away" \
            $name $arrival [$net getName] $time [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

remove_fillers

# every net's pins, cells and places before the repair
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_pins $net]
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted wires
# Nets that repair adds have no parasitics until they are routed, so hold is repaired with a margin.
global_route -start_incremental
# test_mode reaches every partition, and repair passes over a net that case analysis holds
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins, cells or places changed, and of nets that repair removed or added
# The router leaves short diagonal steps at some pins off its tracks, at the top's ports and at the partitions,
# and then refuses to read them back (DRT-1010), so the signal nets at those pins are routed again too.
proc at_edge {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && ![[[$iterm getInst] getMaster] isCore]} {
            return [expr {[$net getSigType] ne "CLOCK"}]
        }
    }
    return 0
}

set rerouted 0
set edges 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
        if {![at_edge $net]} {
            continue
        }
        incr edges
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
utl::report "eco: $rerouted nets to route again, $edges of them unchanged at ports and partition pins"
global_route -end_incremental

# detailed route of the changed nets, then antenna repair as in the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty dbProcessNode]} {
    lappend route_args -db_process_node $::env(dbProcessNode)
}
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
    error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing on the new wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/6_1_fill_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(RESULTS_DIR)/6_1_fill_fast.spef
read_spef -corner slow $::env(RESULTS_DIR)/6_1_fill_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_1_fill_fast.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
