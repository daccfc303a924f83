Interface
=========

This chapter gives what is seen at the ports of both levels, the formats of every word that crosses them, the
words held in the memories, and the outcome wherever two requests can meet on one address or resource. The
behaviour behind these words is in the specification chapter.

Top-level ports
---------------

All ports of ``ackdet`` are synchronous to the clock named in the table. A transfer on a valid/ready port takes
place at a rising edge of ``core_clk`` at which both signals are high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``sample0_data`` .. ``sample3_data``
     - in
     - 16
     - ``radio_clk``
     - west
     - antenna sample, I in bits 15:8 and Q in bits 7:0, two's complement
   * - ``sample0_strobe`` .. ``sample3_strobe``
     - in
     - 1
     - ``radio_clk``
     - west
     - the sample is taken at each rising edge at which the strobe is high
   * - ``radio_clk``
     - in
     - 1
     -
     - west
     - 9.8304 MHz, eight times the chip rate
   * - ``radio_rst_n``
     - in
     - 1
     - async
     - west
     - radio domain reset, active low
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - south
     - configuration packet word
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - ``cfg_data`` holds a word
   * - ``cfg_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - the block takes the word at this edge; registered
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - 115 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core domain reset, active low
   * - ``dec_data``
     - out
     - 32
     - ``core_clk``
     - east
     - decision word, from a register at the pins
   * - ``dec_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - ``dec_data`` holds a decision
   * - ``dec_ready``
     - in
     - 1
     - ``core_clk``
     - east
     - the receiver takes the word at this edge
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - test mode, held at 1 through every scan operation
   * - ``scan_in``
     - in
     - 20
     - ``core_clk`` or ``radio_clk``
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - ``core_clk`` or ``radio_clk``
     - south
     - chain outputs

In functional operation ``scan_en`` and ``test_mode`` must be held low. Scan chain ``4k`` to ``4k+3`` belong to
``u_antenna<k>``, chains 16 to 19 to the top.

Partition ports
---------------

``ackdet_antenna`` is placed four times. Both links are registered at both ends with only wire and buffers between.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``sample_data``
     - in
     - 16
     - ``radio_clk``
     - west
     - sample, as at the top
   * - ``sample_strobe``
     - in
     - 1
     - ``radio_clk``
     - west
     - sample strobe
   * - ``radio_clk``
     - in
     - 1
     -
     - west
     - radio clock
   * - ``radio_rst_n``
     - in
     - 1
     - ``radio_clk``
     - west
     - synchronized radio reset from the top, a timed input
   * - ``cfg_valid``
     - in
     - 1
     - ``core_clk``
     - east
     - configuration link word valid
   * - ``cfg_data``
     - in
     - 32
     - ``core_clk``
     - east
     - configuration link word
   * - ``cfg_credit``
     - out
     - 1
     - ``core_clk``
     - east
     - one pulse returns one configuration credit
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - result link word valid
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - east
     - result link word
   * - ``res_credit``
     - in
     - 1
     - ``core_clk``
     - east
     - one pulse returns one result credit
   * - ``core_clk``
     - in
     - 1
     -
     - east
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - east
     - synchronized core reset from the top, a timed input
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - east
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
     - east
     - chain 0 holds the radio domain, chains 1 to 3 the core domain

Configuration packets
---------------------

A packet is a header word followed by its payload words, sent on ``cfg_data``. Words of one packet need not be
sent on consecutive cycles. Packets take effect in the order in which they are sent, except that finger writes
to different antennas are independent of each other and of user writes.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - FINGER packet (opcode 1)
     - USER packet (opcode 2)
   * - 31:28
     - ``4'h1``
     - ``4'h2``
   * - 27:26
     - antenna
     - 0
   * - 25:18
     - finger (0 to 255)
     - 25:20 user (0 to 63), 19 active
   * - 17:0
     - 0
     - 0
   * - payload
     - four words: context word 0 bits 63:32, then 31:0, then word 1 bits 63:32, then 31:0
     - one word: 31:22 ACK threshold, 21:10 power-control setpoint, 9:0 zero

