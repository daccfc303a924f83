# Worst slack through each port of the partition timed alone against its own SDC, at the slow corner with maximum
# RC (setup) and the fast corner with minimum RC (hold), in one mode. scripts/budget_revision.py sets these beside
# the flat slacks of the same ports to find what the top uses of each budget.
cd [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
    puts "FAIL port slack: $message"
    exit 1
}

foreach name {PORT_MODE PORT_CORNER PORT_NETLIST PORT_SPEF PORT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
if {$mode ni {func shift} || $corner ni {slow fast}} {
    fail "mode $mode at corner $corner, where func or shift at slow or fast is known"
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
proc read_or_fail {command path args} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    if {[catch {$command {*}$args $path} message]} {
        fail "$command $path: $message"
    }
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_or_fail read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_or_fail read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_or_fail read_verilog $::env(PORT_NETLIST)
if {[catch {link_design ackdet_antenna} linked] || !$linked} {
    fail "link_design ackdet_antenna: $linked"
}
read_or_fail read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_or_fail read_sdc flow/ackdet_antenna/$mode.sdc
set_propagated_clock [all_clocks]
# set_load in the SDC is timed wrongly until the parasitics are read again
read_or_fail read_spef $::env(PORT_SPEF)

set delay [dict get {slow max fast min} $corner]
# the worst slack of the paths that start (input) or end (output) at the port; the port's own slack property is
# left aside, since it gives a figure for a port held constant, through which no path runs
proc port_slack {port direction delay} {
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -unique_paths_to_endpoint] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set file [open $::env(PORT_OUT) w]
puts $file "# ackdet_antenna alone, $::env(PORT_NETLIST) with $::env(PORT_SPEF), mode $mode, corner $corner"
puts $file "port\tdirection\tslack_ns"
set rows 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set slack [port_slack $port $direction $delay]
    set text [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.3f $slack] : "none"}]
    puts $file "[get_full_name $port]\t$direction\t$text"
    incr rows
}
close $file
puts "port slack $mode $corner: $rows ports written to $::env(PORT_OUT)"
