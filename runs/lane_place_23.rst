..
   ===========================================================================
   lane_place_23.rst -- mended lane with the SRAM pin channels kept clear
   ===========================================================================

==============================================================
Runs lane_place_23 and lane_place_24: SRAM pin channels clear
==============================================================

Run lane_grt_15 found 4,030 cells of the register file, the
multiply-accumulate units and placement buffers in the SRAM pin channels of
the centred SRAM row. Two placements kept those cells out of the channels
without fences, on a new synthesis of the mended RTL (same area, 35,854.3
um2) at the working tree of commit 72e4ee1. Both ran ``make`` to the tree
database with 7 threads each, side by side.

* lane_place_23: a hook before each legalization (``channel_clear.tcl``)
  moved every cell over an SRAM, and every channel cell that shares no data
  net with a wrapper cell or an SRAM pin, to the row above the SRAMs.
* lane_place_24: the same hook, and the density band's 40% over the three
  channels during global placement.

1 Result
========

Both placements were read against run lane_grt_13, which placed the same
netlist with the band alone.

=================================  ===============  ===============  ===============
Item                               lane_grt_13      lane_place_23    lane_place_24
=================================  ===============  ===============  ===============
Cells moved at the first           none             4,250 from the   557 from the
legalization                                        channels, 683    channels, 736
                                                    off the SRAMs    off the SRAMs
Wirelength after legalization      not read         1.89 m (+6%)     1.83 m (+2%)
Setup placed, before repair        -152.7 ps        -552.7 ps        -415.3 ps
Setup after the placement repair   -87.7 ps         -360.1 ps        -259.8 ps
Setup after the tree               -105.2 ps        not run          -471.2 ps
Register-file and unit cells in    3,154 (tree)     1,344 (placed)   90 (placed)
the channels
=================================  ===============  ===============  ===============

The repair of lane_place_23 put its new buffers into the channels again,
and the hook moved 1,778 of them out at the next legalization, which cost
60 ps:

.. code-block:: text

    place repair after setup repair
    worst slack max -300.4
    [INFO FLW-7262] channel_clear: 1778 cells moved out of the SRAM channels, 5 off the SRAMs
    place repair after legalization
    worst slack max -360.1

2 Diagnosis
===========

With the row centred, the multiply-accumulate units stand on both sides of
it at its own height, 19,737 cells west and 29,933 east in lane_place_24.
The paths from the register file, west of the row, to the units east of
it take the shortest way, through the pin channels and over the SRAMs. A
channel kept clear sends them round the row's top, 170 to 270 ps longer
after the repair. The cells in the channels are therefore a result of the
row's place between the units, and not a placement fault of their own.

3 Change
========

The SRAM row moved to the south-east corner of the lane core, flush with
its south and east edges, so that the register file and the units stand
in one block west of the row and in the band above it (run lane_grt_17).
The hook and the channel density stand at commit 72e4ee1 and were reverted
after it.

4 Not checked
=============

Neither placement was globally routed. lane_place_23 stopped during its
tree, once lane_place_24 had shown the channel density's result.
