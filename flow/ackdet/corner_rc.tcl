# Wire RC of the estimates, corner by corner, as sign-off extracts it
# The platform gives one nominal capacitance per layer to every corner, while sign-off extracts with 1.12 times the
# nominal capacitance at the slow corner and 0.88 times at the fast one. On the top's long, weakly driven nets that
# difference alone was most of the 0.69 ns by which one path came out slower at sign-off than at global route
# (signoff-top-6). The estimates of the top's repair after the tree and at global route therefore scale the
# platform's capacitances by the same factors.
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set scaled 0
foreach {corner scale} {slow 1.12 fast 0.88} {
    foreach line [split $text \n] {
        if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
            set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $scale}]
            incr scaled
        } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
            set_wire_rc -corner $corner $kind -resistance $r -capacitance [expr {$c * $scale}]
            incr scaled
        }
    }
}
# five layers and the signal and clock wires, at two corners
if {$scaled != 14} {
    error "corner_rc: $scaled RC settings scaled from $::env(PLATFORM_DIR)/setRC.tcl, where 14 were expected"
}
utl::report "corner_rc: capacitance of the estimates scaled by 1.12 at the slow corner and 0.88 at the fast one"
