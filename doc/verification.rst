Verification
============

The top-level testbench ``toa_tb`` (``tb/toa_tb.sv``) checks ``magdalena_toa``
at its ports only. It was written from the interface chapter and the
specification, and it takes its expected report words from the reference
model. It never reaches inside the block, overrides no parameter, uses no DPI
and writes no file. Every run is selected by ``+test=NAME``, may take
``+seed=N``, and ends with the line ``BENCH PASS`` only when no check failed.
Each failed check prints one line that starts with ``BENCH FAIL`` and gives
the expected and the observed values.

Testbench
---------

Stimulus
~~~~~~~~

``core_clk`` runs at ``+period_ns`` (0.8888 ns by default), and ``reg_clk`` at
5 ns from an odd start of 1.313 ns, which keeps its edges off the ``core_clk``
grid. Both resets are asserted from time zero for eight ``reg_clk`` periods,
except in the run that starts from a random state.
``scan_mode``, ``scan_en`` and ``scan_in`` are held at zero. Inputs are driven
on the falling edge of their clock and outputs are sampled on the rising
edge. A pseudo-random generator seeded by ``+seed`` sets gaps, ready
patterns, reset instants and idle data, so that a run repeats exactly. Data
on an idle stream or ring input is random, so a block that samples it is
caught.

The stream driver sends the beats of a queue of cases back to back. With gaps
enabled it inserts one to four idle cycles after a beat, and it never lowers
``chest_valid`` before the transfer. The report receiver holds ``rpt_ready``
high, low or random as the run asks, raises it for a single transfer, or
drives it equal to ``chest_ready``.

The ring driver sends frames of a header and a data word, back to back or
with idle cycles between them, and reads the answer from ``ring_out`` exactly
two ``reg_clk`` edges after each word. A table load writes ``TABLE_INDEX`` once
and then four ``TABLE_DATA`` pieces per word, the first three without waiting
for their status. Only a refused fourth piece is repeated, every 16 cycles.

Checks
~~~~~~

==========================  ===================================================================
Check                       Rule
==========================  ===================================================================
report word                 equal to the model's word for the case, bit for bit
flags                       equal to the flags the case was built for
delay                       within the case's tolerance of the true leading-path delay
power                       within 340 code units (0.5 dB) of the float periodogram
quality                     within 2 of the float periodogram (``noise`` run only)
order                       one report per estimate, in order, none left at the end
outstanding                 an estimate starts with at most one report outstanding, and then
                            only while that report is offered
ingest length               beats past the ingest length, and a discarded estimate, are taken
                            only after the report of the estimate before them
report hold                 ``rpt_valid`` and ``rpt_data`` unchanged until the transfer
core reset                  ``chest_ready`` and ``rpt_valid`` low from the fourth ``core_clk``
                            edge in reset
ring reset                  ``ring_out_valid`` low from the fourth ``reg_clk`` edge in reset
ring pass-through           every word leaves two edges after it arrived; a header for this
                            node leaves with a non-zero ``STATUS``, one with ``HOPS`` above zero
                            leaves with ``HOPS`` less one, every other word leaves unchanged
registers                   reads compared with a model of the register file (reset values,
                            widths, the clamps of ``SUBCARRIERS`` and ``NOISE_LOG2``, read-only
                            registers answered with ``STATUS`` 1)
counts                      ``ESTIMATES`` and ``ERRORS`` as of the latest copy; where that copy
                            follows the previous report's hand-over directly, the counts
                            before that report are also accepted, and a report that leaves
                            after the copy, with the estimate's first beat, is never in them
no early start              no estimate's first beat is taken before the table load, the
                            ``ENABLE`` write or the time allowed after a reset
cycle limit                 the longest estimate of the ``workload`` run within 50,000 cycles
watchdog                    each run ends within a fixed simulated time
==========================  ===================================================================

The expected flags, the true delay, the power and the quality come from the
channel that the case was built from, so they do not depend on the model. The
true delay is that of the earliest path. Its tolerance is six times a
Cramer-Rao estimate for that path, 1.5 (1024 / 2 pi) / sqrt(2 SNR N^3 / 12),
and never under 0.05 bin. The float periodogram is formed from the tapered
estimates exactly as the ingest stores them. The power figure is the code of
its largest value within half a bin of the true delay, divided by 2^10, and the
quality figure is four times the base-2 logarithm of that value over the mean
of the noise window. Delay, power and quality are not checked this way for
cases that end with ``NO_PATH`` or ``NEWTON``, and power is not checked for the
scaled trig table.

