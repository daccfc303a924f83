# A branch of the register tree for its late leaves
# The tree builder spreads one H-tree over the bounding box of all the top's registers. Its taps stand in the
# east column, and the registers in the strip south of the partitions (combiner, packet decoder) hang from them
# on wires of up to 1.5 mm, which the clock net repair buffers: at the slow corner those leaves were up to 1.5 ns
# later than the median register. Here every leaf buffer whose registers see the clock more than LATE_LEAF_LIMIT
# after the median is taken off its old driver and hung from a branch of its own: a tree built by quartering the
# leaves' bounding box until at most six leaves share a buffer, balanced level by level with buffers at the early
# inputs, and fed from the earliest tree net that it can reach, through buffers that bring its leaves to the
# median. Times are late arrivals at the slow corner on the placement estimate.

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# hook scripts are sourced inside a procedure, so what the procedures below share is global
set ::late_node_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set ::late_pad_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set ::late_pads 0
set ::late_nodes {}
set ::late_node_count 0
set late_limit $::env(LATE_LEAF_LIMIT)
set root_name core_clk

proc late_arrival {pin_name} {
    return [get_property [sta::find_pin $pin_name] arrival_max_rise]
}

proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
            lappend sinks "[[$iterm getInst] getName]/CLK"
        }
    }
    return $sinks
}

# the port that a tree net descends from, through buffers
proc tree_root {net} {
    for {set depth 0} {$depth < 80} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name input output x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# the tree nets below a buffer
proc nets_below {inst} {
    set found {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm X]
            if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $found
}

# the mean late arrival at the registers below a buffer, through further tree buffers
proc leaf_time {inst} {
    set times {}
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach sink [clock_sinks $net] {
            lappend times [late_arrival $sink]
        }
        foreach iterm [$net getITerms] {
            set output [[$iterm getInst] findITerm X]
            if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return $times
}

# buffers put between a node's input and its net, so that its leaves come later by about delay (ns)
proc pad_input {inst count} {
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set net [$input getNet]
        set padded [new_net "late_leaf_pad_[incr ::late_pads]_net"]
        $input disconnect
        $input connect $padded
        new_buffer $::late_pad_buffer "late_leaf_pad_$::late_pads" $net $padded $x $y
    }
}

# the registers' median arrival, and the leaves of this clock behind it by more than the limit
set times {}
set leaves {}
foreach net [$block getNets] {
    set sinks [clock_sinks $net]
    if {![llength $sinks] || [tree_root $net] ne $root_name} {
        continue
    }
    set net_times [lmap sink $sinks {late_arrival $sink}]
    lappend times {*}$net_times
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        lappend leaves [list [$driver getInst] [expr {[tcl::mathop::+ {*}$net_times] / [llength $net_times]}]]
    }
}
set times [lsort -real $times]
set median [lindex $times [expr {[llength $times] / 2}]]
set late {}
foreach leaf $leaves {
    lassign $leaf inst time
    if {$time > $median + $late_limit} {
        lappend late $inst
    }
}
utl::report [format "cts: %d registers of %s, median late arrival %.3f ns, %d of %d leaves later than %.3f ns" \
    [llength $times] $root_name $median [llength $late] [llength $leaves] [expr {$median + $late_limit}]]
if {![llength $late]} {
    return
}

# the branch: quarters of the bounding box until at most six leaves share a buffer
proc halves {members} {
    set xs [lmap member $members {lindex [$member getLocation] 0}]
    set ys [lmap member $members {lindex [$member getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
    }} $axis] $members]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc build_branch {members level} {
    set xs [lmap member $members {lindex [$member getLocation] 0}]
    set ys [lmap member $members {lindex [$member getLocation] 1}]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    if {[llength $members] > 6} {
        # four quarters, each halved along its longer side, so that the branch stays shallow
        set children {}
        foreach half [halves $members] {
            foreach quarter [expr {[llength $half] > 6 ? [halves $half] : [list $half]}] {
                lappend children [build_branch $quarter [expr {$level + 1}]]
            }
        }
    } else {
        set children $members
    }
    set name "late_leaf_branch_[incr ::late_node_count]"
    set output [new_net "${name}_net"]
    foreach child $children {
        set input [$child findITerm A]
        $input disconnect
        $input connect $output
    }
    set inst [odb::dbInst_create [ord::get_db_block] $::late_node_buffer $name]
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    lappend ::late_nodes [list $level $inst $children]
    return $inst
}
set branch_root [build_branch $late 0]

