Interface
=========

Magdalena-TOA is seen from outside through two valid/ready streams in the
core clock domain, a register ring in its own clock domain, two resets and
the scan ports. This chapter gives everything that is visible at those ports
and in the registers, to the level needed to verify the block without its
source.

Ports
-----

==================  =====  ======  ==========  ==================================================
Port                Dir    Width   Clock       Function
==================  =====  ======  ==========  ==================================================
``core_clk``        in     1                   core clock, 888 ps
``core_rst_n``      in     1       async       core reset, active low
``reg_clk``         in     1                   register ring clock, 5 ns
``reg_rst_n``       in     1       async       register ring reset, active low
``chest_valid``     in     1       core_clk    channel-estimate beat valid
``chest_ready``     out    1       core_clk    block takes the beat
``chest_data``      in     64      core_clk    two subcarrier estimates
``chest_last``      in     1       core_clk    last beat of an estimate
``rpt_valid``       out    1       core_clk    report word valid
``rpt_ready``       in     1       core_clk    receiver takes the report
``rpt_data``        out    64      core_clk    report word
``ring_in_valid``   in     1       reg_clk     ring word valid
``ring_in_data``    in     16      reg_clk     ring word
``ring_out_valid``  out    1       reg_clk     ring word valid
``ring_out_data``   out    16      reg_clk     ring word
``scan_mode``       in     1       static      test mode
``scan_en``         in     1       static      scan shift enable
``scan_in``         in     8       both        scan chain inputs
``scan_out``        out    8       both        scan chain outputs
==================  =====  ======  ==========  ==================================================

A transfer takes place on a rising edge of ``core_clk`` at which valid and
ready are both high. Valid never waits for ready, and data is held with
valid until the transfer. Every stream port is registered inside the block.

Both clocks must run while either reset is asserted, because all functional
flip-flops use synchronous reset behind the reset synchronizers.

Port timing
~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the block's registers.
Every port is timed with a ``BUFx2_ASAP7_75t_R`` driving it and a 4 fF load.

==================  ==========  ===============  ==============
Ports               Clock       func, in / out   shift, in / out
==================  ==========  ===============  ==============
``chest_*``         core_clk    400 / 400 ps     400 / 400 ps
``rpt_*``           core_clk    445 / 445 ps     445 / 445 ps
``ring_*``          reg_clk     2.0 / 2.0 ns     2.0 / 2.0 ns
``scan_*``          either      400 / 400 ps     4.0 / 4.0 ns
==================  ==========  ===============  ==============

The resets are asynchronous and bounded by a maximum delay only. In shift
mode both clocks run at 10 ns.

Channel-estimate stream
-----------------------

An estimate is a sequence of beats, each carrying two subcarriers.

============  ==========================================
Bits          Content
============  ==========================================
[15:0]        subcarrier 2j, in-phase, signed
[31:16]       subcarrier 2j, quadrature, signed
[47:32]       subcarrier 2j+1, in-phase, signed
[63:48]       subcarrier 2j+1, quadrature, signed
============  ==========================================

The estimate length *N* is the register ``SUBCARRIERS``, copied when the
estimate starts. The ingest takes exactly ceil(*N*/2) beats, or fewer if
``chest_last`` arrives earlier. For odd *N* the upper half of the last beat is
ignored.

``chest_ready`` is high only while the ingest can take beats, and it falls in
the cycle after the transfer of the beat that ends the ingest. The block
starts an estimate, by copying the configuration, once ``chest_valid`` is high
while it is idle, ``ENABLE`` is set and the trig table is loaded with no table
word waiting. ``chest_ready`` rises 25 to 34 ``core_clk`` cycles later at the
rated clocks, and later while a configuration write accepted before ``COPY``
is set waits for its data word. It stays low while the block processes the
estimate, while the core is in reset and while no estimate has started.
Starting on waiting input keeps the trig macro free for table loads while no
estimate is due. The next estimate can start once the
previous estimate's refinement has finished and its report has been handed
to the report stream. The cycle count of an estimate runs from the transfer
of its first beat to the transfer of its report.

Length errors are handled as follows.

=================================================  ============================================================
Case                                               Outcome
=================================================  ============================================================
``chest_last`` on beat ceil(*N*/2)                 normal estimate
``chest_last`` on an earlier beat *j*              ingest ends after beat *j*, missing subcarriers read as zero,
                                                   flag ``LENGTH`` set in the report, ``ERRORS`` incremented
beat ceil(*N*/2) without ``chest_last``            ingest ends after that beat, flag ``LENGTH`` set,
                                                   ``ERRORS`` incremented, and the next ingest first discards
                                                   beats up to and including the next beat with ``chest_last``
=================================================  ============================================================

A discarded beat is taken (``chest_ready`` high) but not used, and the
estimate's cycle count starts at its first beat that is not discarded.

Report stream
-------------

One report word leaves the block for each estimate.

============  ================================================================
Bits          Content
============  ================================================================
[31:0]        leading-path delay, signed, in units of 2^-16 coarse bin
[47:32]       leading-path power, power code (see the specification)
[55:48]       quality, in quarter octaves of power over the noise floor
[63:56]       flags
============  ================================================================

