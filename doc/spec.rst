Magdalena-TOA specification
===========================

Magdalena-TOA estimates the arrival time of the leading path of an NR uplink
sounding reference signal. It takes up to 816 comb-4 channel estimates after
sequence removal, forms a coarse delay profile with a 1,024-point inverse
transform, finds the first-path region against the noise floor, zooms twice
into that region with a Bluestein chirp-z transform, and refines the delay
with Newton iterations on the periodogram. One report word (delay, power,
quality and flags) leaves the block for each estimate. The SoC carries four
instances, one per 100 MHz carrier.

The block is implemented flat in ASAP7 as one level, ``magdalena_toa``, with
ten ``fakeram_256x64`` macros, at 1.125 GHz (888.8 ps) at the slow corner. The ports,
registers and resets are given in the interface chapter. The reference model
in ``model/`` computes every stored word exactly as the RTL does, so the
testbench checks the report words bit for bit.

Processing sequence
-------------------

An estimate runs as a fixed series of passes. The zoom sequencer starts each
pass, grants the shared macros to one unit for the duration of the pass and
waits for the pass to drain. Two passes overlap only where they share no
macro.

====================  ==============  ==========================================  ======
Pass                  Unit            Work                                        Cycles
====================  ==============  ==========================================  ======
ingest                ingest          raw estimates into the subcarrier macros,   410
                                      tapered copy into ping-pong side A
coarse transform      transform       10 inverse passes, power of the last        5,220
                                      into the profile macro
profile and step-1    profile, chirp  noise floor, threshold and first path,      1,030
filter                                beside the step-1 filter chirp
filter transform      transform       10 forward passes, the last writing the     5,220
                                      filter spectrum into the subcarrier macros
premultiply           chirp           estimates times taper and window chirp      820
data transform        transform       10 forward passes                           5,220
spectrum multiply     chirp           transform times filter spectrum             1,030
inverse transform     transform       10 inverse passes                           5,220
postmultiply, search  chirp, profile  power of the 208 zoom outputs, peak and     420
                                      first path
step-2 filter         chirp           step-2 filter chirp into ping-pong          1,030
step 2                as step 1       filter transform to search again            17,930
refine                refine          Newton iterations of *N* subcarriers each   5,140
report                report          one beat                                    5
total                                                                             48,695
====================  ==============  ==========================================  ======

Step 1 is the five passes from the filter transform to the search, 17,930
cycles. The cycle figures are those of the plan at one butterfly per cycle,
*N* = 816 and six iterations, with a turnaround of 10 cycles between transform
passes. The limit is 50,000 cycles from the first accepted input beat to the
report beat, which leaves 1,305 cycles for sequencer overheads. The testbench
measures the real figure (``FIGURE estimate_cycles``): 48,783 cycles in the
workload run, with a transform of 5,214 cycles (5,218 when it ends in the
profile macro) and a postmultiply of 220.

Size
----

``BUTTERFLIES`` is 1. The trial synthesis at one butterfly gave 70,697 cells
with Booth multipliers and the Kogge-Stone adder map (6,092 flip-flops, 24
clock gates, 8,443 um2 with the macros), and 86,916 at two. Each 16-bit
multiplier maps to 2,000 to 3,000 cells, and the units hold 26 of them at one
butterfly, so the block is larger than the 38,000 cells first estimated. One
butterfly is the count nearer 50,000 placed cells.

Numbers
-------

A complex sample is two signed 16-bit values, in-phase in the low half. In
every word that holds two samples, sample 2j lies in bits [31:0] and sample
2j+1 in bits [63:32].

Trig values are signed 16-bit with 14 fraction bits, so 1.0 is held as 16384
and every value from -1.0 to 1.0 fits.

Rounding and saturation are written as follows, with ``>>`` an arithmetic
shift of a two's complement value.

=================  ===========================================================
Expression         Meaning
=================  ===========================================================
``rnd(v, s)``      ``(v + 2^(s-1)) >> s`` for s >= 1, and ``v`` for s = 0
``sat16(v)``       ``v`` limited to -32768 to 32767
``mag(v)``         ``-v`` for v < 0, else ``v``, as an unsigned 16-bit value
``cmul(a, w)``     ``(ar wr - ai wi, ar wi + ai wr)``, exact
=================  ===========================================================

Power code
~~~~~~~~~~

Powers are stored as 16-bit power codes, with a 5-bit exponent ``e`` in bits
[15:11] and an 11-bit mantissa ``m``. For an unsigned power ``P`` below 2^32,
``e`` is the position of the highest set bit of ``P`` and ``m`` holds the 11
bits that follow it, padded with zeros for a short ``P``. Powers 0 and 1 both
have the code 0.

