signoff-antenna-4: the partition as make builds it
==================================================

The partition was built by ``make -j2 signoff`` in a clean checkout of commit c055153 at 8 threads, and its whole
sign-off run followed. Its netlist and Liberty differ from those of signoff-antenna-3, whose database had been
through stages run again by hand, so this is the first sign-off of the partition that make rebuilds. It failed on
two checks, both at the context memory's data inputs at the slow corner::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_context.u_memory.u_macro/A_DIN[47] 0.6694 ns (at most 0.5952)
    FAIL  slack        34 of 36 items passed
            fail hold/func/slow_1p08V_125C: -0.011917 ns, u_context.mem_data[36]$_SDFF_PP0_/Q to u_context.u_memory.u_macro/A_DIN[36]; 2 of 6074 endpoints miss

Every other check passed: setup +1.001 ns, DRC and LVS clean, drop 0.04%, 34.1 mW, 24,055 cells as placed.

The repair margins of 20% for slew and 0.03 ns for hold had left too little once the wires to the SRAM's pin edge
were extracted. The partition now repairs with 40% and 0.1 ns (commit 4b4d861), and is built and signed off
again from its placement.
