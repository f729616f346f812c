======================================================================
Runs 21 and 22: A Wider Spine, Chain Order, SRAM Trims and Slow Stages
======================================================================

1 Runs
======

Run 21 took the frozen RTL from synthesis to GDS with the spine regions at
56% density in place of 68%, to end the global-route overflow of runs 19
and 20 (section 2), and with the overflow of the final global route written
into the stage report and checked against the open items
(``flow/check_overflow.py``). Its whole sign-off run was stopped after 27
checks, because the crossings check had failed (section 3) and the clock
report showed one SRAM lead outside its band. Run 22 mends both and the fix
stage's miss that they brought (section 4), and was taken through the whole
sign-off run, ``signoff run signoff/dme_rp.toml -j 8 --record`` (section 5).
Each run took about 25 minutes on eight threads, synthesis included.

2 Global-route overflow and the spine
=====================================

Runs 19 and 20 ended global routing with 2 gcell edges over the adjusted
capacity, both in the spine. Counting the route guides on the vertical
layers (Metal2 and Metal4) across each horizontal gcell edge of the spine
between y = 550 and 1,650 um (``flow/route_demand.py``, 6,579 edges) showed
the whole band near its capacity, not two hot spots:

=========================  ============  ===================  ======
Guides                     Mean routes   Edges with 21 or      p90
                           across edge   more (of 6,579)
=========================  ============  ===================  ======
Run 20, spine at 68%       18.89         2,317                22
Run 21, spine at 56%       17.81         1,444                21
=========================  ============  ===================  ======

An edge away from the straps holds 22 to 23 routes at the flow's layer
adjustments (Metal2 0.35, Metal4 0.05); under a TopMetal1 strap, whose via
stacks block about ten vertical tracks, 13 to 16. The routes that cross
y = 950 um in the spine were, on run 20's guides, 727 nets: about 300 of
the association engine's own nets and buffer trees, about 110 from the
upper lanes to the report arbiter in the south spine, and the rest register
buses, log read-out and repeater chains. The router's own summary named the
south spine's top edge (1,224 to 1,253 um by 547 to 576 um) the tightest
area, at 116% of what detailed routing can fill.

A lower spine density widens the spine at the same region heights (the
heights follow the cell area over density times width, and the width
follows one over density), so each edge carries fewer of the spine units'
own nets. These tries judged the idea before run 21; each is a full global
route of the final placement or of the stage, and counts the edges left
over the adjusted capacity:

===============================================  =========
Try                                              Edges
===============================================  =========
Run 20's placement as routed, again              1
Same, Metal4 and Metal5 without adjustment       1
Same, Metal2 at 0.30 / 0.25                      3 / 1
Same, region adjustment on Metal2 over spine     8
Same, grid vias of 2 columns / 1 column          1 / 4
Spine at 64% / 60% / 52% (whole stage)           7 / 3 / 3
Spine at 56% (whole stage, run 21)               0
Run 21's placement, Metal2 at 0.25 / 0.40        0 / 1
Run 21's placement, Metal4 and Metal5 at 0.10    5
Routability-driven placement, spine 68% / 56%    2 / 4
===============================================  =========

The region adjustment lowered the spine's capacity further rather than
freeing it, and the narrower grid vias added about 4% of vertical capacity.
So the spine is near its capacity in every setting, and the last few edges
depend on the draw of the router's final passes: the count is no smooth
function of the capacity. Run 21 takes 56%, which lowers the demand
throughout the spine and routed clean; the margin is thin, which the open
list says. Run 22 (section 4) routed clean at 56% too, in its stage; a
second full route of run 22's saved database (fill placed) in a session of
its own, at the same settings, left 2 edges (on two and on four threads),
with Metal2 at 0.40 one and with Metal4 and Metal5 at 0.10 seven. The stage report's
overflow line now fails CI and ``make signoff`` unless ``signoff/pending``
lists it.

3 Run 21's figures and sign-off
===============================

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       -2.310    -156.2    +0.004    116,872 cells, 2,463,917 um², 59.1%;
                                              register read bus to lane 7's read register
Clock trees     -1.141    -36.6     +0.100
Global route    +0.171    0         +0.009    overflow 0 edges after the final route
Detailed route  -0.249    -0.29     +0.015
ECO             +0.067    0         +0.034
Fix             +0.156    0         +0.040    3,415,795 um²
==============  ========  ========  ========  ==========================================

The stage figures come from run 21's trial in a scratch build, which had the
same placement bit for bit and the same figures in every stage. Run 21's
whole sign-off run passed lock, design, size, bench, placement, structure,
grid, antenna, macros, coverage, equiv, electrical, parasitics, corners,
slack, exceptions, clocks, constrained, sdc, power, gatesim, drc, lvs and rtl,
and failed one check::

  FAIL  crossings    5 of 6 items passed
        fail reset/rst_n: reg_rst_n to u_reg_reset.u_sync.first_stage: stage 1 of 2
        (u_reg_reset.u_sync.first_stage) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_3, u_reg_reset.u_sync.data_out

The wider spine moved the register reset's first stage to the end of chain
3's reg_clk part, where it drives the lockup latch; the stitching kept first
stages off a chain's tail only. The clock report showed lane 3's SRAM lead
at 0.596 ns, under the band of 0.6 to 0.8 ns: the trim took the largest
delay cells that kept the lead in the band (0.600 ns), and legalization took
4 ps more. The run was stopped there; ir, routing, mutants and record had
not run.

4 Run 22
========

Run 22 changes three things:

* The stitching keeps a first stage off the end of each part of a chain,
  the reg_clk part ahead of the lockup latch too.
