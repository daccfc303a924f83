clean-2: make -j2 signoff from a clean checkout of commit 21ce247
=================================================================

A fresh clone of commit 21ce247 (the bench with decision deadlines) in another folder, with an empty build
folder, ran ``make -j2 signoff`` at 8 threads. Its first partition run stopped with
``SIGNOFF ERROR: ... holds files that signoff did not write``, because a run of an earlier clone had been stopped
and one of its DRC jobs wrote into the new folder before it ended; ``make signoff-antenna`` was run again there
on an emptied folder.

The partition then passed 27 checks, the bench with its new deadlines among them, and failed the record::

    fail setup_slack_ns: 0.88525, recorded as 0.63956 (within 0.174)

Its layout is not that of signoff-antenna-6, although every input file is the same and the synthesized netlists
are equal apart from the checkout's path in their source attributes. The instance locations are equal up to the
IO placement and differ from global placement on (23,249 cells against 23,237 after it). Global placement run
twice in the working checkout from its own floorplan gave equal results, and run in the working checkout from
the clone's floorplan database it gave the clone's result, so the difference is carried in the databases that
synthesis and floorplanning write, not in the run's surroundings. Instance and net order in the synthesized
database are equal; the cause was not found. Figures of the clone's partition: setup +0.885 ns, hold +0.081 ns,
cell area 394,150 um2, 33.8 mW.

The top, built on the clone's partition, passed 26 checks (setup +0.327 ns, hold +0.165 ns) and failed four::

    error inside/ackdet_antenna: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    fail rule/metal1_pin_Offgrid: 12288 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid (All features are on a drawing grid of 5 nm)' at (1613.94, 3520.94) in ackdet, (1613.94, 3521.54) in ackdet, (1614.54, 3521.54) in ackdet and 12285 more
    fail power_mw: 65.429, recorded as 201.13 (within 4.02)

LVS, levels and the power figure follow from the partition's failed run: its report is not a pass, so the top
takes neither its layout as clean nor its power. The DRC markers are new: signoff-top-5's GDS had none. They lie
inside the outline of ``u_antenna0`` (about 1,584 x 746 um in the partition's own coordinates, near the lane
buffer SRAMs along its north edge); their cause was not examined in this pass.

Both are listed as open: the flow does not repeat exactly between two checkouts of the same commit, and the
record check's 2% of the period (0.174 ns) does not cover the partition's spread of about 0.25 ns; and the
clone's top GDS breaks the Metal1 pin grid rule inside ``u_antenna0``. Both partition layouts pass every other
check of their own runs with margin.
