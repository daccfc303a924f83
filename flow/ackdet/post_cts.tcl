# channels open again
foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $::channel_blockages} {
        odb::dbBlockage_destroy $blockage
    }
}
foreach box $::channel_blockages {
    [odb::dbBlockage_create [ord::get_db_block] {*}$box] setSoft
}

# The tree's branches that cross the partitions end in leaf wires over a millimetre long, which the placement
# estimate times up to 0.7 ns late, so they are buffered before the SRAMs and repair are tuned against them.
repair_clock_nets -max_wire_length 300
source $::env(PROJECT_FLOW_DIR)/ackdet/late_leaves.tcl

# scan inputs ahead of each hold repair
# Where a chain joins a register to an SRAM wrapper's read data register, clocked about 0.5 ns later behind its
# gate, the hold repair placed one delay cell at the scan input and then stalled there, adding buffers elsewhere
# until it ran out (RSZ-0060, record release-1.1-2). Before each repair of this stage, every scan input whose hold
# at the fast corner is short of 0.1 ns gets delay cells of its own, one for each 0.25 ns short of 0.25 ns, and the
# repair does the rest. With the threshold at 0.25 ns, 5,914 inputs took 6,316 delay cells, and global route then
# overflowed by two beside u_antenna0 (release-1.1-2). At 0.1 ns, 1,092 inputs took 1,494 cells, the repair added
# 5,102 hold buffers, and global route ended with no overflow, +0.330 ns setup and +0.198 ns hold (record
# top-scan-delay); at 0 ns, 365 inputs took 767 cells and hold came to +0.171 ns.
proc scan_input_delays {} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set inputs {}
    foreach path [find_timing_paths -path_delay min -group_path_count 20000 -slack_max 0.1 -sort_by_slack] {
        set scan_pin [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$scan_pin ne "NULL" && [[$scan_pin getMTerm] getName] eq "SCD" && ![dict exists $inputs $scan_pin]} {
            dict set inputs $scan_pin [get_property $path slack]
        }
    }
    set added 0
    dict for {scan_pin slack} $inputs {
        set register [$scan_pin getInst]
        for {set cell 1} {$cell <= int(ceil((0.25 - $slack) / 0.25))} {incr cell} {
            set name "[$register getName]_scan_delay_[incr added]"
            set delayed [odb::dbNet_create $block $name]
            set old [$scan_pin getNet]
            $scan_pin disconnect
            $scan_pin connect $delayed
            set delay [odb::dbInst_create $block $delay_cell "${name}_cell"]
            [$delay findITerm A] connect $old
            [$delay findITerm X] connect $delayed
            $delay setLocation {*}[$register getLocation]
            $delay setPlacementStatus PLACED
        }
    }
    utl::report "cts: [dict size $inputs] scan inputs get $added delay cells"
    detailed_placement
    estimate_parasitics -placement
}
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper {args} {
    scan_input_delays
    orfs_repair_timing_helper {*}$args
}

source $::env(PROJECT_FLOW_DIR)/post_cts.tcl
set block [ord::get_db_block]

# port registers near the mean clock arrival
# A register on a port path must see its clock within 0.5 ns of the mean arrival. The tree clocks the registers
# beside the user-state SRAMs up to 0.8 ns late, so such a register gets a branch of its own, a buffer beside it
# fed from the nearest tree net that is early enough, which near the SRAMs is the SRAM's own early branch. Times
# are late arrivals at the slow corner on the placement estimate, and the derate of 1.05 turns them into the
# midway arrivals of the mean.
# The registers in the fanout (downstream) or fanin (upstream) cone of a pin, through any logic cell, as timing
# sees a port path. An earlier trace through buffers and inverters alone found 102 of the port registers where
# sign-off counted 131 (record gated-top-1), and missed the decision queue's registers behind dec_ready's logic.
proc register_cone {iterm upstream} {
    set found {}
    set seen {}
    set work [list $iterm]
    while {[llength $work]} {
        set work [lassign $work pin]
        set net [$pin getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            if {$other eq $pin || ($upstream ? ![$other isOutputSignal] : ![$other isInputSignal])} {
                continue
            }
            set inst [$other getInst]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next getSigType] eq "SIGNAL" && [$next getNet] ne "NULL" && \
                        ($upstream ? [$next isInputSignal] : [$next isOutputSignal])} {
                    lappend work $next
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

# The clock gate or port at the head of a tree net, through buffers only. A register may only move to a net of its
# own gate's subtree, or of the free tree if it has no gate, since any other net changes when it loads.
proc clock_domain {net} {
    for {set depth 0} {$depth < 80} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$inst findITerm X] eq "NULL" || [$input getNet] eq "NULL"} {
            return [$inst getName]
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
    # the resets and the test ports are held by case analysis in the functional mode
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {core_rst_n radio_rst_n scan_en test_mode} ||
            [string match scan_* [$bterm getName]]} {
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
                    lappend registers {*}[register_cone $pin $upstream]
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
    utl::report [format "cts: %d registers at the ports of %s, late clock arrival %.3f to %.3f ns, mean %.3f ns" \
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
        if {$arrival - $mean < $::env(PORT_SKEW_LIMIT)} {
            continue
        }
        set register [dict get $registers $name]
        set domain [clock_domain [[$register findITerm CLK] getNet]]
        lassign [$register getLocation] x y
        set best {}
        foreach tap $taps {
            lassign $tap net time
            if {[clock_domain $net] ne $domain} {
                continue
            }
            # the kit's fanout limit of 8 holds on clock nets too, branches already added included
            if {$time > $mean - 0.05 || $time < $mean - 0.6 || [llength [$net getITerms]] > 8} {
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
            utl::report [format "cts: %s at %.3f ns has no tree net early enough within 150 um" $name $arrival]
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
        utl::report [format "cts: %s at %.3f ns gets a branch from %s (%.3f ns), %.0f um away" \
            $name $arrival [$net getName] $time [expr {$distance / double([$block getDbUnitsPerMicron])}]]
    }

    # early port registers
    # A register too far ahead of the mean, such as the decision port's registers beside the tree's root, gets
    # buffers of its own in front of its clock pin until it is within half the early limit of the mean.
    dict for {name arrival} $arrivals {
        if {$mean - $arrival < $::env(PORT_EARLY_LIMIT)} {
            continue
        }
        set register [dict get $registers $name]
        set clock_pin [$register findITerm CLK]
        set added 0
        while {$mean - [clock_arrival $register] > $::env(PORT_EARLY_LIMIT) / 2.0 && $added < 4} {
            set old [$clock_pin getNet]
            set delayed [odb::dbNet_create $block "${name}_clock_delay_[incr added]"]
            $delayed setSigType CLOCK
            $clock_pin disconnect
            $clock_pin connect $delayed
            set buffer [odb::dbInst_create $block $branch_buffer "${name}_clock_delay_buffer_$added"]
            [$buffer findITerm A] connect $old
            [$buffer findITerm X] connect $delayed
            $buffer setLocation {*}[$register getLocation]
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
        }
        utl::report [format "cts: %s at %.3f ns, early, gets %d buffers, now at %.3f ns" \
            $name $arrival $added [clock_arrival $register]]
    }
}

detailed_placement
source $::env(PROJECT_FLOW_DIR)/ackdet/corner_rc.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
