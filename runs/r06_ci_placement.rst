=====================================================
Run 06: Placement Met, from a Clean Checkout
=====================================================

1 Run
=====

The continuous-integration command ran from a fresh clone of commit c25d990,
with an empty build folder: the testbench with mutants, synthesis and the flow
to placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF, and the floorplan and slack checks. The RTL
differs from run 05 only in the report arbiter's buffer read.

2 Result
========

The figures before and after are listed in the following table.

===================================  ====================  ====================
Figure                               Run 05                Run 06
===================================  ====================  ====================
Synthesized cells                    100,815               100,837
Placed cells (instances)             116,146               116,281
Placed standard-cell area            2,456,317 um²         2,456,008 um²
Utilization                          57.5%                 57.5%
Worst setup slack, slow, ideal       -0.20 ns              +0.022 ns
Total negative slack                 -2.90 ns              0
Worst hold slack                     +0.002 ns             +0.001 ns
Equivalence with the RTL             no answer in 30 min   proved in 2 min
Mutants caught, all / control        24 of 30 / 15 of 20   26 of 30 / pass
===================================  ====================  ====================

The worst endpoints are now a tile's pulse search and the SRAM outputs::

  g_lane[12].u_tile.u_edge_timer.pulse_near$_DFF_P_/D     5.73   5.71   0.02 (MET)
  u_log.g_capture[0].word_q[47]$_DFF_PP0_/D              5.71   5.44   0.27 (MET)
  u_log.g_capture[0].word_q[6]$_DFF_PP0_/RESET_B          5.82   5.65   0.17 (MET)

The command ended with 4 steps passed and 2 failed. Both failures were open
items that no longer failed (the placed slack and the equivalence), and both
rows were removed from the open items. The whole command took 22 minutes, of
which the mutants took 13 at eight cores.

3 Diagnosis
===========

The reference for the equivalence check marked the arbiter's read of index 3
as undefined, and a checker that must agree with every value of an undefined
reference found no relation between the registers. With the read defined, the
proof went through. Run 05's recovery miss moved with the new placement; it
is not gone by design, and the clock tree will move it again.
