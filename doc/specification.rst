Specification
=============

The block detects the CDMA2000 reverse acknowledgment channel and makes the reverse power-control decisions for
one sector of a base-station receiver. It is built in IHP SG13G2 and runs at 115 MHz. Four antenna partitions
(``ackdet_antenna``, instances ``u_antenna0`` to ``u_antenna3``) despread and accumulate every finger of every
user. The top (``ackdet``) decodes configuration packets from the searcher, combines the fingers of each user
across antennas, ends each ACK early once its sum crosses a threshold, and makes one power-control decision per
user every 1.25 ms. Port and word formats are in the interface chapter.

Signal model
------------

The chip rate is 1.2288 Mchip/s. Each antenna delivers two samples per chip on ``sample_data`` with
``sample_strobe``, so a strobe comes on every fourth edge of the 9.8304 MHz ``radio_clk``. A sample holds I in bits
15:8 and Q in bits 7:0, both two's complement. The even sample of a chip is its on-time sample.

A user transmits a pilot on Walsh code 0 and the ACK channel on Walsh code 4 of length 16, both on the in-phase
branch, and spreads the sum with the complex sequence formed from the sector's short PN pair and its own long
code. Walsh code 8 of length 16 carries nothing and is used to measure noise. For chip ``k`` of a batch
(``k`` from 0 to 127), with the Walsh functions taken on the chip index within the batch:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - ACK Walsh sign ``w(k)``
     - ``+1`` when bit 2 of ``k`` is 0, else ``-1``
   * - noise Walsh sign ``v(k)``
     - ``+1`` when bit 3 of ``k`` is 0, else ``-1``
   * - spreading bits
     - ``a_i = pn_i[0] ^ long_code[0]``, ``a_q = pn_q[0] ^ long_code[0]``
   * - spreading signs
     - ``s_i = 1 - 2 a_i``, ``s_q = 1 - 2 a_q``
   * - despread chip ``d(k)``
     - ``d_i = s_i r_i + s_q r_q``, ``d_q = s_i r_q - s_q r_i``, where ``r`` is the on-time sample

Batches start on multiples of 128 chips of the user's own time, so a Walsh period never straddles two batches.

Code generators
~~~~~~~~~~~~~~~

All three generators are Fibonacci shift registers whose bit 0 is the output. One step shifts the register right
by one and puts the parity of the register ANDed with the tap mask into the top bit. The code of chip ``k + 1``
is taken after one step from that of chip ``k``.

.. list-table::
   :header-rows: 1

   * - Generator
     - Length
     - Characteristic polynomial
     - Tap mask
   * - short PN, in-phase
     - 15
     - x^15 + x^13 + x^9 + x^8 + x^7 + x^5 + 1
     - ``15'h23A1``
   * - short PN, quadrature
     - 15
     - x^15 + x^12 + x^11 + x^10 + x^6 + x^5 + x^4 + x^3 + 1
     - ``15'h1C79``
   * - long code
     - 42
     - x^42 + x^35 + x^33 + x^31 + x^27 + x^26 + x^25 + x^22 + x^21 + x^19 + x^18 + x^17 + x^16 + x^10 +
       x^7 + x^6 + x^5 + x^3 + x^2 + x + 1
     - ``42'h0A8E6F04EF``

A masked long-code sequence is the unmasked sequence shifted in time, so the searcher gives each finger the
register state whose bit 0 is its user's masked code, and no mask is stored. The short PN registers insert a zero
after the run of 14 zeros, so state 1 is followed by the zero state and the zero state by ``15'h4000``. Every other
step is the plain step above, so both short PN sequences have a period of 32,768 chips, and every 15-bit state,
zero included, is a legal finger state. The searcher gives every finger's code states for the first chip of the
batch at which it starts.

Sample time and chip time
-------------------------

Each partition counts strobes from the release of its radio reset, discarded samples included, and a core reset
does not disturb the count. The first strobe seen at or after the third rising edge of ``radio_clk`` after
``radio_rst_n`` rises at the top is sample 0. At a partition's own pins, sample 0 is the first strobe at or after
the first rising edge of ``radio_clk`` at which ``radio_rst_n`` is high. The four partitions receive one
synchronized radio reset, so they agree on sample time. Sample time ``t`` is chip time ``t / 2``. A group is 1,536 chips, so group ``g`` of a
user's time spans chips ``1536 g`` to ``1536 g + 1535``, and its chips arrive at an antenna later by the path's
delay.

Samples are packed four to a 64-bit word, the earliest in bits 15:0. Word ``W`` holds samples ``4W`` to
``4W + 3``, so words always begin on a multiple of four samples.

Partition
---------

Sample capture
~~~~~~~~~~~~~~

