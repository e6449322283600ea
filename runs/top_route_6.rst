..
   ===========================================================================
   top_route_6.rst -- enable multiplexers in the Gram dispatcher (trial)
   ===========================================================================

=============================================================
Runs top_place_6 and top_route_6: dispatcher enables (trial)
=============================================================

The top's sign-off (run top_signoff_3) found its worst setup paths at the
enables of three clock gates in the Gram dispatcher, the skid and head
entries of the link buffer (-414 and -381 ps at SS) and the centre
register (-152 ps). The enables are decoded from ``gram_valid``, which
arrives 330 ps into the cycle, and a gate's enable must be set up to the
gate's own clock, which arrives ahead of the registers that it clocks.

The change was tried on branch ``top-enables`` (commit 4cbc3c8), with
the lane views of run lane_route_4, ``make top-final`` on 4 threads:

* The three registers load through enable multiplexers on the ungated
  clock.
* The link buffer's entries load whenever they are free, whether or not a
  beat is transferred, so their enables are decoded from registers only.
  A first version kept ``gram_valid`` in the enables, and the
  multiplexer selects of 97 registers then missed by 300 ps at placement.

The bench passes with update_cycles 16,144 and tone_cycles 64. The top's
mutant run was stopped by the kernel for memory, beside the lane's global
route, and was not repeated.

1 Placement
===========

With the stock setting, in which every timing-driven step of global
placement keeps its buffers, the first step added 29% of cell area at an
overflow of 0.62. The wirelength then went from 6.4e5 to 1.09e7 um, and
the placer stopped on an assertion in the second step (run top_place_6).
With no step kept, the scan outputs' port buffers were left up to 900 um
from their pins with 7 ns of slew. With only the second step kept
(``GPL_KEEP_OVERFLOW = 0.3``) the placement converged.

2 Route
=======

The detailed route ended after 26 minutes with two M6 shorts of one
signal net against a lane's supply strap, at x = 744.4 um, y = 190.1 um.
Both routed databases, this one and that of run top_route_5, were timed
in an OpenSTA session of the flow with the sign-off constraint of ``func``
and their extracted parasitics at SS. These are not sign-off figures (run
top_signoff_3 read -483.2 ps and -20.0 ns for top_route_5).

==================================  ===============  ===============
Item                                top_route_5      top_route_6
==================================  ===============  ===============
Dispatcher enable paths             -414 ps          -193 ps
Setup WNS, ``func`` at SS           -414.2 ps        -304.8 ps
Setup TNS, ``func`` at SS           -22.8 ns         -70.5 ns
Hold WNS, flow report at SS         -412.2 ps        -443.6 ps
Detailed route violations           0                2 (M6 shorts)
==================================  ===============  ===============

The enable paths improved, but the new placement moved the scan output
registers, the lanes' scan input registers and several column taps away
from their pins and taps. The worst path, ``lane_scan_out_qq[28]`` to
``scan_out[28]``, starts in column 2 and crosses about 700 um of spine
through ten repeaters (790 ps). Column taps of the weight read, the
control ring and the dispatcher miss by 200 to 260 ps.

3 Outcome
=========

The change was not taken, because the total negative slack grew three
times. The frozen top RTL and placement settings stay on main.
The dispatcher's enables and the placement of the scan and tap registers
must be changed together, with the tap and port registers held near their
pins, and this was not tried.
