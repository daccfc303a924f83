repeat-grt: the top's global-route database in two checkouts
=============================================================

The top's global-route database of the working checkout (47,872,137 bytes) and that of a second checkout of the
same sources in another folder (47,872,169 bytes) were compared. Every other database of the top is equal byte
for byte in the two builds, from synthesis through ``4_cts.odb`` to ``5_2_route.odb``, ``5_route.odb`` and
``6_final.odb``, and so are ``route.guide``, ``5_1_grt.sdc``, ``6_final.v`` and ``6_final.def``. The
partition's databases are equal at every stage, its global-route database included. The two global-route logs
differ only in the checkout's path, run times and memory.

The 32 bytes are eight extra words of 4 bytes. A byte comparison (``cmp -l``) shows the first difference at byte
22,166,449, where a count of 528 reads 529 in the second checkout, and a scan for resynchronization finds eight
such places, each an insertion of one repeated word::

    main  0x1523bb0 ... 0100 1002 0000 5400 ...        clean ... 0100 1102 0000 5400 ...
    main  0x15243e4 ... 0559 0000 576e 0000 070a ...    clean ... 0559 0000 576e 0000 576e 0000 070a ...
    main  0x158e45e ... 0700 0000 983b ...              clean ... 0800 0000 983b ...

Each is the list of instance pins that use one pin-access point of ``sg13g2_a21oi_1``, which the database keeps
on the access point. Pin access runs in the global-route step and is updated again for every instance that the
step's repair and detailed placement move. The update appends the pin to the access point's list without taking
out the earlier entry, so pins that were updated more than once appear more than once in both builds. In the
second checkout the four pins of one instance (``_28127_``, pin ids 28,247 to 28,250) were updated once more, which
adds one word to two lists per pin. Why that instance was updated once more was not traced. A dump of both
databases in ``openroad`` (properties, instances with masters, locations and status, nets, 391,090 route guides,
rows, blockages, pins), and of every pin's preferred access point and every instance's pin-access index, is equal
in the two checkouts.

The difference cannot move a later stage. The lists are a back reference that neither routing nor timing reads,
and detailed routing runs pin access again from the start (``[INFO DRT-0165] Start pin access``, 953 pins and 88
unique instance patterns in both builds) and writes its own access points, so ``5_2_route.odb`` is equal byte for
byte. No fix is proposed, because the flow scripts hold no step that could make the tool write the list in one
way, and none is needed.

.. list-table::
   :header-rows: 1

   * - Database
     - Working checkout (bytes)
     - Second checkout (bytes)
     - Equal
   * - ``4_cts.odb``
     - 24,383,432
     - 24,383,432
     - yes
   * - ``5_1_grt.odb``
     - 47,872,137
     - 47,872,169
     - no, eight repeated pin entries
   * - ``5_2_route.odb``
     - 65,507,627
     - 65,507,627
     - yes
   * - ``6_final.odb``
     - 87,031,811
     - 87,031,811
     - yes

Not checked: the cause of the extra update inside the tool, and whether a third run in either folder repeats its
own list.
