=====================================================
Run 05: Placement with Regional Resets
=====================================================

1 Run
=====

The RTL with the regional resets and the new report arbiter was synthesized
with the 5% derate in the layout estimate (100,815 cells) and taken through the
flow to placement, with the core sized from the synthesized area plus the 28%
measured in run 04.

2 Result
========

The figures before and after are listed in the following table.

===================================  ====================  ====================
Figure                               Run 04                Run 05
===================================  ====================  ====================
Synthesized cells                    100,222               100,815
Core                                 2,449.9 x 1,840.9 um  2,633.8 x 1,988.3 um
Placed cells (instances)             117,671               116,146
Placed standard-cell area            2,496,199 um²         2,456,317 um²
Utilization                          68.0%                 57.5%
Worst setup slack, slow, ideal       -2.63 ns              -0.20 ns
Total negative slack                 -61 ns                -2.90 ns
Worst slack of clk paths             -0.52 ns              +0.27 ns
Worst hold slack                     -0.10 ns              +0.002 ns
Chains                               8 of 3,207 or 3,208   8 of 3,211 or 3,212
===================================  ====================  ====================

The worst endpoints are recovery checks of one lane's bank registers::

  g_lane[2].u_bank.ret_data_q[14]$_DFF_PP0_/RESET_B   5.85   6.05   -0.20 (VIOLATED)
  g_lane[2].u_bank.capture_q[9]$_DFF_PP0_/RESET_B     5.84   6.01   -0.17 (VIOLATED)

The worst clk paths are the SRAM outputs into their capture registers, at
+0.27 ns before any clock advance, as the plan's budget expects.

3 Diagnosis
===========

The lane's reset synchronizer is placed with its tile, and its net reaches the
bank's capture and return registers in the channel across the column. The
clock tree's advance of the SRAM clocks and its repair come next; the capture
registers need no reset and can lose it if the path stays. The floorplan
check passes (utilization, 9 keep-outs with 544 capture registers in them, 303
pins on their edges in list order, 17 macros with their pin edges facing
their channels, 8 chains).
