Register ring implementation
============================

``toa_ring`` contains the whole ``reg_clk`` domain of the block: the ring
node, the register file, the ring side of the configuration handshake and the
write side of the trig table FIFO. It also contains the core halves of those
crossings, so every flip-flop that samples a signal from the other clock is
inside this unit. The ports are those of the micro-architecture chapter,
section toa_ring, plus ``test_mode``, which opens the unit's clock gates in
scan.

========================  =====================================================
Module                    Function
========================  =====================================================
``toa_ring``              reset combination, status and enable synchronizers
``toa_ring_node``         two-stage ring pipeline, frame state
``toa_ring_regfile``      address decode, frame status, registers, table words
``toa_ring_register``     register with its own clock gate and reset value
``toa_ring_handshake``    configuration request, ``COPY``, acknowledge
``toa_ring_fifo``         asynchronous FIFO of four 72-bit words
``toa_sync``              two-stage synchronizer
``toa_reset_sync``        reset synchronizer (instantiated in the top)
========================  =====================================================

Node
----

The node is a two-stage pipeline in ``reg_clk``. A word presented on
``ring_in`` in cycle t is held in the input register in cycle t+1, where it is
decoded, and leaves from the output register in cycle t+2. Every word takes
this path, so the latency is exactly two cycles and idle cycles pass through
as idle cycles.

A frame flag records whether the next valid word is a header or a data word.
The status of a frame is fixed while its header is in the input register,
from the header and from the register file's state in that cycle.

==========================  ===========================  ===========================
Header in                   Header out                   Data word
==========================  ===========================  ===========================
``STATUS`` 0, ``HOPS`` 0    ``STATUS`` from the table    read: register value;
                            below                        otherwise unchanged
``STATUS`` 0, ``HOPS`` > 0  ``HOPS`` decremented         unchanged
``STATUS`` 1 to 3           unchanged                    unchanged
==========================  ===========================  ===========================

A write is performed at the end of the cycle in which its data word is in the
input register. A read takes the register value in that same cycle, so a read
always sees every write that came before it on the ring.

=======  ===============================================================================
Status   Own frame
=======  ===============================================================================
3        address other than 0x00 to 0x0C, 0x10 and 0x11
2        write to 0x01 or 0x03 to 0x0A while ``COPY`` is set
2        write to ``TABLE_DATA`` that would push a word (fourth piece) while the FIFO is
         full, which includes the time its write side is in reset
1        every other access
=======  ===============================================================================

A write to a read-only register (``ID``, ``STATUS``, ``ESTIMATES``,
``ERRORS``) is answered with status 1 and ignored. ``SUBCARRIERS`` is clamped
to 16 to 816 on the whole 16-bit data word, read as unsigned, before it is
stored.

Register file
-------------

Each configuration register, the counts and ``TABLE_INDEX`` are
``toa_ring_register`` instances. Each of these has its own clock gate, enabled
by a write to that register or by ``reg_rst``, so no flip-flop of the register
file needs a feedback multiplexer. The three held table pieces have one gate
each, and every FIFO entry has one, enabled by its push. Every gate is also
open during the reset of its domain and while ``test_mode`` is high. The unit
has 17 gates, and in the register file only ``CONTROL`` and the piece count
are ungated.

A table word is assembled from three held pieces and the data of the fourth
``TABLE_DATA`` write. The push stores {``TABLE_INDEX``, fourth piece, third,
second, first} into the FIFO in the cycle of the write and increments
``TABLE_INDEX``. A refused fourth write changes nothing, so the host repeats
only that write.

The read side of the FIFO shows the word at its read pointer on
``table_index`` and ``table_data`` whenever ``table_valid`` is high. A cycle
with ``table_pop`` and ``table_valid`` both high removes the word, and the
next word is shown from the following cycle. ``table_pop`` with
``table_valid`` low is ignored.

Configuration copy
------------------

The copy is a four-phase handshake.

#. The core raises ``copy_req``. The unit registers it in ``core_clk`` and
   synchronizes it into ``reg_clk``.
