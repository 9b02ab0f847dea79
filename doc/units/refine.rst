Refine unit arithmetic
======================

The refine unit runs the Newton iterations of the specification (section
Refine unit) on the periodogram of the tapered estimates. Each iteration
streams the *N* estimates once, one subcarrier per cycle, through the taper,
the trig port and a complex multiplier into three exact sums, then forms the
step from 16-bit mantissas of those sums with a sequential divider. This
section defines every rounding and width of that arithmetic. The reference
model computes the same integers, so the delay and the flag match bit for bit.

Notation follows the specification (section Numbers). ``>>`` is an arithmetic
shift, ``size(v)`` is the bit length of ``v`` for v >= 0 and of ``-v - 1`` for
v < 0, and the size of a complex value is the larger size of its two parts.
The delay ``d`` is held in units of 2^-16 bin modulo 2^26, and ``a`` is the bit
length of *N* (5 to 10).

Sums
----

For k = 0 to *N* - 1 the unit reads estimate x(k) and forms

* x_t(k), the tapered estimate, exactly as the ingest does (specification,
  section Taper). Because t(k) < 2^15 the rounded product always fits 16 bits,
  so the saturation never acts,
* the phase rnd(k d mod 2^26, 14) mod 4096 and its trig value e(k),
* p(k) = rnd(cmul(x_t(k), e(k)), 10) for each part.

With m = *N* - k, the sums are exact. The widths below hold every value at
*N* = 816.

==========  ===========================  ==============
Sum         Definition                   Signed width
==========  ===========================  ==============
p(k)        as above                     21
S0          sum of p(k)                  31
Q1          sum of m p(k)                39
Q2          sum of m (m+1)/2 p(k)        47
C           2 Q1 - (*N* + 1) S0          39
==========  ===========================  ==============

C is the first moment about the centre of the band, sum of (*N* - 1 - 2k)
p(k), and M2 = 2 Q2 - Q1 is the second moment, sum of m^2 p(k). Moving the
index origin and reversing its direction leave the curvature unchanged and
only negate the slope, so with the sums S1 and S2 of the specification

* Im(S0* S1) = -Im(S0* C) / 2,
* D = \|S1\|^2 - Re(S0* S2) = \|Q1\|^2 - Re(S0* M2),

exactly. The slope is taken from C because Q1 is close to S0 (*N* + 1)/2, and
truncating Q1 before the product would cancel most of the slope's bits.

Mantissas
---------

The common exponent E and the centred exponent F are

* E = max(0, size(S0) - 15, size(Q1) - a - 15, size(Q2) - 2a - 13),
* F = max(0, size(C) - 15),

and the 16-bit signed mantissas, each part formed alike, are

==========  ======================================
Mantissa    Value
==========  ======================================
s           S0 >> E
q           Q1 >> (E + a)
w           (Q2 >> (E + 2a - 1)) - (q >> a)
c           C >> F
==========  ======================================

w differs from M2 >> (E + 2a) by at most one. It is formed from Q2 and q, so
that the unit never adds across the full width of Q2 outside the pass.

From these the curvature G and the slope H are formed exactly:

* G = Re(s* w) - \|q\|^2, which is -D in units of 2^(2E + 2a),
* H = Im(s* c), which is -2 Im(S0* S1) in units of 2^(E + F).

Step
----

If G <= 0 the iterations end. If H = 0 the step is zero. Otherwise, for a
value 0 < v < 2^32 let e(v) = size(v) - 16 and n(v) = v >> e(v) for e(v) >= 0,
v << -e(v) otherwise, so that 2^15 <= n(v) < 2^16. Then

* z = floor(n(\|H\|) 2^13 / n(G)), 14 quotient bits from a restoring divider,
* P = 20861 z, where 20861 = round(2^25 / (2 pi) / 2^8),
* r = e(G) - e(\|H\|) - F + E + 2a + 5,
* if r < 9 the iterations end, because the step is then at least 333,776 units
  (more than twice the window for *N* of 64 and more),
* otherwise the magnitude is (P + 2^(r-1)) >> r and the step carries the sign
  of H.

This is (2^26 / (2 pi)) Im(S0* S1) / D in units of 2^-16 bin, the step of the
specification. The gain is within 1.2e-5 of its exact value, and the quotient
carries 14 bits, so the mantissas of the curvature set the step's precision.

Iterations
----------

The delay starts at ``initial_delay``. After each step the delay is
(d + step) mod 2^26, and the offset from the start, which the unit keeps as a
signed 21-bit value, changes by the step. The iterations end early if G <= 0,
if r < 9, or if the offset leaves the range -106,496 to 106,496 (104 x 64 x
16). The results are then:

=======================  ========================  ===============
Outcome                  ``delay``                 ``left_window``
=======================  ========================  ===============
all iterations run       the last delay            0
an iteration ended       ``initial_delay``         1
zero iterations          ``initial_delay``         0
=======================  ========================  ===============

Ports
-----

Besides ``clk``, ``rst``, ``start`` and ``busy`` the unit has these signals.

