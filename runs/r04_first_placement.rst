=====================================================
Run 04: First Placement at 13 Lanes
=====================================================

1 Run
=====

The 13-lane RTL (100,222 cells) was taken through floorplan, scan swap, power
grid, global placement, chain stitching and timing-driven placement. The core
was sized from the synthesized area plus 10%, as the plan first set it.

2 Result
========

The figures are listed in the following table.

===================================  ============================
Figure                               Run 04
===================================  ============================
Core                                 2,449.9 x 1,840.9 um
Placed standard-cell area            2,496,199 um²
Utilization (cells over core less    68.0% (target 59%)
macros)
Worst setup slack, slow, ideal       -2.63 ns (recovery)
Worst setup slack in clk             -0.52 ns
Total negative slack                 -61 ns
Worst hold slack                     -0.10 ns
===================================  ============================

The two worst paths were::

  Startpoint: u_core_reset.u_sync.data_out$_DFF_PN0_
  Endpoint: u_log.g_capture[0].word_q[1]$_DFF_PP0_ (recovery check against rising-edge clock clk)
     ... 40 buffers in series ...
                                    -2.635   slack (VIOLATED)

  Startpoint: u_report_arb.report_take[2]$_DFF_PP0_
  Endpoint: u_report_arb.above_last[12]$_DFFE_PP1P_
     ... nand2, nor2b chain of the round-robin carry ...
                                    -0.523   slack (VIOLATED)

3 Diagnosis and fix
===================

* Utilization. The scan swap adds about 19% and placement repair about 7%, so
  placed area came to 27% above synthesized. The floorplan now adds 28%.
* Reset. One synchronized reset fed all 25,000 flops across the die, and
  repair buffered it as one long chain. Every region (each lane, the engine,
  the south and north spine) now releases its own reset two edges after the
  core reset, at equal depth.
* Report arbiter. The grant and the next round-robin mask were formed by two
  carry chains in series (``x & -x`` and ``g - 1``). Both are now prefix ORs.