* The SRAM clock trim tries every trim cell in each round and keeps the one
  that brings the lead nearest 0.7 ns; the clock report marks and counts the
  leads outside the band.
* The new chain order moved placement and routing, and the fix stage then
  ended at -0.175 ns on a path from ``u_regs.rbus_addr[2]`` through the
  register read decode into ``g_lane[7].u_tile.u_tracker.u_gate``, where a
  nand2b_2 took 1.018 ns on 0.267 pF and a nor2_2 1.248 ns on 0.136 pF,
  both the largest sizes of their functions. Setup repair, which sizes and
  buffers on estimated wires, read -0.091 ns for its own change and did not
  mend it. The fix stage now puts a buffer beside the driver of each stage
  of a late path that takes over 0.5 ns and has no larger size, delay cells
  left out, before the repair (``FIX_SLOW_STAGE``). On run 22's trial this
  took the fix stage from -0.175 to +0.145 ns.

Run 22's stage figures, slack at the slow corner as in the table of run 21:

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       -1.728    -52.5     +0.031    117,552 cells, 2,468,435 um², 59.2%;
                                              register read bus to lane 0's read register
Clock trees     -0.087    -0.21     +0.100    SRAM leads 0.640 to 0.752 ns when trimmed
Global route    -0.267    -3.11     +0.002    overflow 0 edges after the final route
Detailed route  -0.145    -1.13     -0.027    0 router violations
ECO             +0.018    0         +0.036
Fix             +0.150    0         +0.044    7 and then 1 slow stages buffered; 211, 7
                                              and 2 cells new or resized in three rounds;
                                              0 router violations; 3,399,202 um²
==============  ========  ========  ========  ==========================================

The clock report (``make clock_report``) reads at the slow corner: clk
arrives at 25,618 registers between 2.012 and 2.929 ns (mean 2.336 ns,
spread 0.917 ns), reg_clk at 72 registers between 0.741 and 0.777 ns; the
211 port registers of clk lie 0.109 ns before to 0.235 ns after the mean;
the SRAM clock pins lead their bank registers by 0.621 to 0.747 ns, none
outside the band. The eight chains hold 3,211 or 3,212 flops.

5 Run 22's sign-off
===================

The whole sign-off run took 60 minutes, from commit ``02be7d4`` (layout as
built by commit ``b7e7753``), and ended::

  SIGNOFF PASS dme_rp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  crossings    6 of 6 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  figures: setup_slack_ns=0.12741 hold_slack_ns=0.040289

The fix stage had read +0.150 ns, so sign-off read 0.023 ns less. The worst
setup path is the register write bus, from ``u_regs.rbus_wdata[12]`` to
``g_lane[0].u_tile.u_regs.channel[4]`` (+0.127 ns). Setup and hold slack by
mode and corner:

=====  ====================  ==========  =========
Mode   Corner                Setup (ns)  Hold (ns)
=====  ====================  ==========  =========
func   slow_1p08V_125C       +0.127      +0.135
func   typ_1p20V_25C         +1.231      +0.094
func   fast_1p32V_m40C       +1.729      +0.040
shift  slow_1p08V_125C       +5.101      +0.135
shift  typ_1p20V_25C         +5.551      +0.094
shift  fast_1p32V_m40C       +5.799      +0.040
=====  ====================  ==========  =========

The other figures of the run (``runs/signoff.csv``, written by this run's
``--record``): cell area 2,557,900 um², wire length 10.05 m on 1,066,282
vias, power 81.98 mW on the workload at the typical corner (clock
24.05 mW, leakage 0.033 mW, no glitches), static IR drop 0.74% on VDD
(8.85 mV) and 0.70% on VSS, fed at the strap ends on the north and south
edges, clock latency 2.33 ns, clock skew 1.07 ns, port skew 0.63 ns, clock
slew 120 ps at typical, coverage 98.3% of lines and 97.1% of branches,
mutants 27 of 30 and 18 of 20 caught. DRC ran 590 rules of the kit's deck,
without its extra rules and without density, with 0 violations; LVS compared
274,642 instances, 123,793 nets and 305 ports with 0 faults. DRC and LVS treat
the SRAMs as black boxes, and 676 of 79,856 compare points of the RTL check
rest on 20,000 random cycles, not on a proof.

``make ci`` from a clean checkout of ``02be7d4``, run on six threads beside
the sign-off run, passed 8 of 8 steps in 38 minutes and rebuilt the final DEF
bit for bit (MD5 ``d30fe661...``, as on eight threads). Its own checks read
utilization 59.2%, eight chains of 3,211 or 3,212 flops, router violations 0,
overflow 0 edges, scan shift through all eight chains (9,764 shifts), the
four-state reset check, and equivalence of the routed netlist with the RTL
proved; each self-test failed on its bad input as it must.

``make signoff`` from a clean checkout of ``78fad36``, which adds this run's
sign-off figures, rebuilt every result from the sources in 78 minutes with
the same final DEF (MD5 ``d30fe661...``), passed the own checks (the
equivalence proved) and ended ``SIGNOFF PASS dme_rp: 29 passed``, with the
record's 16 of 16 figures as above; the lock was not compared in that
checkout.

6 Open
======

* The spine's vertical routes stay near capacity: run 22's global-route
  stage routes clean, but a second full route of its saved database left 2
  edges and neighbouring settings 1 to 7, so a later change to the spine can
  bring overflow back, which CI would then fail.
* Placement with ideal clocks reads -2.310 ns on run 21 on the register read
  bus, which the clock tree (with the SRAM clock lead) and the repair behind
  it mend.
* The fix stage's extraction differs from sign-off's by up to 0.07 ns; the
  margin of 0.15 ns covers it on the layouts taken through sign-off.
