namespace eval flat_spef {
    # the nets of a SPEF file for which keep (a command prefix) returns true, with every name unmapped and every value in
    # pF and ohm: {net {conns caps resistors}}
    proc nets {path keep} {
        set file [open $path]
        set lines [split [read $file] \n]
        close $file
        set scale {C 1.0 R 1.0}
        set names {}
        set found {}
        set body {}
        set in_net 0
        foreach line $lines {
            if {$in_net} {
                lappend body $line
                if {[string match {\*END*} $line]} {
                    set in_net 0
                    set net [take $body $names $scale $keep]
                    if {[llength $net]} {
                        dict set found {*}$net
                    }
                }
            } elseif {[string match {\*D_NET *} $line]} {
                set in_net 1
                set body [list $line]
            } elseif {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
                dict set names *$id $name
            } elseif {[regexp {^\*([CR])_UNIT (\S+) (\S+)} $line -> kind value unit]} {
                set units {FF 1e-3 PF 1.0 NF 1e3 OHM 1.0 KOHM 1e3}
                if {![dict exists $units [string toupper $unit]]} {
                    error "$path: unknown unit $unit"
                }
                dict set scale $kind [expr {$value * [dict get $units [string toupper $unit]]}]
            }
        }
        return $found
    }

    proc unmap {names token} {
        if {[string index $token 0] ne "*"} {
            return $token
        }
        set colon [string first : $token]
        if {$colon < 0} {
            return [dict get $names $token]
        }
        return [dict get $names [string range $token 0 [expr {$colon - 1}]]][string range $token $colon end]
    }

    proc take {body names scale keep} {
        set net [unmap $names [lindex [regexp -inline -all {\S+} [lindex $body 0]] 1]]
        set conns {}
        set caps {}
        set resistors {}
        set section ""
        foreach line [lrange $body 1 end] {
            switch -glob -- $line {
                {\*CONN*} { set section conn }
                {\*CAP*} { set section cap }
                {\*RES*} { set section res }
                {\*END*} { break }
                {} { }
                default {
                    set words [regexp -inline -all {\S+} $line]
                    switch $section {
                        conn {
                            lappend conns [lreplace $words 1 1 [unmap $names [lindex $words 1]]]
                        }
                        cap {
                            set nodes {}
                            foreach token [lrange $words 1 end-1] {
                                lappend nodes [unmap $names $token]
                            }
                            lappend caps [list {*}$nodes [expr {[lindex $words end] * [dict get $scale C]}]]
                        }
                        res {
                            lappend resistors [list [unmap $names [lindex $words 1]] [unmap $names [lindex $words 2]] \
                                [expr {[lindex $words 3] * [dict get $scale R]}]]
                        }
                    }
                }
            }
        }
        if {![{*}$keep $conns]} {
            return {}
        }
        return [list $net [list $conns $caps $resistors]]
    }

    proc plain {name} {
        return [string map {\\ ""} $name]
    }

    proc has_port {conns} {
        foreach conn $conns {
            if {[lindex $conn 0] eq "*P"} {
                return 1
            }
        }
        return 0
    }

    proc has_pin_of {pattern conns} {
        foreach conn $conns {
            if {[lindex $conn 0] eq "*I" && [regexp $pattern [lindex $conn 1]]} {
                return 1
            }
        }
        return 0
    }

    # A coupling capacitor is written to ground at its own net's node, as read_spef does by default.
    proc own_node {nodes mine} {
        foreach node $nodes {
            if {[{*}$mine $node]} {
                return $node
            }
        }
        return [lindex $nodes 0]
    }

    proc inner_node {net node} {
        return [string equal -length [string length $net:] $net: $node]
    }

    proc partition_node {net port pins node} {
        return [expr {$node eq $port || [inner_node $net $node] || $node in $pins}]
    }

    # Each top net that meets a partition pin is written as one network with the partition's side of that pin, so the
    # whole wire is timed from its driver on either level. Returns the number of nets written.
    proc stitch {top_spef partition_spef instances path} {
        set pattern "^([join $instances |]):"
        set top [nets $top_spef [list [namespace current]::has_pin_of $pattern]]
        set inside {}
        dict for {net parts} [nets $partition_spef [namespace current]::has_port] {
            set ports {}
            foreach conn [lindex $parts 0] {
                if {[lindex $conn 0] eq "*P"} {
                    lappend ports [lindex $conn 1]
                }
            }
            if {[llength $ports] > 1} {
                error "$partition_spef: net $net joins ports [join $ports {, }], which one top net cannot stand for"
            }
            dict set inside [plain [lindex $ports 0]] [list $net [lindex $ports 0] {*}$parts]
        }

        set file [open $path w]
        puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"ackdet\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"flat_timing.tcl\"\n*VERSION \"1\""
        puts $file "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
        puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
        set written 0
        dict for {net parts} $top {
            lassign $parts conns caps resistors
            set out_conns {}
            set out_caps {}
            set out_resistors $resistors
            set segment 0
            set top_pins [lmap conn $conns {lindex $conn 1}]
            set mine [list [namespace current]::partition_node $net "" $top_pins]
            foreach cap $caps {
                lappend out_caps [list [own_node [lrange $cap 0 end-1] $mine] [lindex $cap end]]
            }
            foreach conn $conns {
                if {[lindex $conn 0] ne "*I" || ![regexp $pattern [lindex $conn 1]]} {
                    lappend out_conns $conn
                    continue
                }
                lassign [split [lindex $conn 1] :] instance pin
                if {![dict exists $inside [plain $pin]]} {
                    continue
                }
                lassign [dict get $inside [plain $pin]] inner port inner_conns inner_caps inner_resistors
                incr segment
                set pins {}
                foreach inner_conn $inner_conns {
                    if {[lindex $inner_conn 0] eq "*I"} {
                        lappend pins [lindex $inner_conn 1]
                        lappend out_conns [lreplace $inner_conn 1 1 $instance/[lindex $inner_conn 1]]
                    }
                }
                set mine [list [namespace current]::partition_node $inner $port $pins]
                set renamed {}
                foreach cap $inner_caps {
                    lappend renamed [list [own_node [lrange $cap 0 end-1] $mine] [lindex $cap end]]
                }
                foreach item [concat $renamed $inner_resistors] {
                    set nodes {}
                    foreach node [lrange $item 0 end-1] {
                        if {$node eq $port} {
                            lappend nodes [lindex $conn 1]
                        } elseif {[inner_node $inner $node]} {
                            lappend nodes $net:[expr {$segment * 10000000 + [string range $node [string length $inner:] end]}]
                        } else {
                            lappend nodes $instance/$node
                        }
                    }
                    if {[llength $nodes] == 1} {
                        lappend out_caps [list {*}$nodes [lindex $item end]]
                    } else {
                        lappend out_resistors [list {*}$nodes [lindex $item end]]
                    }
                }
            }
            if {!$segment} {
                continue
            }

            set total 0.0
            foreach cap $out_caps {
                set total [expr {$total + [lindex $cap end]}]
            }
            puts $file "*D_NET $net [format %g $total]\n*CONN"
            foreach conn $out_conns {
                puts $file [join $conn]
            }
            puts $file "*CAP"
            set index 0
            foreach cap $out_caps {
                puts $file "[incr index] [lindex $cap 0] [format %g [lindex $cap 1]]"
            }
            puts $file "*RES"
            set index 0
            foreach resistor $out_resistors {
                puts $file "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %g [lindex $resistor 2]]"
            }
            puts $file "*END\n"
            incr written
        }
        close $file
        return $written
    }
}
