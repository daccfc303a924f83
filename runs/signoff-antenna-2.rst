signoff-antenna-2: second whole sign-off run of the partition
=============================================================

``signoff run signoff/ackdet_antenna.toml`` at commit 3822260 on the partition of route-2, which the flow had
rebuilt with the scan netlist, the SRAM clock lead of 0.8 ns, and repair margins of 40% on capacitance and 20% on
slew, so that repair buffers the SRAM output and input nets. Every check of the
partition passed except ``record``, which needs a first row in ``runs/signoff.csv``. The two items that showed as
failed were the rows of ``signoff/pending`` for electrical and exceptions, which no longer covered a failure and
were removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-antenna-1
     - signoff-antenna-2
   * - setup slack, worst of modes and corners
     - +0.178 ns
     - +0.835 ns
   * - hold slack, worst of modes and corners
     - +0.050 ns
     - +0.032 ns
   * - electrical (slew, capacitance, fanout)
     - 19 SRAM pins over their limits
     - clean (repair margins)
   * - crossings
     - 631 unlisted
     - every crossing listed and of its scheme
   * - mutants, all modules and control
     - 25 of 30, 13 of 20
     - 28 of 30, 17 of 20
   * - power on the workload
     - 33.8 mW
     - 33.7 mW

The mutants that survive are lost resets of flops that are zero whenever they are next read, the saturation of the
scaled noise sum, which no batch of 128 chips can reach (shown by solving the code states over GF(2)), and two
places where a later scheduler pass gives the same port behaviour. The run took 22 minutes on four cores, most of
it in DRC, gate simulation and mutants.

A third whole run at commit 9fd1a29 (signoff-antenna-3), with the figures recorded and the stale pending rows
removed, ended::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ackdet_antenna: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
