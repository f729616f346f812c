===================================================================
Runs 18 to 20: Via Resistance in Every Stage and the Whole Sign-off
===================================================================

1 Runs
======

Run 18 took the frozen RTL from synthesis to GDS with the technology LEF's
via resistance in every stage (``flow/rc.tcl``), table timing in the ECO
stage and the fix stage of run 17. Run 19 added a global route of all nets
after the repair and antenna diodes of the global-route stage. Run 20 changed
the fix stage after run 19's whole sign-off run: it sizes up the driver of
each pin over a slew or load limit and repairs setup to a margin of 0.15 ns.
Each run took about 20 minutes on eight threads, synthesis included. Run 20's
layout was then taken through the whole sign-off run,
``signoff run signoff/dme_rp.toml -j 8 --record``, from commit ``4fcb019``.

2 Stage figures
===============

Slack is at the slow corner, by placement estimates up to the tree, by global
routes at global route, by the router's extraction at detailed route and in
the ECO stage, and in the fix stage by the router's extraction scaled by
sign-off's capacitance factor for each corner. Runs 18 to 20 agree up to the
ECO stage but for the overflow, and runs 19 and 20 up to the fix stage.

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       -1.059    -37.9     +0.035    117,947 cells, 2,475,208 um², 59.4%;
                                              recovery of the lane reset nets
Clock trees     -0.115    -0.115    +0.100    design area 3,395,210 um²
Global route    +0.073    0         -0.117    overflow 1 edge first, 174 after repair,
                                              65 after antenna diodes (run 18), 2 after
                                              the final global route (runs 19, 20)
Detailed route  +0.129    0         +0.016    0 router violations
ECO             +0.129    0         +0.030    one round kept, two undone
Fix, run 19     +0.051    0         +0.039    173 cells new or resized, 340 nets routed
Fix, run 20     +0.155    0         +0.039    8 drivers sized up for limits; 267 cells
                                              new or resized, 627 nets routed in two
                                              rounds; 0 router violations; 3,415,162 um²
==============  ========  ========  ========  ==========================================

At the placement stage the via resistance moves the worst path from the
register read bus (-0.750 ns on run 16) to the reset nets of the lane SRAM
capture registers (-1.059 ns), with ideal clocks. The clock tree and the
repair behind it take that to -0.115 ns, and the global-route stage to
+0.073 ns. The clock report (``make clock_report``) reads at the slow
corner: clk arrives at 25,618 registers between 2.206 and 3.046 ns (mean
2.541 ns, spread 0.841 ns), reg_clk at 72 registers between 0.714 and
0.733 ns; the 211 port registers of clk lie 0.175 ns before to 0.000 ns
after the mean; the SRAM clock pins lead their bank registers by 0.602 to
0.798 ns.

3 Run 19's sign-off
===================

Run 19's whole sign-off run was stopped after 25 of its checks, because two
had failed and a new layout was due. Lock, design, bench, coverage, equiv,
rtl, gatesim, drc, lvs, antenna, clocks, power and the rest that ran passed;
routing, ir, mutants and record had not ended. The two failures::

  FAIL  electrical   15 of 19 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst rebuffer28723/A
        2.586 ns (at most 2.507), g_lane[1].u_tile.u_regs.acq_count[5]$_DFF_PP0_/SCE
        fail capacitance/func/slow_1p08V_125C: 6 pins over; worst
        g_lane[12].u_tile.u_tracker.held_range[6]$_DFF_PP0_/Q 322.1 fF (at most 300)
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.016962 ns (at least 0),
        u_regs.rbus_addr[4]$_DFFE_PP_/Q to g_lane[1].u_tile.u_regs.read_q[11]$_DFF_PP0_/D;
        1 of 52926 endpoints miss, by 0.01696 ns in all

The fix stage had read +0.051 ns on that path's layout, so its extraction
differs from sign-off's by up to 0.07 ns on the register read nets, which
cross about 1.5 mm of the die in chains of large inverters. The slew and
load misses are within 8% of their limits and appear only with the slow
corner's capacitance factor; the ECO stage repairs the limits on nominal
capacitance. Repair of slew and load over the whole routed design, tried in
the fix stage, also buffered 170 reset nets against crosstalk and lost
2.4 ns of recovery time, so run 20 sizes up only the drivers of the pins
over a limit, and repairs setup to a margin of 0.15 ns.

4 Run 20's sign-off
===================

The whole sign-off run took 53 minutes and ended::

  SIGNOFF PASS dme_rp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its slack and electrical checks, which run 19 had failed, read::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  figures: setup_slack_ns=0.10008 hold_slack_ns=0.042109

The fix stage had read setup +0.155 ns, so sign-off read 0.055 ns less, inside
the margin of 0.15 ns. The worst path is still the register read bus, from
``u_regs.rbus_addr[4]`` to ``g_lane[1].u_tile.u_regs.read_q[11]``
(+0.100 ns). Setup and hold slack read as follows by mode and corner.

=====  ====================  ==========  =========
Mode   Corner                Setup (ns)  Hold (ns)
=====  ====================  ==========  =========
func   slow_1p08V_125C       +0.100      +0.093
func   typ_1p20V_25C         +1.174      +0.065
func   fast_1p32V_m40C       +1.724      +0.042
shift  slow_1p08V_125C       +5.185      +0.093
shift  typ_1p20V_25C         +5.589      +0.065
shift  fast_1p32V_m40C       +5.825      +0.042
=====  ====================  ==========  =========

The other figures of the run (``runs/signoff.csv``, written by this run's
``--record``): cell area 2,573,860 um², wire length 10.11 m on 1,089,839
vias, power 83.69 mW on the workload at the typical corner (clock
25.42 mW, leakage 0.034 mW, no glitches), static IR drop 0.83% on VDD
(9.95 mV) and 0.72% on VSS, clock latency 2.62 ns, clock skew 1.17 ns, port
skew 0.79 ns, clock slew 118 ps at typical, coverage 98.3% of lines and 97.1%
of branches, mutants 27 of 30 and 18 of 20 caught. DRC ran the kit's deck
without its extra rules and without density, and DRC and LVS treat the SRAMs
as black boxes; 682 of 79,856 compare points of the RTL check rest on 20,000
random cycles, not on a proof.

``make ci`` from a clean checkout of ``4fcb019`` passed 8 of 8 steps in 33
minutes, rebuilt the final DEF bit for bit, and ran the own checks on it:
utilization 59.4% and eight chains of 3,211 or 3,212 flops with the
floorplan check's self-test failing as it must, the routed-database check and
its self-test (every planted fault found), scan shift through all eight
chains (9,764 shifts) and the four-state reset check with their self-tests
failing on broken copies, and equivalence of the routed netlist with the RTL
proved. The clock report above was read on run 20's clock trees.

5 Open
======

* Global routing ends with 2 gcell edges over the adjusted capacity, each
  with free tracks, where the aim is none. On run 18's global-route
  database a full route left one edge, and with 100 congestion rounds, with
  no adjustment on Metal4 and Metal5, or with 0.3 on Metal2 it left one to
  three; on run 20's, 200 congestion rounds left one and a route without
  timing weights three. The edges lie in the spine at y 561 um, 28 um below
  the top of its south region, and at y 914 um, where the gcells have 15 and
  18 vertical tracks against 23 in most of the spine. Their cause was not
  found.
* Placement with ideal clocks reads -1.059 ns on the lane reset nets, which
  the tree and the repair behind it mend.
* The fix stage's extraction differs from sign-off's by up to 0.07 ns on the
  register read nets; the margin of 0.15 ns covers it on this layout only.