The code divided by 2048 is a piecewise-linear log2(P), within 0.09 of it, so
adding 2048 k multiplies the power by 2^k, a margin in decibels becomes code
units at 680.3 per dB, and the difference of two codes is their ratio in the
log domain. The linear value of a code is (2048 + ``m``) 2^(e-11), which the
noise floor sums exactly in units of 2^-11. A mean below one has the code 0.

Memories
--------

All ten macros are ``fakeram_256x64``, single-port, with no write mask. Every
macro sits behind ``toa_sram``, which registers the enable, write enable,
address and write data in flip-flops beside the macro pins, and the read data
in flip-flops beside the macro outputs. A request that a unit drives in cycle
t reaches the macro in cycle t+1, and read data is seen by the unit in cycle
t+3. A write lands at the end of cycle t+1.

=================  =================================================================
Macro              Content
=================  =================================================================
``u_pp0, u_pp1``   ping-pong side A, banks 0 and 1
``u_pp2, u_pp3``   ping-pong side B, banks 0 and 1
``u_sc0`` to       estimates (addresses 0 to 127) and filter spectrum
``u_sc3``          (addresses 128 to 255)
``u_trig``         trig table
``u_prof``         coarse power profile, later the zoom powers
=================  =================================================================

Ping-pong
~~~~~~~~~

A side holds 1,024 samples at two to a word, 512 words over two banks. Sample
index ``i`` lies in word w = i >> 1. The word lies in bank parity(w), the
exclusive-or of its nine bits, at address w >> 1. Two words whose indices
differ in one bit therefore always lie in different banks, which gives every
transform pass one access per bank per cycle at either butterfly count.

Subcarrier macros
~~~~~~~~~~~~~~~~~

Estimate ``k`` lies in word e = k >> 1, which is held in macro ``u_sc[e mod 4]``
at address e >> 2. The filter spectrum's sample at output position ``p`` lies
in word f = p >> 1, held in ``u_sc[f mod 4]`` at address 128 + (f >> 2).
Estimates are raw, as they arrived.

Trig table
~~~~~~~~~~

Entry ``i``, for i = 0 to 511, holds cos and sin of 2 pi i / 4096, each
floor(16384 x value + 0.5), cosine in the low half of the pair. Word ``t``
holds entries 2t (bits [31:0]) and 2t+1 (bits [63:32]).

Profile macro
~~~~~~~~~~~~~

After the coarse transform, word ``r`` holds the power codes of output
positions 4r to 4r+3 in bit-reversed order, position 4r+j in bits
[16j+15:16j]. Position ``p`` is bin rev10(p), so word ``r`` holds bins
rev8(r) + 256 rev2(j) for j = 0 to 3, the bins b, b+256, b+512 and b+768 of
one b. After a postmultiply, word ``r`` holds the codes of zoom outputs 4r to
4r+3 in natural order, for r = 0 to 51.

Trig access
-----------

``toa_trig`` turns a 12-bit phase ``p`` (p/4096 of a wave) into cos and sin.
Let the octant be o = p[11:9] and the offset f = p[8:0]. For even octants the
table angle is a = f, for odd octants a = 512 - f. The value for a = 512 is
the constant pair (11585, 11585), so entry 512, which the table does not
hold, is never read. With (c, s) the cosine and sine of the table angle, the
result is

======  ==============  ======  ==============
Octant  (cos, sin)      Octant  (cos, sin)
======  ==============  ======  ==============
0       (c, s)          4       (-c, -s)
1       (s, c)          5       (-s, -c)
2       (-s, c)         6       (s, -c)
3       (-c, s)         7       (c, -s)
======  ==============  ======  ==============

A phase presented in cycle t gives cos and sin in cycle t+4. One unit owns
the trig macro in each pass.

A phase accumulator of more than 12 bits is rounded to 12 bits as
``rnd(phase, extra bits) mod 4096``.

Taper
-----

Every copy of the estimates that feeds a transform, and the refine sums, is
weighted by the square of a parabolic window. For estimate length *N* and
subcarrier k, with u_max = floor((N+1)^2 / 4) and L the bit length of u_max,

* u(k) = (k+1)(N-k), generated by recurrence,
* a(k) = floor(u(k) 2^16 / 2^L), an unsigned value below 2^16,
* t(k) = (a(k) a(k)) >> 17, an unsigned value below 2^15,
* the tapered estimate is ``sat16(rnd(x t(k), 15))`` for each of I and Q.