#. One cycle after the synchronized request is high, ``COPY`` is set and
   ``ESTIMATES`` and ``ERRORS`` capture the core's counts. From this cycle
   on, configuration writes are refused.
#. The acknowledge is raised in the next cycle, or later if a configuration
   write accepted before ``COPY`` was set is still waiting for its data word.
   It is synchronized into ``core_clk`` as ``copy_ack``.
#. The core copies ``cfg_*`` in a cycle in which ``copy_ack`` is high and
   then drops ``copy_req``.
#. When the synchronized request falls, ``COPY`` and the acknowledge are
   cleared together, and ``copy_ack`` falls two core cycles later.

Because the acknowledge waits for a write that was accepted earlier, the copy
holds every write accepted before ``COPY`` was set. The core must keep
``copy_req`` low until ``copy_ack`` has fallen, because a request raised
earlier would be acknowledged by the previous copy's acknowledge. From the
rise of ``copy_req``, ``copy_ack`` follows after one core cycle, three to
four ``reg_clk`` cycles and two core cycles, 17 to 24 ns with no write
waiting.

Crossings
---------

==========================  ===============  ======  =====================================
Crossing                    Direction        Width   Scheme
==========================  ===============  ======  =====================================
copy request                core to ring     1       register, then two-stage synchronizer
copy acknowledge            ring to core     1       two-stage synchronizer
``cfg_*``                   ring to core     81      qualified, held stable by ``COPY``
``ESTIMATES``, ``ERRORS``   core to ring     32      qualified, held on the core side from the
                                                     request until the acknowledge
``ENABLE``                  ring to core     1       two-stage synchronizer
``TABLE_READY``, ``BUSY``   core to ring     2       two-stage synchronizer per bit
FIFO write pointer          ring to core     3       Gray code, two-stage synchronizer
FIFO read pointer           core to ring     3       Gray code, two-stage synchronizer
FIFO storage                ring to core     288     qualified, written before the pointer
                                                     that shows it
``reg_rst_n``,              both             1 each  reset synchronizer in each domain
``core_rst_n``                                       (top level)
==========================  ===============  ======  =====================================

Every synchronizer is a ``toa_sync`` instance, whose flip-flops are named
``sync_stage1_q`` and ``sync_stage2_q``. The pointer and status sources are
flip-flops. ``table_ready``, ``busy``, ``estimates`` and ``errors`` must be
flip-flop outputs of the core as well, because they enter the synchronizers
or capture registers without further registering.

The timing constraints follow from the protocol.

=====================================  ================================================
Path                                   Requirement
=====================================  ================================================
into any ``sync_stage1_q``             maximum delay of one ``core_clk`` period
                                       (888 ps), which also bounds the Gray skew
``cfg_*`` registers to the core        maximum delay of one ``reg_clk`` period (5 ns)
counts to the ``ESTIMATES`` and        maximum delay of one ``reg_clk`` period
``ERRORS`` registers
FIFO entries to the core               maximum delay of one ``core_clk`` period
=====================================  ================================================

The ``cfg_*`` budget holds because the last write lands at least one
``reg_clk`` cycle before the acknowledge rises, and the core sees the
acknowledge two core cycles later still. A FIFO entry is written at the edge
that moves the write pointer, and the core sees the entry no earlier than
three core edges later, when the synchronized pointer has cleared the empty
flag.

Resets
------

The two resets reach ``toa_ring`` already synchronized: ``reg_rst`` and
``core_rst_in_reg`` in ``reg_clk``, ``core_rst`` and ``reg_rst_in_core`` in
``core_clk``. Every one of them asserts asynchronously and releases after the
second edge of its clock that follows the rise of its port. In test mode the
reset synchronizers hold their outputs inactive.

======================================  ============  ==================================
Logic                                   Clock         Reset
======================================  ============  ==================================
node, register file                     ``reg_clk``   ``reg_rst``
request synchronizer, ``COPY``,         ``reg_clk``   ``reg_rst`` or ``core_rst_in_reg``
acknowledge, status synchronizer,
FIFO write pointer and read-pointer
synchronizer
request register, acknowledge and       ``core_clk``  ``core_rst`` or ``reg_rst_in_core``
enable synchronizers, FIFO read
pointer and write-pointer synchronizer
======================================  ============  ==================================