# fed for now from the clock port's own net, to be moved to its source once its delay is known
set port_net [[$block findBTerm $root_name] getNet]
[$branch_root findITerm A] connect $port_net

# the old drivers that now drive nothing go
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            set output [$inst findITerm X]
            set input [$inst findITerm A]
            if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL"
                || [[$output getNet] getSigType] ne "CLOCK" || [llength [[$output getNet] getITerms]] > 1
                || [llength [[$output getNet] getBTerms]]} {
                continue
            }
            set net [$output getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
            set found 1
        }
    }
    return $removed
}
utl::report "cts: [remove_idle_buffers] tree buffers left without loads removed"
estimate_parasitics -placement

# long branch wires get repeaters, as the rest of the tree did
repair_clock_nets -max_wire_length 300
estimate_parasitics -placement

# balance each node's children against its latest, from the leaves up, in two rounds
set pad_delay 0.13
foreach round {1 2} {
    foreach level [lsort -integer -decreasing -unique [lmap node $::late_nodes {lindex $node 0}]] {
        foreach node $::late_nodes {
            lassign $node node_level inst children
            if {$node_level != $level || [llength $children] < 2} {
                continue
            }
            set child_times {}
            foreach child $children {
                set child_leaf_times [leaf_time $child]
                lappend child_times [tcl::mathfunc::max {*}$child_leaf_times]
            }
            set latest [tcl::mathfunc::max {*}$child_times]
            foreach child $children time $child_times {
                set count [expr {int(($latest - $time) / $pad_delay)}]
                if {$count > 0} {
                    pad_input $child $count
                }
            }
        }
        estimate_parasitics -placement
    }
}

# the source: the tree net, this clock's port net included, with the latest arrival that still lets the branch
# reach the median; its wire to the branch root is counted at 1.2 ns a millimetre, as buffered
set root_input [$branch_root findITerm A]
set branch_delay [expr {[tcl::mathfunc::max {*}[leaf_time $branch_root]] - [late_arrival "[$branch_root getName]/A"]}]
lassign [$branch_root getLocation] root_x root_y
set port_box [[lindex [[$block findBTerm $root_name] getBPins] 0] getBBox]
set best [list $port_net [$port_box xMin] [$port_box yMin] [late_arrival $root_name]]
set branch_nets [nets_below $branch_root]
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] >= 8
        || [dict exists $branch_nets [$net getName]] || [tree_root $net] ne $root_name} {
        continue
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set time [late_arrival "[$inst getName]/X"]
    set reach [expr {$time + 0.0012 * (abs($x - $root_x) + abs($y - $root_y)) / $dbu}]
    if {$reach + $branch_delay < $median && $time > [lindex $best 3]} {
        set best [list $net $x $y $time]
    }
}
lassign $best source source_x source_y source_time
$root_input disconnect
$root_input connect $source
utl::report "cts: [remove_idle_buffers] repeaters of the provisional feed removed"
estimate_parasitics -placement
utl::report [format "cts: late-leaf branch of %d buffers, %.3f ns from its root to its registers, fed from %s at %.3f ns" \
    $::late_node_count $branch_delay [$source getName] $source_time]
repair_clock_nets -max_wire_length 300
estimate_parasitics -placement

# buffers at the branch root until its registers' mean reaches the median
foreach round {1 2 3} {
    set branch_times [leaf_time $branch_root]
    set branch_mean [expr {[tcl::mathop::+ {*}$branch_times] / [llength $branch_times]}]
    set count [expr {int(($median - $branch_mean) / $pad_delay)}]
    utl::report [format "cts: late-leaf branch registers at %.3f to %.3f ns, mean %.3f ns, %d buffers added" \
        [tcl::mathfunc::min {*}$branch_times] [tcl::mathfunc::max {*}$branch_times] $branch_mean [expr {max($count, 0)}]]
    if {$count <= 0} {
        break
    }
    pad_input $branch_root $count
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