A header with any other opcode is taken and dropped on its own, without payload.

A core reset ends any packet in progress, and so does a radio reset, which resets the core domain too. The
decoder cannot tell a payload word from a header, so after a reset it takes the first word as a header. The
searcher, which shares ``core_rst_n`` with the block, must therefore drop the words of an interrupted packet that
were not taken and offer a header as its first word after the reset. The interrupted packet has no effect.

Finger context
--------------

Each finger owns two words of the partition's context memory, word 0 at address ``2f`` and word 1 at ``2f+1``.
A FINGER packet carries both words exactly as they are stored.

.. list-table:: Context word 0
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63
     - ``enable``
     - the finger is in use
   * - 62:48
     - ``pn_i``
     - in-phase short PN state at the first chip of the next batch
   * - 47:33
     - ``pn_q``
     - quadrature short PN state at that chip
   * - 32:27
     - ``user``
     - user whose state the results update
   * - 26:23
     - ``group``
     - power-control group of the next batch, modulo 16
   * - 22:19
     - ``batch``
     - batch of the next batch within its group, 0 to 11
   * - 18:5
     - ``start``
     - sample time of the on-time sample of the next batch's first chip, modulo 16,384
   * - 4:0
     -
     - zero

.. list-table:: Context word 1
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:22
     - ``long_code``
     - long-code state at the first chip of the next batch, in the form whose bit 0 is the masked code
   * - 21:11
     - ``pilot_i``
     - pilot estimate, in-phase, signed
   * - 10:0
     - ``pilot_q``
     - pilot estimate, quadrature, signed

Result link
-----------

The partition sends one 64-bit word per finger batch and one chip-time marker per group. A word is sent only
against a credit.

.. list-table::
   :header-rows: 1

   * - Bits
     - Finger result
     - Chip-time marker
   * - 63:62
     - ``2'b01``
     - ``2'b10``
   * - 61:56
     - user
     - 0
   * - 55:52
     - group
     - group that may now close
   * - 51:50
     - repetition (batch / 3)
     - 0
   * - 49:35
     - soft ACK value, signed
     - 0
   * - 34:20
     - pilot energy, unsigned
     - 0
   * - 19:5
     - noise energy, unsigned
     - 0
   * - 4:0
     - 0
     - 0

Configuration link
------------------

The configuration link carries the five words of each FINGER packet, header first, unchanged. One word is sent
per credit.

Credits
-------

The sender of each link holds a credit count that reset sets to zero. The receiver returns one credit, a pulse of
one cycle, for each entry it frees, and after its own reset and clearing sweep it returns one credit for each entry
of its buffer, one per cycle. The partition's configuration buffer holds 8 words and the top's result buffer 4
words, so neither count can exceed these figures.

Decision words
--------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Power-control decision
     - ACK decision
   * - 31:30
     - ``2'b01``
     - ``2'b10``
   * - 29
     - overflow: a decision was dropped since the previous decision entered the queue. A reset clears the
       overflow flag with the queue.
     - overflow, as for power control
   * - 28:23
     - user
     - user
   * - 22:19
     - group
     - group
   * - 18:17
     - ACK outcome of the group: ``01`` ACK, ``10`` NAK, ``00`` none
     - ``01`` ACK or ``10`` NAK
   * - 16:15
     - result count bits 7:6
     - repetition of the result that crossed the threshold
   * - 14:9
     - result count bits 5:0
     - 0
   * - 8:1
     - 0
     - 0
   * - 0
     - ``1`` raise the user's power, ``0`` lower it
     - 0

The result count is the number of finger results that the group's sums hold, saturating at 255.

User-state words
----------------

The top keeps one word per user in each of its two memories. They are not visible at the ports, but the rules
for the outcomes below are stated on them.

