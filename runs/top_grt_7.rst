..
   ===========================================================================
   top_grt_7.rst -- top with grouped link pins and the re-pipelined lane
   ===========================================================================

=================================================================
Run top_grt_7: grouped link pins with the re-pipelined lane views
=================================================================

The settings of run top_grt_6 with the Gram pins grouped within 40 um and
the weight pins within 60 um of the centre channel, as in run top_grt_3,
built with ``make top-grt`` (four threads) at commit 4b1ea87 into a folder
of its own. The lane views are those of run top_grt_6 (estimates). The
layout picture is ``runs/minv_top_place.png``.

Results
=======

The figures are compared with run top_grt_6 below.

==================================  ===============  ===============
Item                                top_grt_6        top_grt_7
==================================  ===============  ===============
Gram and weight pins                centre third     grouped
Setup WNS, functional paths         -44.5 ps         -97.0 ps
Global route overflow               64,198           12,426
Overflow on M2 / M3 / M4            not read         7,898 / 1,131 / 2,791
==================================  ===============  ===============

Diagnosis
=========

With the pins grouped, no Gram net crosses lane 3, and the overflow falls by
a factor of five, to the pin fields beside the spine. The link paths get
longer instead, since the dispatcher still stands about 250 um west of the
channel: ``gram_sof`` to ``gram_ready`` misses by 97 ps, and the Gram
counters by 64 to 78 ps.

Decision
========

The grouped pins are kept, because an overflow of 64,198 cannot be routed,
while the link paths need the register stage at the pins in either case.

Not checked
===========

No clock tree, hold repair or detailed route.