Capture registers the sample port, packs words, and writes each word with its word number (modulo 4,096) into a
four-entry asynchronous FIFO with Gray-coded pointers. Until the core side reports ready it counts samples and
discards them. The core side reports ready once it is out of reset and its clearing sweep has ended, through a
synchronizer, so the first word written is the first whole word after ready.

Buffer writer
~~~~~~~~~~~~~

The writer takes each word from the FIFO and writes it into every lane buffer at address ``W mod 256``. A buffer
holds 256 words, that is 512 chips. The write takes one cycle of each buffer's single port, about once every 187
core cycles. The write position ``p`` is the sample time one past the last sample written, ``4 (W + 1)``. After a
core reset ``p`` holds sample time only from the first word written, and no finger is due before that word.

The writer also sends a chip-time marker for group ``g`` when it writes word ``768 g + 1152``, that is when the
sample stream passes ``1536 (g + 1) + 768`` chips. After a radio reset the first marker is that of group 0, at
word 1,152. The 768 chips of guard cover the largest finger delay (256 chips) and the longest wait of a due
finger.

Scheduler
~~~~~~~~~

A finger is due when it is enabled and its age ``(p - start) mod 16384`` lies from 260 to 8,191 samples, that is
when the buffer holds its whole next batch and the word after it. An age of 8,192 or more means the batch lies in
the future. The scheduler reads word 0 of each finger in turn, in index order and in cycles that the context port
has free, and queues each due finger that no lane holds and that is not already queued. Without competing
accesses a pass takes 5 cycles per finger, 1,280 cycles for 256 fingers. The queue holds four
fingers. When it is full the scheduler waits at the finger it has found. A due finger is therefore queued within
one pass, and lanes take fingers in queue order, so fingers are served in order of arrival to within one pass of
the scheduler.

Finger lane
~~~~~~~~~~~

A lane takes the finger at the head of the queue and loads both of its words. If the finger is enabled and due
with an age of at most 1,000 samples, the lane processes the batch. If it is enabled with an age from 1,001 to
8,191 samples, its batch has been or may be overwritten, so the lane clears ``enable`` in word 0 and stores it,
and the finger sends no result until it is written again. Otherwise the lane releases it without a store.

The lane reads one buffer word per cycle from word ``start >> 2``. It realigns the words to the sample offset
``start mod 4`` using the previous word and despreads two chips per cycle, stepping each code generator twice.
Over the 128 chips of the batch it accumulates the complex sums

``P = sum d(k)``, ``A = sum w(k) d(k)``, ``N = sum v(k) d(k)``,

each component 17 bits signed. It then computes, with ``>>`` an arithmetic shift that rounds toward minus
infinity and ``sat`` saturation to the stated width:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - scaled sums
     - ``P' = sat(P >> 5)``, ``A' = sat(A >> 5)``, ``N' = sat(N >> 5)``, per component
     - 11 signed
   * - new pilot estimate
     - ``E' = (E + P') >> 1``, per component, ``E`` from word 1
     - 11 signed
   * - soft ACK value
     - ``sat((A'_i E'_i + A'_q E'_q) >> 6)``
     - 15 signed
   * - pilot energy
     - ``min(32767, (P'_i^2 + P'_q^2) >> 5)``
     - 15 unsigned
   * - noise energy
     - ``min(32767, (N'_i^2 + N'_q^2) >> 5)``
     - 15 unsigned

The lane sends a result word with the finger's user, group and repetition (``batch / 3``), and stores the finger
with its code states advanced by 128 chips, ``start`` plus 256, the batch advanced (after 11 it returns to 0 and
the group advances, modulo 16), and ``E'`` as its pilot estimate.

Context port
~~~~~~~~~~~~

The context port gives one access per cycle to the 512x64 context memory. A lane holds a finger from the first
cycle of its load until the last cycle of its store or its release. A configuration write to a held finger waits
until no lane holds it. The interface chapter gives the priorities.

Link ends
~~~~~~~~~

The configuration receiver buffers eight words and assembles each five-word finger write. The result sender
merges the lanes' results with the markers in a four-word buffer and sends them on the result link against
credits.

Top
---

Packet decoder
~~~~~~~~~~~~~~

The decoder takes packets on the south port through a two-word buffer, so ``cfg_ready`` is a register. It sends
FINGER packets to the named antenna's configuration link and USER packets into the combiner.

Combiner
~~~~~~~~

Results, USER packets and closes enter one pipeline, which reads both user-state memories, applies the operation
and writes both back. A later operation on the same user takes the state from an earlier one still in the
pipeline, so every operation sees the effect of all earlier ones. A result updates its user's state within six
cycles of leaving the partition's output register when it meets no other request, as follows: edge 1, the top's
link register; edge 2, the operation register, which drives the memory address; edge 3, the memory read; edge 4,
the read data register; edge 5, the write register; edge 6, the memory write. Because a memory read and write
cannot share a cycle, no operation enters at the edge three cycles after another.

