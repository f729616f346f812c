=====================================================================
Runs 23 to 29: Regions at Legalization, and the Middle of the Spine
=====================================================================

1 Runs
======

Runs 23 to 29 start from run 22's synthesized netlist (the RTL is
unchanged) and take the layout from the floorplan to the fix stage in
scratch builds, about ten minutes a run on seven threads, so that each idea
was judged at placement and global route before the next. Run 23 mends the
placement's loss of the register read bus repair (section 2). Runs 24 to 29
go after the global-route overflow that run 23 brought back (section 3).
Run 28's settings were taken, and the layout of record was built again from
synthesis with them (section 4).

2 Placement: legalization undid the repair
==========================================

Run 22's placement read -1.728 ns with ideal clocks, on 99 paths from
``u_regs.rbus_addr`` into the lanes' read registers, while its own setup
repair had ended at +0.271 ns. The worst path ran from the north spine to
lane 0 at the south edge and back again: a nor2_1 at y = 1,773 um drove a
load-slew buffer at y = 945 um, 2.2 ns of slew. A count of the cells that
each legalization in the stage moved by over 100 um showed the cause:

=========================================  ===========  ===============
Legalization in the placement stage        Cells moved  Largest move
                                           over 100 um
=========================================  ===========  ===============
After the first slew repair                654          1,615 um
After setup repair                         5,490        1,963 um
After the second slew repair and sizing    721          1,942 um
=========================================  ===========  ===============

Repair cells belonged to no region, or to the region of the unit whose net
they served, wherever the repair had put them. Legalization pulled a
region's cells back into it and pushed other cells out of every region, so a
buffer placed halfway along a long wire ended up at one of its ends. The
moves also raised the placed wire length by 23% in one step.

Each legalization is now preceded by ``join_regions``, which gives every
movable cell the region where it stands, and takes a cell that stands
between regions out of its group. With it no legalization of the stage moved
a cell by more than 132 um (41 um after setup repair), the placed wire
length rose by 1 to 2% a step, and placement with ideal clocks reads
+0.274 ns, TNS 0, at 58.9% utilization.

The clock-tree stage's slew repair and setup repair place buffers in the
macro channels, which placement keeps closed. Run 23's first try left them
there, and their nets to lane 5's corner over the west column climbed round
lane 6's macro along the die edge, where the final global route left two
gcell edges over the adjusted capacity. Those cells now move to the channel
mouth after each of the two repairs (ties and the SRAM hold cells stay),
which ended the edge overflow (run 23 in the table below).

3 Global route: the middle of the spine
========================================

Run 23 ended global routing with 1 gcell edge over the adjusted capacity,
in the middle spine. Five more runs followed, each judged on the final global
route of its stage; demand is the mean count of vertical route guides
(Metal2 and Metal4) across each horizontal gcell edge of the middle spine
region, from ``flow/route_demand.py``, and the router's own figure is the
share of the die above what detailed routing can fill:

===  ====================================  =========  ==========  =====  ========  =====
Run  Change                                Overflow   Demand      Full   Above     GR
                                           (edges)    (mean)      edges  100%      WNS
===  ====================================  =========  ==========  =====  ========  =====
22   spine 56%                             0          18.24       1,464  3.2%      -0.267
23   regions by place, channels cleared    1          17.65       1,113  2.3%      +0.504
24   spine 50%, two grid via columns       2          17.18       1,310  2.8%      +0.449
25   spine 45%, two grid via columns       1          16.19       827    2.3%      +0.199
26   run 24 at 56%, arbiter in middle      2          17.53       1,238  2.6%      +0.315
27   run 24, arbiter in middle             0          16.18       494    0.8%      -0.096
28   run 27, time base in middle           0          15.84       361    0.8%      +0.440
29   run 28 at 56%                         0          16.96       851    1.7%      +0.150 fix
===  ====================================  =========  ==========  =====  ========  =====

Full edges carry 21 routes or more (of about 22 to 23 away from a strap);
the demand box follows the spine's width, so it holds more edges at lower
densities. Run 29's last column is its fix-stage slack.

A wider spine alone (runs 24 and 25) lowered the demand by 3% and 8% for
12% and 24% more width, and left the overflow to the draw of the router's
last passes. The nets across y = 1,000 um in run 24's spine showed why:
of 1,060, about 500 were the engine's own, about 240 the report buses of the
upper lanes on their way to the arbiter in the south spine, and 117 the
register read return to the global registers in the north. With the report
arbiter in the middle region beside the engine (run 27), those buses end
where they enter the spine, and the share of the die above 100% fell from
2.6% to 0.8%.

The via stacks from the Metal1 rails to the TopMetal1 straps blocked about
ten of the 22 vertical tracks of each gcell under a strap. With two via
columns per stack in place of the default, Metal2 gains 3.8% and Metal4 3.5%
of global-routing capacity. Fresh global routes of run 23's database with
the grid rebuilt gave:

=====================  ============================  =========
Via columns a stack    Metal2 / Metal4 capacity      Overflow
=====================  ============================  =========
Default (run 23)       692,136 / 1,067,903           3
1                      729,767 / 1,120,551           1
2                      718,408 / 1,105,401           0
3                      714,721 / 1,098,027           2
=====================  ============================  =========

Two columns were taken, which keeps two cuts on each via layer for the
current; run 28's sign-off IR drop is in section 5.

