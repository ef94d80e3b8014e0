==========================================
Run 25: lowest downstream output rate
==========================================

Run 25 measures the downstream output rate of the RTL of commit 558dc18 (the RTL of runs 23 and 24) with the
bench test ``throughput``: ``mtx_ready`` high, packets always waiting on ``tm_*``, one packet size and one MRU
a point, ``frag_en`` 1, counted over a window of whole packets of at least 2,000 cycles. No layout ran.

1 Sweep of the committed test
=============================

``make bench-test TEST=throughput`` on commit 558dc18 measured its 192 points (MRUs 68, 124, 576, 1,000, 1,492,
1,500, 9,000 and 16,379, sizes 57 to 9,000 bytes) and passed:

::

  FIGURE throughput_min words_per_cycle=0.875 at size=1205 mru=124
  FIGURE throughput_min_ratio_400g ratio=1.020 at size=57 mru=68
  BENCH PASS

2 Further points
================

A scratch copy of the testbench, outside the repository, replaced the test's two lists with MRUs 68, 108, 112,
196 and 212 and sizes 57, 129, 1,068, 1,344, 1,919, 2,494 and 3,069 bytes (35 points), and passed:

::

  FIGURE throughput size=129 mru=68 words_per_cycle=0.800 mpps=480.2 ratio_400g=1.052 frames_per_packet=2 words_per_packet=4
  FIGURE throughput size=129 mru=108 words_per_cycle=0.800 mpps=480.2 ratio_400g=1.052 frames_per_packet=2 words_per_packet=4
  FIGURE throughput size=1068 mru=196 words_per_cycle=0.800 mpps=240.1 ratio_400g=1.125 frames_per_packet=6 words_per_packet=24
  FIGURE throughput_min words_per_cycle=0.800 at size=129 mru=68
  FIGURE throughput_min_ratio_400g ratio=1.020 at size=57 mru=68
  BENCH PASS

The rate of 0.800 words per cycle was also read at 129-byte packets at MRU 112, 2,494-byte packets at MRU 196,
and 1,344 to 3,069-byte packets at MRU 212. None of these points is in the committed sweep.

3 Rates by stream
=================

Both sweeps together, 227 points, classed by the output frames of one packet:

=======================================  ======  =================  ==============================================
Stream                                   Points  Words per cycle    Lowest ratio to the 400GbE rate
=======================================  ======  =================  ==============================================
One frame, word count kept               57      1.000              1.116 (65-byte packets, 73-byte frames)
One frame, one word more                 92      0.875 to 1.000     1.020 (57-byte packets, 65-byte frames)
Two or more frames                       78      0.800 to 1.000     1.052 (129-byte packets at MRU 68 to 112)
=======================================  ======  =================  ==============================================

Packets of 57 to 64 bytes are one word, and their frames of 65 to 72 bytes two, so they gain a word and still
leave at one word per cycle. No point left below the 400GbE rate of its frames.