A result is added to the user's current group if its group equals ``cur_group``, to the next group if it equals
``cur_group + 1``, and is dropped otherwise, and also when the user is inactive. Adding a result does:

.. list-table::
   :header-rows: 1

   * - Field
     - Update
   * - ACK sum
     - plus the soft ACK value, saturating at 18 bits signed
   * - power-control sum
     - plus ``pilot energy - ((setpoint x noise energy) >> 4)``, saturating at 22 bits signed
   * - result count
     - plus one, saturating at 255
   * - ACK decision
     - if the group is not decided and the magnitude of the new ACK sum is at least ``threshold x 64``, an ACK
       decision is sent, ACK for a positive sum and NAK otherwise, with the result's repetition, and the group is
       marked decided with that outcome

Results are applied one at a time in the order in which they enter the combiner, and the decision is taken at the
first result that reaches the threshold, so it depends on that order. With a limit of 192 (threshold 3), results
of +225 and -140 give an ACK decision when +225 enters first and none when -140 does, because the sum then stays
between -192 and +192.

A group ``g`` is closed once every partition has sent its marker for ``g``. The close passes every user through
the pipeline in user order. For an active user it sends a power-control decision that asks for more power when
the current power-control sum is negative, that is when the pilot energy falls below the setpoint times the noise
energy. It then makes the next group current.

Decision queue
~~~~~~~~~~~~~~

The queue holds 128 decisions, the one in the output register included, which is one group's worth of 64
power-control and 64 ACK decisions. The combiner never
waits for it. The output register at the east pins advances at every edge at which ``dec_valid`` and ``dec_ready``
are both high, and a decision that finds the queue full is dropped and flagged in the next one.

Resets
------

Each domain has its own active-low reset. The top synchronizes each (asynchronous assertion, synchronous
deassertion) and sends the partitions the synchronized radio reset and a core reset that is the synchronized core
reset combined with the synchronized radio reset taken once more into ``core_clk``. A partition combines its core
reset with its own copy of the radio reset taken into ``core_clk`` and synchronizes the result locally, and holds
each side of the sample FIFO in reset until both domains are out of reset. Because the top and the partitions take
the radio reset into ``core_clk`` from the same synchronized signal, they leave reset within a few core cycles of
each other at any radio clock rate, well inside the top's 64-cycle clearing sweep that precedes its first result
credits.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``core_rst_n`` alone
     - The core domain of the top and of every partition is reset, and the sample FIFO with it. Every finger and
       user is cleared by a clearing sweep, the decision queue is emptied, and the searcher must write fingers and
       users again. Sample time runs on. Every user's ``cur_group`` is 0 after the sweep, so results count only if
       their group is 0 or 1 until the first close after the reset realigns ``cur_group``.
   * - ``radio_rst_n`` alone
     - The radio domain restarts sample time at 0, and the whole core domain is reset as for a core reset, so all
       fingers and users are dropped. Group numbers restart with sample time, so no realignment is needed.
   * - both
     - As for a radio reset alone.

No port takes a transfer while the logic behind it is in reset. The memories count as in reset until the clearing
sweep that follows every reset has finished: 512 cycles in a partition and 64 in the top. ``cfg_ready`` is low
until then, each link sender holds no credit until its receiver returns them after its sweep, and capture discards
samples until its partition is ready.

With ``test_mode`` at 1 the distributed resets come straight from the reset pins, and the synchronizer stages
are kept out of the scan chains, so shifting cannot reset the block.

Clocking
--------