Run 27 met the routing but its fix stage ended at -0.295 ns, on the time
base's counter: its carry chain ran from x = 1,031 to 1,920 um. The time
base belonged to no region, and with ``join_regions`` its cells, and the
cells that setup repair rebuilt in its cones, joined whichever tile region
the placer had put them in. Run 28 puts the time base in the middle region
as well; its fix stage ends at +0.184 ns.

4 Run 28
========

Run 28 is the flow of record: regions at each legalization, channels
cleared after the clock tree stage's repairs, the report arbiter and the
time base in the middle spine region, the spine at 50% density and two via
columns per grid stack. Its stage figures, slack at the slow corner as in the
earlier records:

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       +0.274    0         +0.001    59.1%
Clock trees     +0.204    0         +0.100
Global route    +0.440    0         +0.013    overflow 0 edges; 0.8% of the die above 100%
Detailed route  +0.305    0         +0.038    0 router violations
ECO             +0.305    0         +0.038
Fix             +0.184    0         +0.053    56 cells new or resized; 0 router violations
==============  ========  ========  ========  ==========================================

5 Sign-off
==========

The whole sign-off run took 48 minutes on the layout built by commit
``4525ea6`` and ended::

  SIGNOFF PASS dme_rp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  slack        42 of 42 items passed
  PASS  ir           2 of 2 items passed
  figures: setup_slack_ns=0.27742 hold_slack_ns=0.055908

The fix stage had read +0.184 ns, so sign-off read 0.093 ns more. The worst
setup path is inside the report arbiter, from ``report_take[1]`` to
``entry[0][20]`` (+0.277 ns); the register read bus, which bound runs 16 to
22, is not among the three worst. Setup and hold slack by mode and
corner:

=====  ====================  ==========  =========
Mode   Corner                Setup (ns)  Hold (ns)
=====  ====================  ==========  =========
func   slow_1p08V_125C       +0.277      +0.071
func   typ_1p20V_25C         +1.381      +0.083
func   fast_1p32V_m40C       +1.866      +0.056
shift  slow_1p08V_125C       +5.156      +0.071
shift  typ_1p20V_25C         +5.570      +0.083
shift  fast_1p32V_m40C       +5.816      +0.056
=====  ====================  ==========  =========

The other figures of the run (``runs/signoff.csv``, written by its
``--record``): cell area 2,583,671 um², wire length 9.89 m on 1,077,336 vias
(10.05 m on run 22), power 78.41 mW on the workload at the typical corner
(clock 21.04 mW, leakage 0.034 mW, no glitches), static IR drop 0.72% on VDD
(8.63 mV) and 0.85% on VSS (10.2 mV) with the two-column via stacks, clock
latency 2.30 ns, clock skew 0.94 ns, port skew 0.20 ns in func at the slow
corner (0.55 ns in shift), clock slew 111 ps at typical, coverage 98.3% of
lines and 97.1% of branches, mutants 27 of 30 and 18 of 20 caught. DRC ran
590 rules of the kit's deck, without its extra rules and without density,
with 0 violations; LVS compared 277,676 instances, 127,526 nets and 305 ports
with 0 faults. DRC and LVS treat the SRAMs as black boxes, and 697 of
79,856 compare points of the RTL check rest on 20,000 random cycles, not on a
proof.

The clock report (``make clock_report``) reads at the slow corner: clk
arrives at 25,618 registers between 1.948 and 2.886 ns (mean 2.320 ns),
reg_clk at 72 registers between 0.595 and 0.616 ns; the 211 port registers
of clk lie 0.226 ns before to 0.049 ns after the mean; the SRAM clock pins
lead their bank registers by 0.627 to 0.755 ns, none outside the band.

``make ci`` from a clean checkout of ``4525ea6``, on six threads beside the
sign-off run, passed 8 of 8 steps in 29 minutes and rebuilt the final DEF
bit for bit (MD5 ``ef7672d0...``, as on eight threads). Its own
checks read utilization 59.1%, eight chains of 3,211 or 3,212 flops, router
violations 0, overflow 0 edges, placed and routed slack met with no open
item, scan shift through all eight chains, the four-state reset check, and
equivalence of the routed netlist with the RTL proved; each self-test
failed on its bad input as it must.

``make signoff`` from a clean checkout of ``4525ea6`` rebuilt the same DEF
(MD5 ``ef7672d0...``), passed the own checks, and ended::

  SIGNOFF FAIL dme_rp (not signed off): 28 passed; failed: record
  fail power_mw: 78.412, recorded as 81.982 (within 1.64)
  fail setup_slack_ns: 0.27742, recorded as 0.12741 (within 0.125)

That checkout's ``runs/signoff.csv`` still held run 22's figures, which the
next commit replaced with run 28's. ``make signoff`` from a clean checkout of
``f64189f``, which holds run 28's figures, rebuilt the same DEF (MD5
``ef7672d0...``), passed the own checks (scan shift, four-state reset,
floorplan, routed, overflow and equivalence, each self-test failing on its bad
input) and ended::

  SIGNOFF PASS dme_rp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

6 Open
======

* The spine stays the tightest part of the die. Run 28 routes with no edge
  over the adjusted capacity and 0.8% of the die above what detailed routing
  can fill, but runs 23 to 26 show that one or two edges can come back with
  the draw of the router's last passes when the spine is changed.
* The fix stage read 0.093 ns less setup slack than sign-off on run 28; on
  runs 17 to 22 the difference was up to 0.07 ns the other way, which the
  stage's margin of 0.15 ns covers.
* The report arbiter's reset comes from the south synchronizer and the time
  base's from the north one, both outside the middle region where the units
  now stand (design review R16); their recovery slack is met with over
  0.6 ns in hand.
