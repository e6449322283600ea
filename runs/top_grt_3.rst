..
   ===========================================================================
   top_grt_3.rst -- top with the Gram and weight pins grouped
   ===========================================================================

========================================================
Run top_grt_3: top with the Gram and weight pins grouped
========================================================

The top was rebuilt with ``make top-grt`` at commit 9456ab4, which groups
the Gram pins within 40 um and the weight pins within 60 um of the centre
channel. The lane views are those of run top_grt_1 (estimates).

Results
=======

The figures are compared with run top_grt_2 below.

==============================  ===============  ===============
Item                            top_grt_2        top_grt_3
==============================  ===============  ===============
Setup WNS at placement          -102 ps          -152 ps
Setup TNS at placement          -1.27 ns         -2.19 ns
Failing endpoints               37               38
Global route overflow           12,126           14,752
==============================  ===============  ===============

Diagnosis
=========

Grouping the pins did not shorten the paths, because the registers behind
them were not at the channel. The Gram pins now sit at x = 700 um on the
north edge, while ``gram_ready``, the beat and Gram counters and the
credits were placed at x = 460 to 520 um in the spine, drawn west by the
credit returns of columns 0 and 1 and by the settings from the west end.
The path from ``gram_sof`` crossed about 420 um with one buffer stage of
227 ps. The weight request register was at the channel, but
``wreq_ready`` was not.

Fix that followed
=================

The floorplan script fences the Gram input register with the dispatcher's
counters and credits at the north end of the centre channel, and the
weight request and output registers at its south end (fenced regions of
90 um, 142 and 210 instances).

Not checked
===========

No clock tree, hold repair or detailed route.