A ring reset clears ``ENABLE``, but a copy that the core completed before the
reset reached it still starts its estimate, which raises ``chest_ready`` some
20 cycles later and then runs on. A first beat is therefore allowed for three
``reg_clk`` and 28 ``core_clk`` periods after the reset edge. The cases of the ``reg_reset`` run use a configuration that
differs from the reset values, so a copy taken from the reset register file
without ``ENABLE`` is caught by the report word.

Test vectors
------------

``model/gen_cases.py`` builds the vectors in ``tests/cases/bench/`` from the
project root and writes the expected words with the reference model
(``python3 model/gen_cases.py``). Each channel estimate is

  H[k] = sum over paths of a_p exp(-j 2 pi k tau_p / 1024) + noise,

with delays tau_p in coarse bins, gains in decibels and phases in degrees,
white Gaussian noise at a given SNR per subcarrier (relative to the summed
path power), scaled to a chosen amplitude, rounded to 16 bits and seeded. A
case that must end with ``NO_PATH`` takes the first seed from its own at which
the model finds no path under each of its configurations.

=====================  ======================================================================
File                   Content
=====================  ======================================================================
``beats.hex``          every beat of every case, ``chest_last`` in bit 64
``cases.hex``          seven 64-bit words per case, as below
``configs.hex``        eight 16-bit configuration values per configuration, 0x03 to 0x0A
``trig_main.hex``      the trig table of the specification
``trig_reduced.hex``   the same table scaled by 0.93, so that a report shows its table
=====================  ======================================================================

=====  ================================================================================
Word   Fields
=====  ================================================================================
0      run [63:48], order within the run [47:32], first beat [31:0]
1      beats [63:32], configuration [31:16], alternative configuration [15:0]
2      report word under the configuration
3      report word under the alternative configuration
4      delay tolerance [63:32], true delay [31:0], both in 2^-16 bin
5      power code [63:48], its tolerance [47:32], quality range [31:24] to [23:16],
       flag mask [15:8], flags [7:0]
6      bit 0 a report is due, 1 model words present, 2 delay, 3 power and 4 quality checked
=====  ================================================================================

Runs
----

The plain runs write each case's configuration while the estimate before it
runs, after its first beat, because the copy for an estimate is taken before
the estimate starts. Early in an estimate such a write can still meet ``COPY``
and is then repeated.

===================  ===============================================================  ===================================
Run                  Checks                                                           Covers
===================  ===============================================================  ===================================
``workload``         three 816-subcarrier estimates back to back with the default     Processing sequence (cycle limit),
                     configuration, ``chest_valid`` and ``rpt_ready`` high in every   Channel-estimate stream, DR7,
                     cycle; the counts and ``STATUS`` during the third and ``BUSY``   power activity
                     once idle; prints ``FIGURE estimate_cycles`` for the longest,
                     from its first beat to its report
``paths``            one strong path at 40 dB SNR; a weak path 20 dB under a strong   Coarse profile, Zoom search, Refine
                     one 10.5 bins later, reported as the leading path;               unit, DR1, R2-1
                     ``NEWTON_ITERATIONS`` 0, reported at the delay of the second
                     zoom step, followed by N = 32 with one iteration
``noise``            one path at -3 dB and one at 30 dB SNR, with quality and power   Coarse profile (noise floor), Block
                     also against the float periodogram; at N = 723, where the taper  floating point, Report, DR8
                     peaks at full scale, one path at 40 dB SNR and two estimates of
                     noise alone, so that the first coarse pass shifts by two and by
                     one, the noise giving ``NO_PATH`` reports that carry the coarse
                     peak code
``lengths``          N = 16 and N = 17 (junk in the ignored half of the last beat);   Channel-estimate stream (length
                     ``chest_last`` on beat 300, on beat 410 and missing, the         errors), ``ERRORS``
                     estimate after a missing one discarded whole; the counts (5 and
                     3) during the last, three reports with ``LENGTH``
``edges``            no path (``NO_PATH``); a path at 0.3 bin; a path at -3.19 bins   Coarse profile, Report (unwrapped
                     with a weaker one at +5, reported at -3.19 with ``DELAY_MIN``    delay), Refine unit (``NEWTON``),
                     at -32; two nearly equal paths 0.76 bin apart with a stronger    R2-3
                     one 3.3 bins later, for which a Newton step leaves the window
                     (``NEWTON``)
``backpressure``     ``rpt_ready`` low while the second estimate runs and its report  Report stream, Requests that meet,
                     waits, no third estimate started for 60,000 cycles, then         Registers (counts)
                     ``rpt_ready`` random; beat gaps in 30% of cycles; then a report
                     held while the next estimate waits behind it, released with the
                     first beat of the estimate after that, and the counts of that
                     estimate's copy without it
