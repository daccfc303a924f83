set block [ord::get_db_block]
set db [ord::get_db]

# synchronizer instances, by module, from the elaborated hierarchy
set synchronizers {}
set hierarchy [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil]
while {[gets $hierarchy line] >= 0} {
    if {[regexp {^module \\(\w+)\$\w+\.(\S+)$} $line -> module path] && $module in $::env(SCAN_EXCLUDED_MODULES)} {
        lappend synchronizers $path
    }
}
close $hierarchy

proc in_synchronizer {name synchronizers} {
    set name [string map {\\[ [ \\] ]} $name]
    foreach path $synchronizers {
        if {[string first "$path." $name] == 0} {
            return 1
        }
    }
    return 0
}

# every other flop becomes its scan twin, enabled from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
# by name, so that the order (and with it each net's pin order) does not hang on where objects lie in memory
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_[0-9]$} $master]} {
        continue
    }
    if {[in_synchronizer [$inst getName] $synchronizers]} {
        incr kept
        continue
    }
    # swapMaster needs equal pin counts, so the scan flop is a new instance of the same name
    set connections [lmap iterm [$inst getITerms] {list [[$iterm getMTerm] getName] [$iterm getNet]}]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster [string map {dfrbp sdfrbp} $master]] $name]
    foreach connection $connections {
        lassign $connection pin net
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# the RTL ties the chains' outputs low, and stitching drives them later
foreach chain $::env(SCAN_CHAINS) {
    set index [lindex [split $chain :] 0]
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
}
utl::report "scan: $swapped flops swapped for scan flops, $kept synchronizer flops kept plain"
