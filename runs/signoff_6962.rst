..
   ===========================================================================
   signoff_6962.rst -- sign-off runs with the routed lane
   ===========================================================================

================================================
Runs lane_signoff_1 and top_signoff_2
================================================

The routed lane of run lane_route_4 (commit 6962fff) was finished, written
to GDS (395 MB) and given its views, one corner a session, and sign-off
was run on it and on the routed top of run top_route_3 with those views.
Both runs used a worktree of the main line at commit aadc776 with the
store of commit 6962fff, so that the RTL matches the lane's netlist.

1 Lane
======

The first whole lane run (``--out build/so_lane_6962``) was stopped by the
kernel after five minutes, when it and a top run on the machine together
took the 47 GB (the run's own process held 17 GB while three Verilator
builds of the final netlist held 6 to 8 GB each). The checks that ended
before that are listed below.

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
lock         pass
design       pass
bench        pass    15 of 15 items
coverage     pass    5 of 5 items
structure    pass    its pending row must go
equiv        pass    215 outputs and 22,512 registers proved equal to the
                     synthesized netlist; its pending row must go
crossings    pass    its pending row must go
antenna      N/A     the kit has no antenna rules; its pending row must go
size         open    204,370 cells against 81,000
===========  ======  ========================================================

The synthesized netlist of that lane was then deleted by a make target
that rebuilt the lane's stages in the wrong work folder (the scan shift
simulation asks for the final database through the stage rules), so the
checks that read it (gatesim, rtl, structure, equiv) cannot be repeated on
this database until the netlist is synthesized again. A second run took
the layout and timing checks alone (``build/so_lane_6962b``). By this
record's end it had passed placement and DRC (258 rules of the kit's deck
on 152 of the die's 756 windows, no marker, and the GDS matching the
database), and had not reported the other checks.

2 Top
=====

The top run (``build/so_top_r4b``) ended every check but levels and
record before the kernel stopped it at the same time. Its results are
listed below.

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
gatesim      pass    the bench change of commit 7cf1248; row must go
power        pass    the row ``minv_*:power`` must become the lane's alone
structure,   pass
equiv, rtl,
placement,
grid,
corners,
parasitics,
crossings,
sdc, bench,
coverage
macros       fail    the top was built with the lane's tree-stage LEF, and
                     the routed lane's LEF differs in 12 obstruction layers
slack        open    setup -569.7 ps (``gram_valid`` to a cloned skid-buffer
                     clock gate), hold -286.9 ps at SS (a lane's
                     ``scan_out[0]`` into ``lane_scan_out_q[20]``)
clocks       open    port-register skew 217 ps against 41.7 ps
electrical   open    190 pins over the slew limit at SS, worst 2.94 ns
ir           open    VSS 100.8% (706 mV) at a clock buffer at (908.9, 211.4)
                     um, so that cell is not joined to the grid
routing      open    282 violations, 260 of them M6 shorts of the column 1
                     trunk with the lanes' VDD straps
drc, lvs     open    the top GDS of run top_route_3 held the lanes as empty
                     cells, so LVS stopped at ``minv_lane is not drawn as in
                     its library``
===========  ======  ========================================================

The top's flow now merges the routed lane's GDS into its own (commit
d579392), and the top GDS of run top_route_3 was rebuilt so (451 MB). The
DRC, LVS and IR run on that GDS was started and then stopped, to give
the lane run the memory, so the top has no DRC or LVS figure yet.

3 Cell mix
==========

``make cell-mix-check`` on both final databases::

    PASS lane hold buffers  2.66% of cell area (11418 buffers, 832.37 of 31316.94 um2)
    PASS lane SLVT cells    22.21% of cells (53069 of 238899)
    FAIL top hold buffers   14.07% of cell area (3467 buffers, 263.30 of 1871.17 um2)
    PASS top SLVT cells     13.30% of cells (1967 of 14788)

The top's hold buffers answer the skew of its spine registers, which the
trunk's detour made (run top_route_3).

4 Not run
=========

Flat timing and the clock table were not run: eight copies of the lane's
SPEF (521 MB each) did not fit beside the sign-off runs. The scan shift
simulation and the four-state reset simulation were not run on the final
netlists. Mutants were left out of both runs, since the top's mutant
proofs took 15 GB each and CI runs them on the main line.