``ring``             reset values, widths and clamps of every register, read-only     Register ring, Registers,
                     registers, ``TABLE_DATA`` reads zero, eight unknown addresses,   Configuration copy, Trig table
                     frames with ``HOPS`` 1 to 31 and with ``STATUS`` 1 to 3, idle    load, DR4
                     cycles inside frames; no start with ``ENABLE`` clear; a write
                     of ``DELAY_MIN`` in each of 12 ``reg_clk`` cycles after a
                     report, each estimate matching the old or the written value and
                     a refused write never landing; after an idle gap, the exact
                     counts and accesses during an estimate on the scaled table, and
                     a table load during it with ``FIFO_FULL`` and a refused piece,
                     ``TABLE_READY`` clear after the estimate and set after the
                     load, the next estimate on the new table
``core_reset``       ``core_rst_n`` alone for 20 ns: in the copy after a report       Resets, DR5, R2-2
                     (``COPY`` cleared, writes taken), in 12 table words at 0.1 to
                     6.7 ns after the data edge of their fourth piece, in mid-ingest
                     with ``chest_ready`` high, in mid-estimate and with a report
                     waiting (no report from any of them); registers kept,
                     ``TABLE_READY`` and ``BUSY`` clear, a ring read in the first
                     ``reg_clk`` cycle after each reset ends, the next estimate
                     correct after a reload
``reg_reset``        ``reg_rst_n`` alone for 20 ns: in 12 table words at 0.1 to       Resets, Trig table load, DR5
                     10 ns after their fourth piece (``TABLE_READY`` clear, reload),
                     at five points one ``reg_clk`` cycle apart around the copy
                     after a report, and in mid-estimate with a word of the scaled
                     table waiting in the FIFO (report correct, the word lost,
                     ``TABLE_READY`` kept, the next estimate on the old table);
                     registers back to reset values, ``TABLE_READY`` kept, no start
                     until ``ENABLE``, frames in the first two edges after the
                     release dropped and a header in the third handled
``resets_together``  random inputs on every port, then both resets together for       Resets, R2-2
                     20 ns, released core first and then ring first, each followed
                     by a table load and a full estimate
===================  ===============================================================  ===================================

The sign-off configuration runs the ten entries above with ``+seed=1``, and
``core_reset`` and ``resets_together`` once more with ``+seed=2``, which moves
the reset instants and the random start. All twelve take about five seconds
of simulation on RTL.

Running
-------

The sign-off command builds the testbench with the RTL listed in
``design.json`` and runs every entry from the project root::

  signoff run signoff/magdalena_toa.toml --only design,bench