.. list-table:: ACK memory word
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``active``
   * - 62:53
     - ``threshold``
   * - 52:49
     - ``cur_group``: the group that the user's next close will close
   * - 48, 47
     - current group: decided, outcome (``1`` ACK)
   * - 46, 45
     - next group: decided, outcome
   * - 44:27
     - current group ACK sum, signed, saturating
   * - 26:9
     - next group ACK sum, signed, saturating
   * - 8:1
     - current group result count, saturating at 255
   * - 0
     - zero

.. list-table:: Power-control memory word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:52
     - ``setpoint``, unsigned, four fraction bits
   * - 51:30
     - current group power-control sum, signed, saturating
   * - 29:8
     - next group power-control sum, signed, saturating
   * - 7:0
     - next group result count, saturating at 255

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - context memory port
     - clearing sweep, lane stores, configuration write, lane loads, scheduler scan
     - One access per cycle in that order of priority. Lane stores and loads alternate between lanes when both
       wait. A store, a configuration write and a load each take two consecutive cycles that nothing else splits.
   * - finger held by a lane
     - configuration write to that finger
     - The write waits until the lane has stored the finger or released it, and then replaces both words. The
       finger resumes at the ``start`` that the write gives. Results already sent are not withdrawn.
   * - finger queued but not held
     - configuration write
     - The write goes ahead. The lane reads the new words when it loads the finger, and releases it without a
       store if the new words are not due.
   * - lane buffer port
     - buffer write, lane read
     - The write wins and the lane reads in the next cycle.
   * - result sender
     - results of both lanes and a marker
     - Taken in arrival order, lane 0 first within a cycle, the marker after any result that reached the sender in
       the same cycle.
   * - user state
     - results, USER packets and closes of one user
     - Applied one at a time in the order in which they enter the combiner, each seeing the effect of all earlier
       ones. Results of different antennas that arrive in one cycle enter in antenna order.
   * - user state
     - a result whose group is neither ``cur_group`` nor the one after it
     - The result is dropped and changes nothing.
   * - user state
     - a USER packet
     - Sets ``active``, ``threshold`` and ``setpoint``, clears the sums, counts and decided flags of both groups,
       and keeps ``cur_group``.
   * - ACK of one user and group
     - a result that takes the sum's magnitude to or over ``threshold`` x 64
     - One ACK decision is sent at that result and the group is marked decided. Later results of the group still
       add to its sums but send no ACK decision, even when they take the sum back below the threshold. The
       decision therefore depends on the order in which the results enter: the same results can give an ACK
       decision in one order and none in another.
   * - group close
     - close of group g for a user whose ``cur_group`` is g
     - The power-control decision is sent if the user is active, the next group becomes current, the next group
       is cleared and ``cur_group`` becomes g + 1.
   * - group close
     - close of group g for a user whose ``cur_group`` is not g
     - Both groups are cleared, no decision is sent and ``cur_group`` becomes g + 1. This realigns users after a
       core reset alone.
   * - decision queue
     - a decision when 128 are held
     - The decision is dropped and the overflow bit is set in the next decision that enters the queue. The
       combiner never waits for the queue.
   * - decision queue
     - order of decisions
     - Decisions leave in the order in which they entered. Within one close, power-control decisions are in user
       order. ACK decisions fall between them as their results arrive, so their order relative to other users'
       decisions is free.
   * - ``dec_data`` register
     - ``dec_ready`` falls
     - The word stays until an edge with ``dec_valid`` and ``dec_ready`` both high.
   * - packet decoder
     - a core or radio reset after a header has been taken and before the last word of its payload
     - The packet has no effect. The decoder takes the first word after the reset as a header once ``cfg_ready``
       rises, so the searcher offers a header then and drops the rest of the interrupted packet.
   * - ``cfg_ready``
     - reset, clearing sweep, full destination
     - Low while the top's core domain is in reset or clearing, and while the word buffer of the packet decoder is
       full. A word offered when ``cfg_ready`` is low is not taken.
   * - any port
     - the first cycle after a reset ends
     - ``cfg_ready`` stays low through the clearing sweep, ``dec_valid`` is low, and samples are discarded until the
       partition reports ready, so nothing is taken or lost.
