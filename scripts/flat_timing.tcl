cd [file dirname [file dirname [file normalize [info script]]]]
source scripts/flat_spef.tcl

proc fail {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc read_or_fail {command path args} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    if {[catch {$command {*}$args $path} message]} {
        fail "$command $path: $message"
    }
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    fail "mode $mode at corner $corner, where func or shift at slow or fast is known"
}
set out [setting FLAT_OUT build/own_checks/flat]
file mkdir $out
set run $out/${mode}_$corner

# kit cells and SRAMs at the corner
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_or_fail read_liberty [setting FLAT_CELL_LIBERTY $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_or_fail read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# both levels linked flat
set top_results [setting FLAT_TOP build/flow/results/ihp-sg13g2/ackdet/base]
set partition_results [setting FLAT_PARTITION build/flow/results/ihp-sg13g2/ackdet_antenna/base]
set top_netlist [setting FLAT_TOP_NETLIST $top_results/6_final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $partition_results/6_final.v]
read_or_fail read_verilog $top_netlist
read_or_fail read_verilog $partition_netlist
if {[catch {link_design ackdet} linked] || !$linked} {
    fail "link_design ackdet: $linked"
}

set instances {u_antenna0 u_antenna1 u_antenna2 u_antenna3}
foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne "ackdet_antenna"} {
        fail "no instance $instance of ackdet_antenna in $top_netlist"
    }
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
    }
}
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances have no Liberty cell: [join [lrange $unlinked 0 9] {, }]"
}
puts "flat $mode $corner: [llength [sta::network_leaf_instances]] cells linked from $top_netlist and $partition_netlist"

# parasitics
# Across a partition pin, read_spef -path keeps only the top's side of a net that a top cell drives. Every net
# that meets a partition pin is therefore read once more from a file that holds both sides as one network.
set top_spef [setting FLAT_TOP_SPEF $top_results/6_final_$corner.spef]
set partition_spef [setting FLAT_PARTITION_SPEF $partition_results/6_final_$corner.spef]
foreach path [list $top_spef $partition_spef] {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}
if {[catch {flat_spef::stitch $top_spef $partition_spef $instances $run.boundary.spef} stitched]} {
    fail "boundary nets from $top_spef and $partition_spef: $stitched"
}
puts "flat $mode $corner: $stitched nets across partition pins, joined in $run.boundary.spef"

# constraints of the top, as sign-off read them
# Port delays count from the register nearest the mean clock arrival. Linked flat, that mean would also take in the
# partitions' registers and the SRAMs, which are clocked earlier, so the top's constraints are read as sign-off's
# timer held them at this corner, with the reference registers that it chose on the top alone. Their exceptions are
# those of the mode's SDC, where each has its reason. The file is written in ns, fF and kohm, and this session counts
# capacitance in the Liberty's pF.
set top_sdc [setting FLAT_TOP_SDC build/signoff/ackdet/timing/$mode/$cell_corner/effective.sdc]
set units {}
foreach quantity {time capacitance resistance} {
    lappend units -$quantity [sta::unit_scale_abbrev_suffix $quantity]
}
set_cmd_units -time ns -capacitance fF -resistance kohm
read_or_fail read_sdc $top_sdc
set_cmd_units {*}$units
set ::flat_mode $mode
read_or_fail read_sdc flow/ackdet/flat.sdc
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The parasitics are read once, after every set_load. A file read twice with no timing between had its networks
# added to the first ones, which doubled their wire capacitance.
log_begin $run.spef.log
read_or_fail read_spef $top_spef
foreach instance $instances {
    read_or_fail read_spef $partition_spef -path $instance
}
read_or_fail read_spef $run.boundary.spef
log_end

# Antenna diodes are physical cells that the netlists leave out, so the SPEF names their pins in vain.
set file [open $run.spef.log]
set missing {}
set diodes {}
foreach line [split [read $file] \n] {
    if {[regexp {line \d+, (?:instance|net|pin) (\S+) not found} $line -> name]} {
        if {[regexp {^(?:\S+/)?(ANTENNA_\d+|antenna_u_antenna\d+_\d+)(?::\S+)?$} $name -> diode]} {
            dict set diodes $diode 1
        } else {
            lappend missing $name
        }
    } elseif {[string match {Warning*} $line] || [string match {Error*} $line]} {
        lappend missing $line
    }
}
close $file
if {[llength $missing]} {
    fail "[llength $missing] names in the parasitics match nothing in the netlists: [join [lrange $missing 0 9] {, }]"
}
if {[dict size $diodes]} {
    puts "flat $mode $corner: note: [dict size $diodes] antenna diodes are in the parasitics but not in the netlists, so their pin capacitance is left out"
}

