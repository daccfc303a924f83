set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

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

proc on_track {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# samples enter each partition straight from the west edge, level with its own pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ackdet_antenna"} {
        continue
    }
    regexp {u_antenna([0-9]+)} [$inst getName] -> index
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regsub {^sample_} $pin "sample${index}_" port]} {
            set y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2.0 / $dbu}]
            place_pin -pin_name $port -layer Metal3 -location [list $die_left $y] -pin_size {0.8 0.3} -force_to_die_boundary
        }
    }
}

# radio clock and reset at the middle of the west edge, level with the channel between u_antenna1 and u_antenna2
set y [on_track [expr {$die_height / 2}] 0.42]
foreach name {radio_clk radio_rst_n} {
    place_pin -pin_name $name -layer Metal3 -location [list $die_left $y] -pin_size {0.8 0.3} -force_to_die_boundary
    set y [expr {$y - 2.52}]
}

# configuration, core clock and test on the south edge, east of the SRAM strip
set sram_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set sram_right [expr {max($sram_right, [[$inst getBBox] xMax] / double($dbu))}]
    }
}
set x [on_track [expr {$sram_right + 40.0}] 0.48]
foreach name [port_names {core_clk core_rst_n cfg_valid cfg_data[*] cfg_ready scan_en test_mode scan_in[*] scan_out[*]}] {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_bottom] -pin_size {0.3 0.8} -force_to_die_boundary
    set x [expr {$x + 4.8}]
}

# decisions on the east edge, centred below the keep-out
set names [port_names {dec_valid dec_data[*] dec_ready}]
set y [on_track [expr {0.375 * $die_height + ([llength $names] - 1) * 1.26}] 0.42]
foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $die_right $y] -pin_size {0.8 0.3} -force_to_die_boundary
    set y [expr {$y - 2.52}]
}