A single run can be built and repeated by hand with the unit-test models of
the macro and the clock gate::

  verilator --binary --timing -j 2 --top-module toa_tb -Mdir build/bench/obj -o toa_tb \
      tb/toa_tb.sv rtl/*.v tests/unit/common/fakeram_256x64.v tests/unit/common/ICGx1_ASAP7_75t_R.v
  build/bench/obj/toa_tb +test=ring +seed=1 +period_ns=0.8888

Surviving mutants
-----------------

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, and runs every testbench run on each. Run 10 caught 27 and 17
of them. The draw follows the RTL, which is frozen, so a later check on
``be04915`` drew the same mutants and left the same six. None of the six
changes an output port under any stimulus that the interface chapter allows,
so no testbench run can catch them. The check's own proofs left all six
undecided in run 10, which is why they count as survivors. Both draws stay
within the bars of 26 of 30 and 14 of 20 with them.

======  ============================  ==================================  ==================================  ====================
Mutant  Change                        Why it survived                     Why no test can kill it             Shown by
======  ============================  ==================================  ==================================  ====================
8       ``toa_sram.v:23``,            The macro of side B, bank 1 is      The transform engine takes a read   survivor runs
        ``u_pp3.ce_q`` stuck at 1     enabled in every cycle. An idle     word exactly three cycles after
                                      cycle becomes a read of the         its request. The postmultiply,
                                      address that the switch presents,   which takes the second sample of a
                                      and its word is loaded into         word one cycle later, still
                                      ``rdata_q``, where no unit takes    addresses that word then, so the
                                      it. Writes are unchanged, because   extra read returns the same word.
                                      ``we_q`` is formed from the         Only the macro's power rises, and
                                      request.                            no check sees it, because the
                                                                          power figure is formed for the
                                                                          design and not for a mutant.
12      ``toa_zoom.v:435``,           The register takes the coarse       The report unit reads the register  proof (design and
        ``report_noise_scale``        scale, which only the COARSE state  only when it loads a report, and    mutant), survivor
        loaded whenever the profile   changes, and every estimate passes  both then hold the estimate's       runs
        and chirp units are idle      COARSE and PROFILE before REPORT.   coarse scale.
                                      The order in which the two units
                                      finish moves the load, not the
                                      value.
29      ``toa_refine.v:78``,          ``post`` counts only while          ``at_decide`` is the same in every  proof (design),
        ``at_decide`` without         ``posting`` is set, starts from 0   reachable state.                    survivor runs
        ``posting``                   with it and stops at DECIDE + 1
                                      when ``posting`` falls, so it
                                      equals DECIDE only while
                                      ``posting`` is set.
95      ``toa_taper.v:35``, bit 18    Only bits 17 to 0 of the window     The stuck bit reaches no output of  proof (miter),
        of the next ``difference``    reach the amplitude. Carries run    the taper.                          survivor runs
        stuck at 1 in                 upward, so bits 18 and 19 of
        ``u_ingest.u_taper_high``     ``window`` and ``difference`` feed
                                      only each other.
97      ``toa_profile.v:72``,         The synchronized core reset lasts   The synchronizer never gives the    proof (miter behind
        ``sweep_valid3`` without its  at least two edges, and the unit's  unit a reset of one cycle, which    the synchronizer),
        reset                         clock gate is open during reset,    would change ``peak_code``.         survivor runs
                                      so ``sweep_valid3`` takes the
                                      cleared ``sweep_valid2`` at the
                                      second edge. A reset in mid-sweep
                                      can load ``noise_linear`` once
                                      more. The next reset edge clears
                                      it, and after a reset of only two
                                      edges it reaches only
                                      ``noise_sum``, which the next
                                      pass's start clears.
104     ``toa_ring_handshake.v:51``,  After a reset of either domain the  No reset of the minimum length      survivor runs
        ``ack_q`` reset to 1          core side leaves reset two          exposes it. Setting either flag
                                      ``core_clk`` cycles after the port  again takes a ring access after
                                      rises and the ring side two         the ring side's release, and by
                                      ``reg_clk`` cycles after it. Until  then the acknowledge has fallen.
                                      shortly after the ring side's
                                      release the mutant's acknowledge
                                      reaches the core, which acts on it
                                      only in COPY. That state needs
                                      ``ENABLE`` and ``TABLE_READY``,
                                      and a ring reset clears ``ENABLE``
                                      at its first ``reg_clk`` edge
                                      while a core reset clears
                                      ``TABLE_READY``.
======  ============================  ==================================  ==================================  ====================

The survivor runs are made by ``tests/cases/survivors/run.py``. It writes
each mutant into a copy of the RTL, giving the instance its own copy of
the module where the check names one instance. It then builds the testbench
around a wrapper that holds the copy and the unchanged RTL, lets the copy
drive the testbench, and compares every output port of the two at each falling
clock edge. Each of the twelve runs is made from an all-zeros and an all-ones
start. On ``be04915`` every survivor passed 24 of 24 runs with no output
differing at any edge, and the unchanged RTL compared with itself did the
same. Mutant 25 (``capture`` without ``~copy_q``), which run 10 caught, failed
both ``backpressure`` runs and differed at the ports in six runs, so the
comparison does see a change that reaches them. The script exits with an error
when a mutant does not end as its list entry expects.

The proofs are made by ``tests/cases/survivors/prove.py``, unbounded, with
Yosys and ABC from a start of zeros. Mutants 12 and 29 rest on a property of
the module, and mutants 95 and 97 on a miter of the design's and the mutant's
module, which must agree on every output for any inputs. The gate of the
zoom sequencer's datapath registers is modelled as their enable, which is
what the gate's latch gives. The profile unit's miter without the
synchronizer, where a reset may last one cycle, fails as it must. Mutants 8
and 104 are argued only, because their reasons span the whole block or both
clock domains. On ``be04915`` the survivor runs took 21 minutes from an empty
build folder, most of it in the eight builds, and the proofs 18 seconds::

  python3 tests/cases/survivors/run.py
  python3 tests/cases/survivors/run.py 104
  python3 tests/cases/survivors/prove.py

Not covered
-----------

The testbench does not exercise scan shift, which has its own simulation, and
it does not measure timing. The independent power and quality figures assume
the exact trig table, and no independent figure is formed for a ``NO_PATH``
report. The copy sweep shows that no write is torn for the values it writes,
which differ in bits across the whole of ``DELAY_MIN``, but it does not prove
it for every pair of values. The top-level testbench does not take a report
while a copy is in flight. The ring unit test does, and checks that the
counts read back are those presented with a request; it failed on the RTL
before the core side held the counts.
