=====================================================
Run 01: First Synthesis of the Full RTL
=====================================================

1 Run
=====

The whole RTL at 14 lanes (commit 38782ca) was synthesized at the slow corner
with the synthesis script of ``tools/``, before the 5% derate was counted in
its layout estimate, and placed on a trial floorplan.

2 Result
========

The figures are listed in the following table.

===============================  ==================  ==================
Figure                           Plan                Run 01
===============================  ==================  ==================
Synthesized cells                about 100,000       144,509
Registers                        about 19,600        27,824
Cells of one tile                about 5,700         about 8,800
Standard-cell area               2.06 mm²            2.46 mm²
Worst setup slack, netlist       \-                  -1.58 ns
===============================  ==================  ==================

The worst path ran inside the pair decoder, from its match register into the
entry times of its pulse list::

  Endpoint g_lane[6].u_tile/u_pair_decoder/entry_time[74]$_DFF_P_/D, slack -1.5750,
           from g_lane[6].u_tile/u_pair_decoder/match_q[0]$_DFFE_PP_/CLK

3 Diagnosis and fix
===================

The tile was 55% over the plan. Its pair decoder compared a new pulse with all
four entries of the pulse list in parallel, each with 33-bit subtractors, and
its edge timer searched the envelope history with 15 comparators at once.
Pulses come at most once per 32 cycles, so both were rewritten to step over
their entries with one adder or comparator, which also removed the worst path
(run 02).
