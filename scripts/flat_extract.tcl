cd [file dirname [file dirname [file normalize [info script]]]]

proc fail {message} {
    puts "FAIL flat extraction: $message"
    exit 1
}

foreach name {FLAT_ODB FLAT_CORNER FLAT_SPEF} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set corner $::env(FLAT_CORNER)
if {$corner ni {slow fast}} {
    fail "corner $corner, where slow or fast is known"
}
if {![file readable $::env(FLAT_ODB)]} {
    fail "cannot read $::env(FLAT_ODB)"
}
set flow [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set rules $flow/platforms/ihp-sg13g2/rcx_patterns.rules
if {![file readable $rules]} {
    fail "cannot read $rules"
}

read_db $::env(FLAT_ODB)

# The kit's extraction rules are nominal, so capacitance is scaled as for the partition's views
# (12% up at the slow corner, 12% down at the fast one).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set scale [dict get {slow 1.12 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
file mkdir [file dirname $::env(FLAT_SPEF)]
write_spef $::env(FLAT_SPEF)
puts "flat extraction: $::env(FLAT_ODB) at the $corner corner written to $::env(FLAT_SPEF)"
