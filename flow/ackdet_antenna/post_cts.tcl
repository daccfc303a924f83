# free registers without the latency balancing delay
# The tree builder balances the register tree against the gates' subtrees by delay buffers ahead of its root, so
# the port registers, all on that tree, saw the clock 0.12 ns later at the slow corner than in release 1.0. The
# plan keeps them within 0.1 ns and puts balancing delay on gated branches only. The delay buffers between the
# clock port and the register tree's root are therefore removed, and the gated registers are left that much later,
# which hold repair after the tree covers.
set block [ord::get_db_block]
set removed 0
foreach root [$block getInsts] {
    if {![string match clkbuf_regs_0_* [$root getName]]} {
        continue
    }
    set input [$root findITerm A]
    set net [$input getNet]
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] && [llength [$net getITerms]] == 2} {
        set delay [$driver getInst]
        set upstream [[$delay findITerm A] getNet]
        $input connect $upstream
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
        set driver [$net getFirstOutput]
    }
}
utl::report "cts: $removed delay buffers removed ahead of the register tree"

source $::env(PROJECT_FLOW_DIR)/post_cts.tcl