==========================================  ====  ==============================================
Signal                                      Dir   Meaning
==========================================  ====  ==============================================
``subcarriers[9:0]``                        in    *N*, 16 to 816
``iterations[3:0]``                         in    ``NEWTON_ITERATIONS``
``initial_delay[25:0]``                     in    d2 x 16, in 2^-16 bin
``taper_bits[4:0]``                         in    bit length L of u_max, for the taper generator
``delay[25:0]``                             out   refined delay
``left_window``                             out   flag ``NEWTON``
``sc0_ce`` to ``sc3_ce``, ``sc0_addr`` ..   out   estimate reads, ``we`` low, ``wdata`` zero
``sc0_rdata`` to ``sc3_rdata``              in    read data
``trig_req``, ``trig_phase[11:0]``          out   phase requests, from flip-flops
``trig_cos[15:0]``, ``trig_sin[15:0]``      in    trig values, four cycles after the phase
==========================================  ====  ==============================================

The parameters must be held from ``start`` until ``busy`` falls.

Timing
------

An iteration takes *N* + 41 cycles, so a pass of six iterations at *N* = 816
takes 5,143 cycles from ``start`` to the cycle in which ``busy`` is low again.
A pass that ends early stops after the iteration that ended it, and a pass of
zero iterations keeps ``busy`` high for one cycle.

The subcarrier reads and the trig requests leave the unit from flip-flops, and
the trig values are registered on arrival before any logic, because the trig
macro lies across the block. The taper product takes two cycles. Each byte of
the sample is multiplied by the taper in the first, where the rounding
constant is added to the low byte's product, and the two products are added
in the second. The phase register and the trig request trail the index by one
cycle, so that the trig value reaches the complex multiplier together with the
tapered sample. Counted from the cycle in which subcarrier k is issued:

=====  ====================================================================
Cycle  Work
=====  ====================================================================
0      index k in its register
1      macro requests at the unit's outputs, the phase in its register
2      trig request at the unit's outputs
4      read data seen, one sample selected from the four macros
5      each byte of the sample times the taper, rounding on the low byte
6      sum of the two products, the trig value at the port
7      pre-additions of the three-product complex multiplier
8      products
9      real and imaginary results
10     S0 accumulates, Q1 in cycle 11 and Q2 in cycle 12
=====  ====================================================================

After the last issue the same multiplier forms (*N* + 1) S0 in two halves of
15 bits, then the products \|q\|^2, Re(s* w) and Im(s* c). The exponents,
the curvature and the slope each take two cycles, one to find the leading bit
and one to shift, the divider runs for 14 cycles, and the step is rounded,
applied and checked in the last three cycles of the iteration.

Accuracy
--------

The floating-point reference runs Newton's method on the tapered estimates
with exact exponentials. Over 50 channels per line, a single path at 30 dB
SNR per subcarrier and six iterations give:

==========================================  =========  =========  ========  ========
Case                                        RMS error  Max error  Within    Float
                                            (bin)      (bin)      0.002     within
==========================================  =========  =========  ========  ========
*N* 816, start 1/64 bin off                 7.7e-4     1.9e-3     100 %     100 %
*N* 816, start 0.5 bin off                  7.3e-4     1.7e-3     100 %     100 %
*N* 816, amplitude 100, start 1/64 bin off  1.0e-3     2.2e-3     94 %      94 %
*N* 48, start 1/64 bin off                  5.8e-2     1.4e-1     2 %       2 %
*N* 48, no noise, start 1/64 bin off        6.6e-4     2.6e-3     98 %      100 %
*N* 48, no noise, start 0.5 bin off         5.0e-4     1.5e-3     100 %     100 %
==========================================  =========  =========  ========  ========

With a second path 20 dB stronger 10 bins later and the start at the weaker
path, 20 runs end within 2.6e-4 bin of the weaker path's local maximum of the
tapered periodogram. The step check, run as
``python3 tests/unit/refine/steps.py``, adds 200 channels at each of *N* = 48,
400 and 816, with one path at 30 dB SNR per subcarrier, amplitudes 2000 and
12000 and starts 1/64 and 0.5 bin off. At *N* = 400 and 816 every step of
every run lies within 8 units or 1 % of the floating-point step taken on the
same 12-bit phases, so the errors above come from the noise and from the phase
resolution, not from the unit's arithmetic. At *N* = 48 no such bound holds
(-106 against -73.3 in this check). The bound is not kept at every input
level. With ``--amplitudes 100`` the check misses at
*N* = 400 and 816 too, by up to 28.1 and 8.7 units (-1084 against -1055.9 at
the worst).

At 30 dB and *N* = 48 the noise alone gives an RMS error near 0.06 bin, so no
estimator reaches 0.002 bin there. Without noise, *N* = 48 is limited by the
12-bit phase. Within 2^13 / (*N* - 1) units of a multiple of 2^14 (a quarter
bin), the phases of every subcarrier round to those of the grid point, so the
periodogram seen through the trig port is flat over about 350 units at
*N* = 48 and 20 units at *N* = 816, and Newton's method can cycle there. For
true delays within 0.003 bin of a quarter bin and no noise, the largest
difference from the floating-point result over 60 runs is 3.7e-4 bin at
*N* = 816, 7.6e-4 bin at *N* = 400 and 6.0e-3 bin at *N* = 48.