The window's first sidelobe lies 27.7 dB below the main lobe at 2.8 coarse
bins, the next ones 37.8, 44.8 and 50.3 dB down at 4.2, 5.5 and 6.8 bins (for
N = 816). The default ``PEAK_MARGIN`` of 24 dB therefore keeps every sidelobe
of a path under the threshold, while a path 20 dB under a stronger one is still
found. A climb from the first crossing to the next local maximum would stop on
that first sidelobe, or on two equal codes near a peak at the fine zoom
spacing, which is why the region's largest code is taken instead. Without it, a path 20 dB above the noise per subcarrier
raises sidelobes above a threshold 10 dB over the floor out to 36 bins ahead
of the peak.

Transform engine
----------------

The engine runs a 1,024-point radix-2 transform as 10 passes of 512
butterflies. Every butterfly multiplies before it adds:

* t = cmul(b, w), rounded as ``rnd(t, 14)`` per component,
* u = a + t and v = a - t, exact,
* the stored outputs are ``sat16(rnd(u, s))`` and ``sat16(rnd(v, s))``, where
  s is the pass's shift.

The twiddle w is W^k = (cos, sin) of the phase 4k for an inverse transform and
of the phase -4k mod 4096 for a forward one, read through ``toa_trig``.

There are two orderings.

=========================  ==========================  =========================================
Ordering                   Pass q = 0 to 9              Twiddle of the butterfly
=========================  ==========================  =========================================
natural in, bit-reversed   stride s = 512 >> q, block   k = rev_q(B) x (512 >> q), where rev_q
out                        B = 0 to 2^q - 1 of 2s       reverses the q low bits of B
                           samples
bit-reversed in, natural   stride s = 1 << q, block     k = j x (512 >> q)
out                        of 2s samples, j the index
                           within the half-block
=========================  ==========================  =========================================

In both, the butterfly of block B and index j works on samples
i = 2sB + j and i + s, and writes its outputs back to those indices on the
other side.

The first pass of a natural-order transform reads every sample at index
``len`` or above as zero, ``len`` being *N* for the coarse and data
transforms and 1,024 for the filter transform. This stands in for clearing the
tail of the input.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each pass's shift follows the largest magnitude ``mag`` over every component
of its input: 0 below 2^13, 1 below 2^14, else 2. The largest input magnitude
of the first pass is reported by the unit that wrote the input. The shifts of
the 10 passes add up to the transform's exponent E. A butterfly's outputs
then never saturate, since one pass can grow a component by at most
1 + sqrt 2.

Destinations
~~~~~~~~~~~~

A pass reads one side and writes the other, starting from the side that holds
the input. The last pass of a coarse transform writes the power code of
the squared magnitude of each stored output ``sat16(rnd(u, s))`` and
``sat16(rnd(v, s))`` into the profile macro instead, and the last
pass of a filter transform writes its outputs into the filter range of the
subcarrier macros. Ten passes from side A therefore end on side A.

====================  =========  ========  ==========  ================
Transform             Direction  Input     Ordering     Output
====================  =========  ========  ==========  ================
coarse                inverse    side A    natural     profile macro
filter                forward    side A    natural     subcarrier macros
data                  forward    side A    natural     side A
inverse               inverse    side B    bit-rev     side B
====================  =========  ========  ==========  ================

Chirp unit
----------

The chirp unit holds a quadratic phase accumulator in units of 2^-22 of a
wave, the taper generator and one complex multiplier. Delays are held in
units of 2^-12 coarse bin, so a delay ``d`` gives subcarrier ``k`` the phase
k d mod 2^22. A step has a window start d0 and a spacing delta, with delta =
512 in step 1 (1/8 bin) and 64 in step 2 (1/64 bin), and M = 208 outputs.

Filter generation
~~~~~~~~~~~~~~~~~

Sample i of the filter chirp, for i = 0 to 1023, is the trig value of the
phase rnd(-(delta/2) n^2 mod 2^22, 10), with n = i for i < M and n = 1024 - i
for i > 1024 - N, and zero for every other i. The two ranges never meet,
since N + M - 1 <= 1024. The samples go to side A in natural order, and the unit reports
their largest magnitude.

Premultiply
~~~~~~~~~~~

For k < N, with x(k) the raw estimate and x_t(k) its tapered value, the unit
writes y(k) = sat16(rnd(cmul(x_t(k), c(k)), 14)) to side A, where c(k) is the
trig value of the phase rnd((k d0 + (delta/2) k^2) mod 2^22, 10). Samples at
k >= N are not written, since the data transform reads them as zero. The
unit reports the largest magnitude of what it wrote.

Spectrum multiply
~~~~~~~~~~~~~~~~~

For each position p = 0 to 1023, with Y(p) on side A and V(p) in the filter
range, the unit writes G(p) = sat16(rnd(cmul(Y(p), V(p)), 16)) to side B at the
same position, and reports the largest magnitude written.

Postmultiply
~~~~~~~~~~~~

