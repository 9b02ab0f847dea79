Profile unit operation
======================

``toa_profile`` works on the profile macro alone, which it only reads. Every
pass has three phases: a sweep that reads every word once for the peak and the
noise sum, a short reduction to the noise code and the two limits, and a scan
that reads one code per cycle in scan order for the first path. A read issued
in cycle t returns its word in cycle t+3, and tags that travel with each read
say what the word holds. The results are valid from the cycle in which
``busy`` is low.

Coarse pass
-----------

The sweep reads 256 words in bin order. Step b (0 to 255) reads word rev8(b),
whose lane j holds bin b + 256 rev2(j), so every word carries four bins that
share their low eight bits.

For each lane the unit forms the scan position p = (bin - ``DELAY_MIN``) mod
1,024, marks the lane in range when p < ``SEARCH_BINS``, and builds the key
{in range, code, 1023 - p}. The largest key is the peak, so among equal codes
the earliest in scan order wins. The four keys of a word are reduced over two
stages of pairs, and the winner is compared with the running peak, one
compare per stage.

A noise window of at most 256 bins holds at most one bin of every word, since
the four bins of a word share their low eight bits. The lane in the window
follows from (b - ``NOISE_START``) mod 1,024. Its linear value is formed in the
cycle the word arrives and added to a 50-bit sum, which is held in three parts
of 17, 17 and 16 bits whose carries are added one cycle later. The sum is
exact for 256 values below 2^42.

After the sweep, the sum is shifted right by ``NOISE_LOG2``. It is then
normalized in place by shifts of 16, 4 or 1 bits, whichever keeps it at
2^11 or more, until it is below 2^12, while the shifts are counted. The code
is the low 11 bits with the exponent shifts. This is the power code of the
mean, and it takes at most seven cycles.

The threshold is applied as two limits, noise + ``NOISE_MARGIN`` and peak -
``PEAK_MARGIN``, as signed values. A code reaches the threshold when it
reaches both limits, which is the same as reaching the larger one.

The scan reads the search bins in order from ``DELAY_MIN``. Its reads start
with the limit cycles because their data arrives three cycles later. Each
code is compared with both limits in the cycle it arrives, and the region
logic follows one cycle later. The region starts at the first code that
reaches the threshold and ends at the first code below it or at the last
search bin. The first-path bin is the earliest of the largest codes in the
region. ``busy`` falls in the cycle after the region ends, and the reads still
in flight are ignored.

Zoom pass
---------

With ``zoom`` set, the sweep reads words 0 to 51, whose lanes hold zoom
outputs 4r + j in natural order, and every output is in range. The noise
floor is not measured. The noise limit is noise + ``NOISE_MARGIN`` + 2,048
``scale_diff``, with the noise code kept from the last coarse pass, and the
scale term is added in a second cycle. The scan runs from output 0 to 207
under the same rules. ``DELAY_MIN``, ``SEARCH_BINS``, ``NOISE_START`` and
``NOISE_LOG2`` are not used.

Rules
-----

=============================================  ====================================================
Case                                           Outcome
=============================================  ====================================================
equal codes at the peak                        the earliest in scan order is the peak
equal largest codes in the first-path region   the earliest is the first path
no code reaches the threshold                  ``found`` low, and ``first_index`` and
                                               ``first_code`` are the peak's, in both modes
``noise_code`` in a zoom pass                  unchanged, the value of the last coarse pass
``NOISE_LOG2`` above 8                         not supported, the register range is 0 to 8
=============================================  ====================================================

Schedule
--------

The cycles of a pass, counted from ``start`` to the first cycle with ``busy``
low, with S the number of codes scanned up to the end of the first-path region
(every search code when no path is found):

=======================  ============  ============
Phase                    Coarse        Zoom
=======================  ============  ============
start                    1             1
sweep                    256           52
drain                    5 or 6        5
mean and code            3 to 9
limits and scan          S + 4         S + 4
=======================  ============  ============

A coarse pass therefore takes at most 276 + S cycles, 1,300 for a full
``SEARCH_BINS`` of 1,024, and 532 with the default of 256. A zoom pass takes
at most 270.
