..
   ===========================================================================
   lane_place_12.rst -- round unit, reciprocal adder and gated store
   ===========================================================================

=================================================
Runs lane_place_10 to lane_place_12: lane stages
=================================================

Run lane_place_9 missed the placed setup goal by 68 ps in one stage, the
round, shift and saturate of a multiply-accumulate result, with the
reciprocal's ``n_p`` next at -48.8 ps. Both paths had been built by
synthesis as carry chains of 9 to 20 cells in series, because the mapper
turns the carry logic of one module into area-saving chains whatever its
delay target (a 693 ps target gave the same netlist, run lane_place_8).
Three placements tried RTL in which these stages are built from fixed
structures. None of them is in the main line yet.

1 Changes tried
===============

- The round stage became a unit of its own. Each 12-bit slice of the
  shifter reads its own copy of the shift register, overflow is decoded
  from the value and a mask of the shift beside the shifter, and the
  increment is a Kogge-Stone prefix whose levels are separate modules. It
  was proved equal to the old function for all inputs.
- The reciprocal's c7 sum took its seed term, rounding constant and
  negated product into the carry-save tree of c6, so that c7 is one adder
  of two rows, a Sklansky prefix in separate levels (Kogge-Stone in run
  lane_place_10). Its old and new c6 and c7 were compared in simulation
  for all 65,536 mantissas with 40 seeds each.
- Run lane_place_12 added the store's write-back and weight buffer
  registers gated per SRAM slice (run lane_tree_3).

Both benches passed on each change, with 16,144 cycles an update and 64 a
tone.

2 Results
=========

The placed setup at SS of each run is compared below, in ps.

==============  ===========  ===========  ===========  ===========  =============================
Run             WNS          TNS (ns)     Round stage  c7           Worst family
==============  ===========  ===========  ===========  ===========  =============================
lane_place_9    -109.9       -2.64        -109.9       -10.3        round stage, unit 0
lane_place_10   -375.8       -50.7        +52.8        +367         accumulator sum, unit 1
lane_place_11   -268.5       -27.6        -2.6         +297         accumulator, unit 2
lane_place_12   -148.0       -5.68        met          met          M1 products ``ir``, unit 3
==============  ===========  ===========  ===========  ===========  =============================

The rebuilt stages meet their paths in every run, but in each run one
multiply-accumulate unit was pulled apart by placement. In run
lane_place_12 the mean positions of unit 3's parts were::

    g_mac[3] logic (18,594 cells)        x 285.0  y 112.2
    g_mac[3] ir_m2 registers             x 186.0  y  60.8
    g_read[3] operand copy 2             x 190.4  y  66.4
    g_read[3] operand copies 0 and 1     x 306.9  y 134.4

Unit 1 showed the same pattern (its ``ir_m2`` registers and operand copy
2 at x 134 to 165 um, the unit at 252 um). The worst path runs from
operand copy 2 through the product logic in the unit and back out to the
``ir_m2`` registers, with about 75 ps of wire::

    u_regfile/g_read[3].g_copy[2].u_operand/place52133/Y  22.3 fF  37.7 ps wire
    g_mac[3].u_cmac/_28802_/Y (OA21x2)                    20.8 fF  37.4 ps wire
    place37054/Y (BUFx10)                                 16.3 fF  20.8 ps wire

Scan chains are stitched after global placement, so they do not pull
these registers. The cause was not found in this session.

3 Mutants
=========

On the top, the mutants of the RTL of run lane_place_12 caught 25 of 30
(83.3%, bar 85%). Three of the five survivors are in the new round unit
and prefix adder: one on the propagate input of bit 0 of the first prefix
level, which no output reads, one on the top bit of the shift copy that
decodes overflow (shifts of 32 or more), and one on the overflow mask bit
for shifts up to 9. The equivalence proofs of the survivors were stopped
by memory while the lane's detailed route was running. This RTL needs better tests, or proofs, before it can
enter the main line.
