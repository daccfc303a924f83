set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set pitch 2.52

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# ports in a column centred on the edge, first name at the north end, pins on Metal3 tracks
proc place_column {names x middle pitch} {
    set y [expr {round(($middle + ([llength $names] - 1) * $pitch / 2.0) / 0.42) * 0.42}]
    foreach name $names {
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.3} -force_to_die_boundary
        set y [expr {$y - $pitch}]
    }
}

# sample capture on the west edge
place_column [port_names {radio_clk radio_rst_n sample_strobe sample_data[*]}] $die_left $die_middle $pitch

# link ends, clock and test on the east edge
set east [port_names {cfg_valid cfg_data[*] cfg_credit core_clk core_rst_n res_valid res_data[*] res_credit scan_en test_mode scan_in[*] scan_out[*]}]
place_column $east $die_right $die_middle $pitch
