=====================================================
Run 13: First Full Flow of the Current RTL
=====================================================

1 Run
=====

Run 13 took the RTL of run 06 from synthesis through placement, the clock
trees, global and detailed routing and the ECO stage to GDS in one make call,
in 12 minutes on eight threads. Placement repeated run 06 exactly (116,281
instances, +0.022 ns, +0.001 ns). Sign-off's timing, electrical, crossings,
structure and gate-simulation checks then ran on the final DEF with
``signoff run --only``.

2 Result
========

The stage figures are listed in the following table. Slack is at the slow
corner, by placement estimates up to the tree, by global routes at global
route, and by the router's own extraction after routing.

==============  ========  ========  ========  ==============================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==============================
Placement       +0.022    0         +0.001    ideal clocks
Clock trees     +0.358    0         +0.100    register arrivals 1.83 to 3.06
Global route    -0.411    -1.97     +0.098    41 edges over by one track
Detailed route  -0.059    \-        -0.105    0 router violations
ECO             +0.030    0         +0.034    0 router violations
==============  ========  ========  ========  ==============================

Sign-off read the final DEF as follows::

  FAIL slack       setup/func/slow_1p08V_125C: -0.32347 ns, u_report_arb.report_take[9]$_DFF_PP0_/Q
                   to u_report_arb.above_last[1]$_DFFE_PP1P_/D; 25 of 52926 endpoints miss
  FAIL slack       hold/shift/fast_1p32V_m40C: -0.036751 ns, scan_in[2] to
                   g_lane[6].u_tile.u_pair_decoder.entry_age[21]$_DFF_P_/SCD; 2 endpoints miss
  FAIL clocks      slew/func/typ_1p20V_25C: 165.17 ps (at most 150); 17 of 25692 pins over
  FAIL electrical  slew/func/slow_1p08V_125C: 190 pins over; worst
                   g_lane[5].u_tile.u_window.far_window_q[41]$_DFF_P_/RESET_B 3.106 ns (at most 2.507)
  FAIL electrical  capacitance/func/slow_1p08V_125C: 15 pins over; worst rebuffer7218/Y 344.1 fF
                   (at most 300), g_lane[9].u_bank.u_sram.u_macro/A_DOUT[5] 97.38 fF (at most 64)
  FAIL electrical  port_buffers: 169 ports meet logic with no buffer or pad between
  PASS parasitics  3 of 3 items
  PASS gatesim     18 of 18 items passed, 920 s
  PASS coverage    3 of 3 items passed, 84 s

Crossings and structure failed at first on unlisted entries (the register
port's synchronizers and held bundles, the two resets, the scan lockup
latches and 14 register-port bits that no register reads). With those listed
in the sign-off configuration both passed (6 of 6 and 7 of 7 items). The
routed netlist was proved equal to the RTL in about a minute and a half, and
the scan flush and reset checks passed on it.

3 Diagnosis and fixes
=====================

* Setup. The failing path loses 1.67 ns in one two-input NAND that drives
  178 fF, where the router's extraction gave the whole path slack. Sign-off
  adds the effect of switching neighbours, which the stages did not model.
  The ECO stage now times late data as sign-off reads it and repairs in
  rounds that route and extract again. Aimed so from placement on, the
  placed area grew 9% and setup missed by 2.4 ns before the tree, so the
  earlier stages keep the tables alone.
* Hold in shift. The scan inputs may change at the clock edge in shift,
  while the chain heads see the clock after the tree. The functional
  constraints exclude these paths from hold repair, so each scan input now
  gets a delay cell ahead of its chain head.
* Clock slew. Leaf buffers whose register pins see more than 0.18 ns at the
  slow corner, about 135 ps at typical, are given the next size after the
  tree.
* Slew and load. The failing slews are on the reset nets behind the lanes'
  reset synchronizers, where setup repair had put single-drive buffers with
  eight loads each. The ECO rounds now repair slew and load as well.
* SRAM outputs. Repair upsized six capture registers of bank 9 at the clock
  tree stage, and legalization then moved them up to 500 um from their pins.
  The capture registers now stay fixed in front of their pins, and keep
  their size from the tree on.
* Ports. Every data port now gets a buffer before timing-driven placement.
* Global routing. The edges over capacity lie on the two sides of the spine,
  where every lane's buses end. The spine regions are now filled to 68%
  instead of 78% and widened to match, and the Metal3 adjustment is 0.15
  instead of 0.2.

Power, IR drop, DRC, LVS and the full sign-off run were not run on this
layout.