A coarse bin is one step of the 1,024-point delay profile, 1/(1024 x subcarrier
spacing); at 120 kHz comb spacing it is 8.14 ns. The delay lies in
[``DELAY_MIN``, ``DELAY_MIN`` + 1024) bins.

=====  ============  =====================================================================
Flag   Name          Set when
=====  ============  =====================================================================
0      ``NO_PATH``   no coarse bin reached the threshold; delay, power and quality then
                     describe the coarse peak and no zoom or refinement is run
1      ``NEWTON``    a Newton step left the window or met a non-negative curvature; the
                     delay is then the second zoom step's first path
2      ``LENGTH``    the estimate's length did not match ``SUBCARRIERS``
7:3                  zero
=====  ============  =====================================================================

``rpt_valid`` stays high until the transfer. The next estimate may be taken
and processed while a report waits. Its own report is held back until the
previous report has been taken, and the block then takes no new estimate
until that report has been handed to the report stream. Back-pressure
therefore never loses a report.

Register ring
-------------

The ring is a one-way stream of 16-bit words with a valid bit, clocked by
``reg_clk``. The node passes every word from ``ring_in`` to ``ring_out`` with
a latency of exactly two ``reg_clk`` cycles, and changes only the words of
frames that it executes or whose hop count it decrements. ``ring_out_data``
is free while ``ring_out_valid`` is low.

A frame is two valid words, a header and a data word. Idle cycles may
separate them, and the first valid word after reset is a header.

===========  ===========  ============================================================
Header bits  Field        Meaning
===========  ===========  ============================================================
[15:14]      ``STATUS``   0 request, 1 done, 2 refused, 3 no such register
[13]         ``WRITE``    1 write, 0 read
[12:8]       ``HOPS``     nodes still to pass before the target
[7:0]        ``ADDRESS``  register address
===========  ===========  ============================================================

A node takes a frame with ``STATUS`` 0 and ``HOPS`` 0 as its own. It sets
``STATUS`` in the header, performs the write when the data word arrives, or
replaces the data word with the register's value for a read. A frame with
``STATUS`` 0 and ``HOPS`` above 0 leaves with ``HOPS`` decremented. Every other
frame passes unchanged. A refused or unknown frame leaves its data word
unchanged. The status is decided when the header passes, so a refused write
never changes the register.

Registers
~~~~~~~~~

=======  =====================  ======  ========  ==================================================================
Address  Name                   Access  Reset     Function
=======  =====================  ======  ========  ==================================================================
0x00     ``ID``                 R       0x7A01    block identity
0x01     ``CONTROL``            RW      0x0000    bit 0 ``ENABLE``: estimates start only while it is set
0x02     ``STATUS``             R                 bit 0 ``TABLE_READY``, bit 1 ``BUSY``, bit 2 ``COPY``,
                                                  bit 3 ``FIFO_FULL``
0x03     ``SUBCARRIERS``        RW      816       estimate length *N*; a write is clamped to 16 to 816
0x04     ``DELAY_MIN``          RW      0x3E0     earliest delay in coarse bins, 10-bit two's complement
0x05     ``SEARCH_BINS``        RW      256       bins searched from ``DELAY_MIN``, 1 to 1024 (11 bits);
                                                  other values are not allowed
0x06     ``NOISE_START``        RW      512       first bin of the noise window, 10 bits
0x07     ``NOISE_LOG2``         RW      8         noise window length 2^n bins; a write is clamped to 0 to 8
0x08     ``NOISE_MARGIN``       RW      6803      threshold over the noise floor, unsigned, power code units (10 dB)
0x09     ``PEAK_MARGIN``        RW      16328     threshold under the peak, unsigned, power code units (24 dB)
0x0A     ``NEWTON_ITERATIONS``  RW      6         Newton iterations, 0 to 15
0x0B     ``ESTIMATES``          R       0         reports issued, modulo 2^16
0x0C     ``ERRORS``             R       0         estimates with flag ``LENGTH``, modulo 2^16
0x10     ``TABLE_INDEX``        RW      0         trig table word to be written next, 0 to 255
0x11     ``TABLE_DATA``         W                 trig table data, 16 bits per write
=======  =====================  ======  ========  ==================================================================

Unused bits read as zero and ignore writes. Values wider than a register are
truncated to its width, except where a clamp is given, which acts on the
whole 16-bit data word, read as unsigned. A read of ``TABLE_DATA`` returns
zero. A write to a read-only register is answered with ``STATUS`` 1 and
changes nothing.

``STATUS`` bits ``TABLE_READY`` and ``BUSY`` are core-domain flags seen
through synchronizers, so they lag the core by up to three ``reg_clk`` cycles.
``BUSY`` is set from the first used beat of an estimate until its report has
been handed to the report stream. ``COPY`` is set while the register file refuses
configuration writes for a copy, and ``FIFO_FULL`` while the table FIFO is
full.

