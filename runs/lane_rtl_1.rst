..
   ===========================================================================
   lane_rtl_1.rst -- the lane's rtl check against units alone
   ===========================================================================

==============================================
Run lane_rtl_1: rtl check of lane units alone
==============================================

Sign-off's ``rtl`` check of the lane (run lane_signoff_2) read 8,473 of
20,987 registers with a different next state, and left 2,148 RTL and
1,237 netlist registers without a partner, for example
``u_regfile.pool_b_im[1][1258]`` and ``g_mac[0].u_cmac.load_shift[0]``.
The ``equiv`` check proved the final netlist equal to the synthesized one,
and the gate simulation of the bench passes. A full-lane run of the check
takes over an hour, so the question was taken to units alone.

1 Cases
=======

Each case was synthesized alone with the lane's synthesis settings (slang,
hierarchy kept, the lane's threshold voltages and scan swap, scan held
off), in a scratch folder outside the repository, and judged with
``signoff run --only rtl,equiv`` on a configuration of its own. Each unit
netlist was also simulated against its RTL in Verilator from a zero start
state, every output compared in every cycle, with random stimulus.

===================================  =========  =====================  ======
Case                                 Registers  rtl and equiv          Time
===================================  =========  =====================  ======
``minv_cmac``                        1,002      pass, all paired       24 s
``minv_regfile``                     10,649     pass, all paired       545 s
Register file with one unit          11,655     pass, all paired       592 s
===================================  =========  =====================  ======

The co-simulations matched over 20,000 cycles with three seeds
(``minv_cmac``), four runs of 5,000 to 20,000 cycles (``minv_regfile``) and
two of 20,000 cycles (register file with one unit). Each comparison failed
on a copy of its netlist with one gate changed: 636 mismatching cycles
from cycle 23 for the multiply-accumulate unit (XNOR2 to XOR2), 425 from
cycle 804 for the register file (AO22 to OA22 on ``pool_b_im[1][1051]``).

2 Finding
=========

Synthesis removes the constant columns of the register file's pools (the
low 8 bits of entries 4 to 35, loaded only from the Gram word, and entries
33 and 35) and numbers the remaining flops without gaps. From column 540
up a netlist index names another RTL bit. The RTL register that the lane
check left unpaired, ``pool_b_im[1][1258]``, is the netlist's
``pool_b_im[1][1050]``, traced by simulation of both designs over 830
flops without a disagreement. The unit check pairs these registers, and
the lane's final netlist has the same flop names as the unit netlists.

3 Open
======

The full lane's figure was not reproduced, so whether it is a fault of
the pairing at the lane's size or a real difference is undecided. The
unit netlists differ in cell count from the lane's (69,903 against 67,376
cells for the register file, from a different SDC), so the co-simulations
cover them, not the lane's netlist. Why ``load_shift[0]`` was left
unpaired at the lane is not explained. The gate simulation of the bench
on the lane netlist passes.