# every driver with a load annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set loads 0
    if {[llength $pin]} {
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
                incr loads
            }
        }
        $connected finish
    }
    if {$loads} {
        lappend unannotated $name
    }
}
if {![regexp {Found (\d+) unannotated} $annotation]} {
    fail "report_parasitic_annotation gave no count"
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded drivers have no parasitics: [join [lrange $unannotated 0 9] {, }]"
}
puts "flat $mode $corner: every loaded net annotated"

# summary
set summary {}
set negative {}
foreach {check delay} {setup max hold min} {
    set wns [worst_slack -$delay]
    set tns [total_negative_slack -$delay]
    if {![string is double -strict $wns] || abs($wns) >= 1e20 || ![string is double -strict $tns]} {
        fail "no $check slack in mode $mode at corner $corner (WNS $wns, TNS $tns)"
    }
    if {$wns < 0} {
        lappend negative [format "%s WNS %.3f ns" $check $wns]
    }
    lappend summary [format "%s WNS %.3f ns TNS %.3f ns" $check $wns $tns]
    puts [format "flat %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $check $wns $tns]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $run.paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $run.paths.rpt

# worst slack through each partition pin
# For an input it is the worst of the pin's loads inside the instance, and for an output the worst of its loads
# outside, so only paths that cross that pin count.
proc pin_slack {pin instance direction property} {
    set worst ""
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port])} {
            continue
        }
        set inside [string equal -length [string length $instance/] $instance/ [get_full_name $other]]
        if {$inside != ($direction eq "input")} {
            continue
        }
        set slack [get_property $other $property]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    $connected finish
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

proc clock_pin {pin} {
    set clock 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_leaf] && [sta::is_clock $other]} {
            set clock 1
        }
    }
    $connected finish
    return $clock
}

set file [open $run.tsv w]
puts $file "# flat timing of $top_netlist with $partition_netlist, mode $mode, corner $corner, parasitics $top_spef and $partition_spef"
puts $file "# [join $summary {, }]"
puts $file "# constraints $top_sdc and flow/ackdet/flat.sdc"
puts $file "instance\tport\tdirection\tsetup_ns\thold_ns"
set rows 0
foreach instance $instances {
    foreach pin [get_pins $instance/*] {
        set direction [get_property $pin direction]
        if {$direction ni {input output} || [clock_pin $pin]} {
            continue
        }
        puts $file "$instance\t[$pin port_name]\t$direction\t[pin_slack $pin $instance $direction slack_max]\t[pin_slack $pin $instance $direction slack_min]"
        incr rows
    }
}
close $file
puts "flat $mode $corner: $rows partition pins written to $run.tsv"

# worst slack of each top port
# Only paths that start at an input or end at an output count. The timer warns once for each search that the two
# clocks share no period, which the crossings' bounds already allow for.
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

suppress_msg 1010
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set file [open $run.ports.tsv w]
puts $file "# flat timing of $top_netlist with $partition_netlist, mode $mode, corner $corner, parasitics $top_spef and $partition_spef"
puts $file "# [join $summary {, }]"
puts $file "# constraints $top_sdc and flow/ackdet/flat.sdc"
puts $file "port\tdirection\tsetup_ns\thold_ns"
set rows 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output} || [get_full_name $port] in $clock_ports} {
        continue
    }
    puts $file "[get_full_name $port]\t$direction\t[port_slack $port $direction max]\t[port_slack $port $direction min]"
    incr rows
}
close $file
unsuppress_msg 1010
puts "flat $mode $corner: $rows top ports written to $run.ports.tsv"

# the tables above are written first, so a miss can still be read pin by pin
if {[llength $negative]} {
    fail "negative slack in mode $mode at corner $corner: [join $negative {, }]"
}
puts "flat $mode $corner: no negative slack"