For m = 0 to 207 the unit reads g(m) from side B and writes the power code of
g_r^2 + g_i^2 into the profile macro. The output chirp of the transform has
unit magnitude and only powers are used, so it is left out.

Scales
~~~~~~

A coarse profile code stands for a power of value x 2^(2 E_c), with E_c the
coarse exponent. A zoom code stands for value x 2^(2 (E_y + E_v + E_g - 8)),
with the exponents of the data, filter and inverse transforms. The offset of
8 collects the inverse transform's gain of 2^10, the filter's amplitude of
2^14 and the spectrum multiply's shift of 16. Each scale is kept as the
exponent offset S (2 E_c, or 2 (E_y + E_v + E_g - 8)), so that a code c at
scale S is the code c + 2048 (S - S') at scale S'.

Profile unit
------------

The profile unit works on codes in the profile macro.

Coarse profile
~~~~~~~~~~~~~~

* The noise floor is the code of the mean of the linear values of the
  2^``NOISE_LOG2`` bins from ``NOISE_START``, counted modulo 1,024. The sum is
  exact in units of 2^-11, and the mean is the sum shifted right by
  ``NOISE_LOG2`` in the same units, so its code carries the fraction.
* The peak is the largest code among the ``SEARCH_BINS`` bins from
  ``DELAY_MIN``, counted modulo 1,024.
* The threshold is the larger of noise + ``NOISE_MARGIN`` and
  peak - ``PEAK_MARGIN``, as signed values.
* The first path is found by scanning the search bins in order from
  ``DELAY_MIN``. The first bin whose code reaches the threshold starts the
  first-path region, which runs on while the codes stay at or above the
  threshold and ends at the first bin below it or at the end of the search
  range. The first-path bin b1 is the bin of the largest code in the region,
  the earliest of equal codes.
* If no bin reaches the threshold, the estimate is reported with ``NO_PATH``.

Zoom search
~~~~~~~~~~~

The same rules hold for the 208 zoom outputs from m = 0, with the noise floor
moved to the zoom scale (noise + 2048 (S_c - S_z)) and the search range being
all 208 outputs. If no output reaches the threshold, the peak's index is
used.

Zoom sequencer
--------------

The sequencer runs the passes in the order of the table, with the grants
below, and derives each step's window in delay units of 2^-12 bin, modulo
2^22.

* Step 1: d0 = 4096 (b1 - 13), delta = 512, so that output 104 is bin b1.
* Step 2: with m1 the step-1 first path, c1 = d0 + 512 m1 and
  d0' = c1 - 6656, delta = 64.
* Refine starts from d2 = d0' + 64 m2, with m2 the step-2 first path.

Refine unit
-----------

The refine unit runs ``NEWTON_ITERATIONS`` iterations of Newton's method on
the periodogram P(d) = \|S(d)\|^2 of the tapered estimates, where
S(d) = sum over k of x_t(k) exp(j 2 pi k d / 1024) for a delay d in bins.
Each iteration reads every estimate once, one subcarrier per cycle, and forms
the three sums S0 = sum x_t(k) e_k, S1 = sum k x_t(k) e_k and
S2 = sum k^2 x_t(k) e_k, with e_k the trig value of the phase of subcarrier k.
The Newton step is then

  delta d = (1024 / 2 pi) Im(S0* S1) / D, with D = \|S1\|^2 - Re(S0* S2),

which a sequential divider forms in a few dozen cycles. The delay is held in
units of 2^-16 bin, modulo 2^26. A step that meets D >= 0, or moves the delay
more than 104 x 64 x 16 units from d2 x 16, or meets r < 9 (chapter "Refine
unit arithmetic"), ends the iterations with flag ``NEWTON`` and the delay
d2 x 16.

The widths, roundings and the divider of this section are given exactly in
the chapter "Refine unit arithmetic", which the model follows. The largest
move is widened to twice that for estimates under 64 subcarriers and four
times under 32, because their main lobe is wider.

Report
------

=========  ============================================================================
Field      Value
=========  ============================================================================
delay      the refined delay D_r in 2^-16 bin, unwrapped to
           ((D_r - 2^16 DELAY_MIN) mod 2^26) + 2^16 DELAY_MIN, as a signed 32-bit value
power      the step-2 first path's code moved to scale 18, code + 2048 (S_z - 18),
           limited to 0 to 65535, which is the path's power in units of 2^18 input LSB^2
quality    (first-path code - noise code at the same scale) >> 9, limited to 0 to 255
flags      as in the interface chapter
=========  ============================================================================

With ``NO_PATH``, the delay is the coarse peak's bin in the same units, and
power and quality come from the coarse peak and noise floor at scale S_c.