``ESTIMATES`` and ``ERRORS`` are counted in the core and cross by the same
request and acknowledge as the configuration. They show the counts as of the
cycle in which the core requested the latest configuration copy. A report
taken while that copy is in flight is counted in the next copy.

Configuration copy
~~~~~~~~~~~~~~~~~~

Registers 0x03 to 0x0A form the configuration. Before an estimate starts, the
core raises a request. The register file, on seeing the synchronized request,
sets ``COPY`` and from then on refuses writes to 0x01 and 0x03 to 0x0A
(``STATUS`` 2). It then raises its acknowledge, the core copies the
configuration after the synchronized acknowledge, drops the request, and the
register file clears ``COPY`` once it sees the request fall. A write accepted
before ``COPY`` is set is either in the copy or, if it lands too late for this
one, in the next. A copy can therefore never mix old and new halves of a
register, or old and new registers.

Writes at any other time land in the register file and take effect at the
next estimate's copy. The running estimate keeps its copy.

Trig table load
~~~~~~~~~~~~~~~

The table is 256 words of 64 bits (the specification gives their content).
A write of ``TABLE_INDEX`` sets the word index and starts a new word. Each
``TABLE_DATA`` write adds 16 bits, bits [15:0] first. The fourth write pushes
the word with its index into an asynchronous FIFO of four entries and
increments ``TABLE_INDEX``. When that fourth write would find the FIFO full,
it is refused and the three earlier pieces are kept, so the host repeats only
the refused write.

The core writes a word from the FIFO into the trig macro in any cycle in which
no estimate is in progress. While an estimate runs, words wait in the FIFO.
Writing word 0 clears ``TABLE_READY``, writing word 255 sets it, and a core
reset clears it. An estimate starts only with ``TABLE_READY`` set, so it never
uses a table that is partly loaded, and a load that begins during an estimate
leaves that estimate on the old table.

Resets
------

Both resets are asynchronous at the port and active low. Each is synchronized
in its own domain, and each domain receives the other's reset through a
synchronizer. Both halves of every crossing (the table FIFO, the configuration
handshake, the status flags and counts) are held in reset while either reset
is asserted.

The minimum length of either reset is four ``reg_clk`` periods (20 ns), with
both clocks running. During a reset every clock gate is open, so each unit's
synchronous reset is clocked.

==================  ===========================================  ==========================================
Reset               Core domain                                  Ring domain
==================  ===========================================  ==========================================
``core_rst_n``      every core register is cleared; an estimate  register values are kept; table words in
alone               in flight is abandoned with no report;       the FIFO are lost; a copy in flight is
                    ``TABLE_READY`` is cleared, so the table     abandoned; ``STATUS`` shows
                    must be loaded again                         ``TABLE_READY`` and ``BUSY`` clear
``reg_rst_n``       the running estimate continues on its copy;  every register returns to its reset value;
alone               a copy in flight is abandoned, and since     ``ENABLE`` is clear, so no new estimate
                    ``ENABLE`` is then clear, no estimate        starts until it is set again
                    starts until it is set again; table words
                    in the FIFO are lost and ``TABLE_READY``
                    keeps its value
both                all of the above                             all of the above
==================  ===========================================  ==========================================

While the core is in reset, ``chest_ready`` and ``rpt_valid`` are low. While
the ring domain is in reset, ``ring_out_valid`` is low and incoming words are
dropped. A reset ends, for the purpose of the ports, three cycles of its own
clock after the port rises. A ring frame whose header arrives in that third
cycle or later is handled. A core reset clears ``TABLE_READY``. A ring reset
alone drops the words in the FIFO and the held pieces and sets
``TABLE_INDEX`` to 0, while ``TABLE_READY`` keeps its value, so a host whose
table load a ring reset met loads the table again from word 0.

Requests that meet
------------------

================================================  ================================================================
Requests                                          Outcome
================================================  ================================================================
ring configuration write during an estimate       written to the register file, applies from the next estimate
ring configuration write during a copy            refused (``STATUS`` 2); the host repeats it
ring read at any time                             returns the register file's value; reads are never refused
table load during an estimate                     words wait in the FIFO until the estimate ends; the estimate
                                                  uses the old table
fourth ``TABLE_DATA`` write with the FIFO full    refused; the piece is written again by the host
trig macro, between the units                     one owner per pass, granted by the sequencer
estimate input while a report waits               taken and processed; its report waits for the earlier one
``rpt_ready`` low                                 report held; see the report stream
``chest_valid`` low during an ingest              the ingest waits
================================================  ================================================================

Test modes
----------

==========  ==============  ===========  ================================================
Mode        ``scan_mode``   ``scan_en``  Operation
==========  ==============  ===========  ================================================
functional  0               0            normal operation
shift       1               1            scan shift at 100 MHz on both clocks
==========  ==============  ===========  ================================================

In test mode the synchronized resets are held inactive and every clock gate
is open. The block has eight chains from ``scan_in[i]`` to ``scan_out[i]``.
Chain 7 starts with the ring domain's flip-flops and continues in the core
domain through a lockup latch.
