=====================================================
Runs 07 to 12: Clock Trees, Routing and ECO
=====================================================

1 Runs
======

Each run started from run 05's placed database, which was kept as it was,
so these layouts carry the RTL of run 05 (before the report arbiter's read
was defined). Slack is at the slow corner with the router's own extraction
unless marked GR (global-route estimates). Overflow counts global-routing
edges over their adjusted capacity. Area is the design area with the macros.

===  ==========================================  =============  ========  ========  =======  ===========  =====  ==========
Run  Change                                      Stage reached  WNS (ns)  TNS (ns)  Hold     Overflow     DRC    Area
===  ==========================================  =============  ========  ========  =======  ===========  =====  ==========
07   first tree; layer adjustments 0.65, 0.5,    routed         -0.871    -92.5     -0.233   930, then    0      \-
     0.15 on Metal2, Metal3 and above                                                        3,724
08   skew bound 0.3; SRAM leads trimmed after    ECO            -3.65     -2,182    +0.06    25           0      \-
     repair; adjustments 0.35, 0.2, 0.05
09   skew bound 0; two buffers a SRAM clock;     global route   -3.93 GR  -970      -0.85    15           \-     \-
     no repair at global route
10   clock tree held do-not-touch; no slew       ECO            -0.181    -0.94     +0.026   7            0      3.476 mm²
     repair at global route
11   slew repair moved ahead of the tree         ECO            +0.003    0         +0.034   12           0      3.438 mm²
12   clock cells fixed in place; setup repair    ECO            +0.017    0         +0.049   14, then 78  0      3.420 mm²
     without moving cells
===  ==========================================  =============  ========  ========  =======  ===========  =====  ==========

2 Diagnosis and fixes
=====================

* Run 07 to 08. Slew repair on global routes put about 50 buffers in series
  on the lanes' reset nets, which cost 2 to 3.7 ns of recovery time, and the
  ECO's 0.1 ns hold margin added 1,026 hold cells that broke setup.
* Run 08 to 09. After the tree, the register arrivals spread from 1.5 to
  4.3 ns, so the tree was held do-not-touch.
* Run 09 to 11. The spread persisted because slew repair after the tree still
  moved whole gated branches; the repair now runs ahead of the tree.
* Run 11 to 12. Fixing the clock cells in place cut the register clock pins
  over 150 ps at typical from 1,579 to 77.

Global routing never reached zero overflow: every adjustment tried (a flat
0.05 to 0.3, and 200 rip-up passes) left 5 to 100 edges in the middle spine
just over their adjusted capacity, though the router reports free tracks on
each. The macro channels are cool on the congestion map. Detailed routing
converged to no violation in 2 to 4 minutes each time.

3 Run 12 against sign-off
=========================

Run 12's clock arrivals at the slow corner lie from 1.83 to 3.06 ns, all 211
port registers within -0.23 and +0.06 ns of the mean, and the SRAM clocks lead
their banks by 0.609 to 0.810 ns (lanes 0, 6 and 9 by up to 10 ps over the
band). ``signoff run --only slack,clocks,electrical`` on its final DEF gave
these lines::

  FAIL slack   setup/func/slow_1p08V_125C: -0.49942 ns (at least 0),
               u_regs.rbus_wdata[6]$_DFFE_PP_/Q to g_lane[7].u_tile.u_regs.acq_count[6]$_DFF_PP0_/D;
               50 of 52926 endpoints miss, by 4.277 ns in all
  FAIL clocks  slew/func/typ_1p20V_25C: 189.13 ps (at most 150),
               u_assoc.s3_delay_q[8]$_DFF_PP0_/CLK; 8 of 25692 pins over
  FAIL electrical  slew/func/slow_1p08V_125C: 168 pins over; worst _4532_/A 2.903 ns (at most 2.507)
  FAIL electrical  capacitance/func/slow_1p08V_125C: 22 pins over;
               worst g_lane[9].u_bank.u_sram.u_macro/A_DOUT[5] 105.9 fF (at most 64)
  FAIL electrical  port_buffers: 171 ports meet logic with no buffer or pad between

Hold passes at every corner in both modes (worst +0.008 ns, shift, fast).
The router's extraction read setup about 0.5 ns better than sign-off's.
The next round must time the ECO against sign-off's parasitics, buffer the
SRAM outputs beyond their capture registers' pins (placement marks those nets
do-not-touch), buffer the ports, and aim the tree's leaves at a lower slew.
``signoff run --only drc,lvs`` on run 12's GDS passed LVS (10 of 10 items in
33 minutes, the kit's SRAM compared as a black box)::

  PASS  lvs          10 of 10 items passed, 1953 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)

Its DRC, with the kit's extra rules, had not finished after 40 minutes and
was stopped, so DRC is not known. Power, IR drop and equivalence of the
routed netlist were not run.