The core clock is gated by register group. Each group of at least 8 flops that load under one enable sits behind
a gate (``clock_gate``, the kit's ``sg13g2_slgcp_1``), whose enable is the group's load condition, so the group
loads in exactly the cycles in which it loaded in release 1.0 and holds without a multiplexer. The enable is
sampled while the clock is low, and comes from a flop or from at most two levels of logic after one, because the
gate is clocked one tree level ahead of its flops. Where the old load condition was deeper, the same value is
held in a flop one cycle earlier (``step`` and ``slot_ready`` in the finger lane, ``pop`` in the configuration
receiver, the write rings ``write_low`` and ``write_high`` of the decision queue, ``s1_copy_low`` and
``s1_copy_high`` of the combiner). The gate's test enable is ``scan_en`` alone, so every gated flop is clocked in
shift, and ``scan_en`` is 0 in ``func``. A gated group with an asynchronous reset also has its gate open while its
reset is asserted, so that the reset holds when the clock runs. No gated group has a synchronous clear, and the
clearing sweeps write only ungated registers and the memories.

A partition holds 51 gates over 1,840 of its 2,948 flops, and the top 213 gates over 4,821 of its 6,303.

.. list-table:: Gated groups of a partition
   :header-rows: 1

   * - Module (instances)
     - Register group
     - Flops
     - Enable
   * - ``sram_256x64`` (2), ``sram_512x64``
     - ``read_data``
     - 64 each
     - ``read_pending`` (flop)
   * - ``lane_despread`` (2)
     - ``previous``, ``align_*``, ``pair_*``, the six sums
     - 32, 41, 27, 102
     - ``word_valid``, the pair step, ``align_valid``, ``pair_valid``
   * - ``lane_post`` (2)
     - ``scaled_*``, ``new_estimate_*``, operands, ``product``, ``total``, the two energies
     - 66, 22, 22, 22, 23, 15 and 15
     - the run's start, and ``running`` with its step
   * - ``lane_context`` (4)
     - ``pn_i`` and ``pn_q``, ``long_code``
     - 30, 42
     - the context load of its word, or a code step
   * - ``finger_lane`` (2)
     - buffer read address and count
     - 17
     - a read under way and not busy, or a slot ready
   * - ``context_port``
     - ``sweep_address``, the second write
     - 9, 11
     - ``sweep_active``, a free second write
   * - ``config_receiver``
     - ``entry_valid``, each of the 8 entries
     - 8, 32 each
     - a pop or a link word into that entry
   * - ``result_sender``
     - each of the 4 buffer words
     - 64 each
     - an accepted word at that write pointer
   * - ``buffer_writer``
     - ``write_position``
     - 12
     - ``buffer_write``

Every group in this table but the SRAM read data, the configuration entries and the result sender's words has an
asynchronous reset, so its gate is also open while ``rst_n`` is low.

.. list-table:: Gated groups of the top
   :header-rows: 1

   * - Module (instances)
     - Register group
     - Flops
     - Enable
   * - ``decision_queue``
     - each of the 128 words
     - 23 each
     - an accepted decision at that slot of the write rings
   * - ``decision_queue``
     - ``write_index`` and ``write_low``, ``write_high``
     - 23, 8
     - an accepted decision, or reset
   * - ``combiner``
     - each user's ``setpoint_copy``
     - 12 each, 64 users
     - a user's configuration in stage 1, or reset
   * - ``result_receiver`` (4)
     - the 4 words behind the link register
     - 58 each
     - a link word at that write index
   * - ``sram_64x64`` (2)
     - ``read_data``
     - 64 each
     - ``read_pending`` (flop)
   * - ``packet_decoder``
     - ``user_threshold``, ``user_setpoint``
     - 22
     - a user header, or reset

These stay on the free tree:

.. list-table::
   :header-rows: 1

   * - Registers
     - Reason
   * - Link ends (result sender and receivers, configuration receiver and sender), sample capture, configuration
       and decision port registers
     - Port registers keep release 1.0's clock arrival, on which the partition budget and the port skew rest.
   * - ``sync_bit`` and ``reset_sync`` stages
     - Synchronizers.
   * - Sample FIFO words and the whole ``radio_clk`` domain
     - Written by ``radio_clk``, which is not gated.
   * - SRAM clock pins and ``read_pending``
     - The memories are clocked ahead of their registers by their own branches.
   * - Lane context ``finger``, ``start``, ``group``, ``batch`` and pilots, scheduler entries, buffer writer
       address and data, sample FIFO read side, decision queue read rings
     - The load condition is deeper than two levels of logic and cannot be taken a cycle earlier.
   * - Stage registers that load in every cycle, and groups of fewer than 8 flops
     - Nothing to gain.

Throughput
----------

A partition serves 64 users at four fingers, 256 fingers at 1.2288 Mchip/s, which is 314.6 Mchip/s. Each lane
despreads two chips per cycle, so two lanes give 460 Mchip/s at 115 MHz and are busy 68.4% of cycles with chip
work. A batch of 128 chips comes every 11,979 cycles per finger, so each lane has 11,979 x 2 / 256 = 93.6 cycles
per visit, of which 64 are chip work and up to 65 are buffer reads. Loads, stores, post-processing and buffer
writes fit in the rest.

A due finger can wait up to one pass of the scheduler and the queue ahead of it. With every finger due at once,
the 256 visits take about 256 x 75 / 2 = 9,600 cycles, or 205 samples, well inside the 740 samples between the
due age of 260 and the limit of 1,000. A finger with the largest delay of 256 chips is then served and its result
sent before its group's marker, 768 chips after the group's end.

Sizing
------

The partition parameter ``LANES`` (2 or 3) sets the number of finger lanes and lane buffers. It is set once,
after the first synthesis, to the value whose placed cell count across all levels comes nearest the first plan
of 76,000, and stays the module's default because a hardened block takes no parameter override. Two lanes came
nearest, and the planned size is corrected to about 141,000 cells as placed with 14 SRAMs, as the sizing section of
the floorplan chapter accounts for by module.