Every flip-flop that needs clearing is cleared by its first edge with the
reset asserted, so the minimum reset of four ``reg_clk`` periods gives at
least four clearing edges in the ring domain and more than twenty in the core
domain. The FIFO storage, the held pieces and the node's data registers have no
reset.

While ``reg_rst`` is asserted, input words are dropped and ``ring_out_valid``
is masked at once, so a word in the output register when the reset asserts
never reaches the next node. ``reg_rst`` releases after the second
``reg_clk`` edge that follows the rise of ``reg_rst_n``, and the input
register takes the word at the third, so a header presented in the third
cycle after the rise is handled and a word in the second cycle is dropped.
The frame flag restarts at a header.

In the core domain, ``copy_ack`` and ``table_valid`` are masked at once by the
core-side reset. A ring reset clears the configuration registers at its next
``reg_clk`` edge, and the mask keeps the core from copying registers that are
changing. The FIFO entry gates open in reset, so the mask also hides an entry
that is being overwritten.

=================  ======================================  =====================================
Reset              Ring side                               Core side
=================  ======================================  =====================================
``reg_rst_n``      node and registers to reset values,     ``copy_ack`` low, ``enable`` low after
alone              ``COPY`` clear, FIFO emptied            two core edges, FIFO empty
``core_rst_n``     registers kept, ``COPY`` clear,         FIFO empty, ``copy_ack`` low
alone              ``TABLE_READY`` and ``BUSY`` read 0,
                   ``FIFO_FULL`` reads 1 and a fourth
                   ``TABLE_DATA`` write is refused
=================  ======================================  =====================================

The capture of the counts is masked while the ring side is in reset, because
a core reset clears the core's counts while the ring may still see the
request. ``ESTIMATES`` and ``ERRORS`` therefore keep their values through a
core reset, as every other register does.

A request that the core holds through a ring reset is seen again after the
ring side leaves reset, so the copy restarts without any action by the core.

Size
----

Synthesis with the slow-corner RVT libraries and the platform's list of cells
not to use gives the following figures.

===========================  =======  =============
Item                         Cells    Area (um2)
===========================  =======  =============
flip-flops                   542      197.6
clock gates                  17       4.5
combinational cells          907      84.4
total ``toa_ring``           1,466    286.5
``toa_reset_sync``           5        0.93
===========================  =======  =============

The FIFO storage accounts for 288 of the flip-flops.

Verification
------------

The testbench in ``tests/unit/ring`` runs the unit with the four reset
synchronizers of the top, a ``core_clk`` of 888 ps and a ``reg_clk`` of 5 ns
whose period drifts by a few picoseconds from cycle to cycle. A host model
sends reads, writes, refused writes, unknown addresses, frames with ``HOPS``
above zero and frames with a non-zero ``STATUS``, with idle gaps inside and
between frames, and loads table words. A cycle model of the node and register
file checks every output word in the cycle in which it must appear. A core
model requests copies at random times, checks that each copy equals the
register file at that moment and stays stable while it is acknowledged, pops
the FIFO and checks every word and index, and drives the flags and counts.

Twelve reset scenarios (ring reset, core reset and both, each at a random
time, during a copy, with table words in flight and between a header and its
data word) run three times at the minimum length. After every ring reset a
word in the second cycle must be dropped and a header in the third cycle
handled. Around one core reset in each round a fourth table piece must be
refused while the ring side is in reset and taken in the third cycle after
the release. After every core reset the core requests a copy in its first
cycle out of reset.

``tests/unit/ring/run.sh`` lints the sources, runs eight seeds in Verilator
and two in Icarus, and fails on any error. ``tests/unit/ring/mutants.py``
seeds 28 faults into copies of the sources and requires the testbench to fail
on each. ``tests/unit/ring/synth.sh`` gives the figures above.
