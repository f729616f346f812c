=====================================================
Run 15: Test Port Trees and the First Full Sign-off
=====================================================

1 Run
=====

Run 15 took the RTL of run 13 through the whole flow on the frozen outline,
with the fixes that run 14 called for: a buffer at each port that
``buffer_ports`` leaves out (ten ports: the test ports, the reset and the
scan outputs), slew and load repair with the test ports freed from case
analysis, so that ``scan_en`` and ``test_mode`` get real buffer trees, two
delay cells beside each scan chain head behind its port buffer, and the ECO
stage timed at a share of 1.02 on late data. The flow took about 20 minutes
on eight threads from synthesis to GDS. The whole sign-off run,
``signoff run signoff/dme_rp.toml -j 8 --record``, then took 62 minutes.

The first placement of this run left the new buffers outside the regions,
because repair buffers join no region. With 4,900 more of them in the gaps
between the regions, a reset path from the south reset synchronizer strung
50 buffers over the south half of the die and missed recovery by 3.0 ns.
A buffer or inverter whose loads all lie in one region now joins that region,
from the leaves of a tree up; that placement had 116,684 cells in place of
121,553, and the run below is the one with that change.

2 Stage figures
===============

Slack is at the slow corner, by placement estimates up to the tree, by
global routes at global route, by the router's own extraction at detailed
route, and by the router's reading of sign-off (share 1.02, coupling) in the
ECO stage.

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       -1.396    -109.3    +0.011    116,684 cells, 2,465,623 um², 59.2%;
                                              recovery into a lane 5 capture register
                                              behind a chain of repair buffers
Clock trees     +0.174    0         +0.100    design area 3,394,973 um²
Global route    +0.508    0         +0.098    11 gcell edges over the adjusted capacity
                                              by one track, each with free tracks
Detailed route  +0.207    \-        +0.016    0 router violations
ECO             -0.809    -85.6     +0.026    0 router violations; 3,443,140 um²
==============  ========  ========  ========  ==========================================

The SRAM clock pins lead their bank registers by 0.606 to 0.796 ns at the
slow corner (the clock tree stage's log).

3 Sign-off
==========

Sign-off ended ``SIGNOFF FAIL``: 27 checks passed, and drc and slack failed.
The lines that failed::

  FAIL  slack   setup/func/slow_1p08V_125C: -0.21439 ns, u_regs.rbus_addr[2]$_DFFE_PP_/Q
                to g_lane[0].u_tile.u_regs.read_q[1]$_DFF_PP0_/D; 2 of 52926 endpoints miss
                hold/shift/fast_1p32V_m40C: -0.009342 ns, scan_in[1] to
                g_lane[6].u_tile.u_edge_timer.history[98]$_DFF_P_/SCD; 1 of 52906 endpoints miss
  FAIL  drc     rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions
                (different net) is 1.8 um' at (2386.72, 1098.81), (220.64, 1098.81),
                (220.64, 456.21) and 1 more

Among the checks that passed: electrical (19 of 19: slew, capacitance,
fanout and a buffer at every port), clocks (16 of 16; clock slew 114 ps at
typical), lvs (10 of 10), routing (6 of 6), power (82.3 mW on the workload),
ir (0.72%, 8.6 mV, fed at the 68 strap ends), equiv, gatesim (18 of 18),
coverage, mutants, crossings and structure. The kit's extra DRC rules and
density were not run (``[decks] extra_rules = false``), and the SRAMs are
black boxes to drc and lvs.

The own checks on the same layout: utilization 59.2% and eight chains of
3,211 or 3,212 flops (``make check``), its self-test failing as it must on a
target 10 points off, the routed-database check and its self-test, scan
shift through all eight chains and the reset check with no unknown control
output, both self-tests failing on their broken copies, and equivalence of
the routed netlist with the RTL proved.

4 Diagnosis and fixes
=====================

* Setup. Both endpoints lie on the register read bus from the north spine
  to lane 0, the farthest lane: a buffer of drive 4 takes 0.73 ns on 198 fF
  of wire there. The ECO stage read -0.81 ns on these paths and its rounds
  were undone for losing total slack elsewhere. A fix stage on the routed
  database now sizes cells on the failing paths without new buffers or
  moves, and routes only the touched nets again.
* Shift hold. The scan input's path missed by 9 ps with two delay cells; the
  fix stage adds one more beside each chain head.
* NW.b1. The four markers lie on the pin edges of four flipped SRAMs, where
  a row of tie cells stood 2.18 um from the macro. The rows above and below
  each macro now keep 4 um off, one row more.
* Global route. Against the raw track count no edge overflows; against the
  adjusted count (Metal2 0.35, Metal3 0.15), 11 edges in the spine are over
  by one track after repair and antenna diodes. This stays open.
