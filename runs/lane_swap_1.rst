..
   ===========================================================================
   lane_swap_1.rst -- threshold-voltage swaps on the routed frozen lane
   ===========================================================================

======================================================
Run lane_swap_1: threshold-voltage swaps, routed lane
======================================================

The swap stage (``make lane-swap``, ``flow/lane/eco_swap.tcl``) times the
routed lane with the extraction that sign-off uses and changes cells to a
faster threshold voltage of the same layout, so that no net is routed
again. It ran twice on the detailed route of run lane_drt_8, on four
threads beside the lane's final stages.

1 First trial
=============

The extraction read the routed lane as listed below, over the flow's
corners.

.. code-block:: text

    eco swap before
    worst slack max -167.3
    worst slack min 1.3
    tns max -109145.4

``repair_timing -sequence vt_swap`` worked on the worst 5% of the 3,140
failing endpoints and reached -82.1 ps (TNS -22.1 ns). It also
resized 14 cells to larger drives and swapped the pins of 9, in its last
gasp phase and pin swaps, which the sequence does not turn off. The
stage's own check then stopped it, as it must on any change of footprint:

.. code-block:: text

    [INFO RSZ-0051] Resized 1785 instances: 12 up, 2 up match, 0 down, 1771 VT
    [INFO RSZ-0043] Swapped pins on 9 instances.
    [ERROR FLW-0052] eco swap changed u_regfile/place88730 from BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL

2 Fix and second trial
======================

The repair now runs with ``-skip_last_gasp -skip_pin_swap``. The second
trial changed only threshold voltages and wrote ``5_2_swap.odb`` in
13.5 min (peak 8.0 GB).

===================  ===============  ================
Item                 Detailed route   After the swaps
===================  ===============  ================
Worst setup          -167.3 ps        -87.1 ps
Setup TNS            -109.1 ns        -25.3 ns
Worst hold           +1.3 ps          +1.3 ps
Cells changed        none             1,745 (VT only)
===================  ===============  ================

The swap's database now goes on to the fill and final stages by default
(``LANE_ROUTED``). The final database, GDS and views built in this session
came from the detailed route before the swaps, so they must be built again
from it.

3 Not checked
=============

The figures are the flow's, over its corners, with the swap stage's
extraction. The lane's sign-off, whose ``slack`` item times every mode at
both corners with 5% OCV, was not run on either database. The swaps raise
the share of faster cells, and the SLVT share was not counted after them.
