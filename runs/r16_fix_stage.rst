=====================================================
Run 16: Fix Stage and the Whole Sign-off
=====================================================

1 Run
=====

Run 16 took the frozen RTL from synthesis to GDS with the changes that run
15's sign-off called for: the rows above and below each SRAM keep 4 um off
its edge (one row more), and a scripted fix stage follows the ECO stage on
the routed database. The fix stage adds one delay cell beside each scan
chain head, sizes cells on the failing paths without new buffers or cell
moves, keeps every unchanged cell in place, routes only the touched nets
again, refills, runs the router's checker and writes the final DEF and
netlist. The flow took about 20 minutes on eight threads. The whole sign-off
run, ``signoff run signoff/dme_rp.toml -j 8 --record``, made from commit
``c44d074`` with the feed points of this layout, took 56 minutes; the own
checks ran beside it.

2 Stage figures
===============

Slack is at the slow corner, by placement estimates up to the tree, by
global routes at global route, by the router's own extraction at detailed
route, and by the router's reading of sign-off (share 1.02, coupling) in the
ECO and fix stages.

==============  ========  ========  ========  ==========================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ==========================================
Placement       -0.750    -14.3     +0.001    118,226 cells, 2,475,159 um², 59.4%;
                                              register read bus to lane 3
Clock trees     +0.160    0         +0.100    design area 3,374,138 um²
Global route    +0.138    0         +0.093    3 gcell edges over the adjusted capacity
                                              by one track, each with free tracks
Detailed route  -0.007    -0.008    +0.025    0 router violations
ECO             -1.386    -328.0    +0.015    two repair rounds kept, two undone
Fix             -0.570    -24.1     +0.019    2,779 cells new or resized, 6,072 nets
                                              routed again; 0 router violations;
                                              3,401,229 um²
==============  ========  ========  ========  ==========================================

The clock report (``make clock_report``) reads at the slow corner: clk
arrives at 25,618 registers between 1.929 and 2.866 ns (mean 2.257 ns,
spread 0.937 ns), reg_clk at 72 registers between 0.565 and 0.584 ns; the
211 port registers of clk lie 0.306 ns before to 0.090 ns after the mean;
the SRAM clock pins lead their bank registers by 0.610 to 0.787 ns.

3 Sign-off
==========

Sign-off ended ``SIGNOFF FAIL dme_rp (not signed off): 28 passed; failed:
slack``; ``signoff/pending`` was still empty then, and lists the item since.
The whole run was made again from commit ``f5708b1``, with the pending list
in place and without ``--record``, in 53 minutes. It ended ``SIGNOFF OPEN
dme_rp (not signed off): 29 passed; open: slack``, with the same slack, and
its record check passed (16 of 16 figures within 2% of ``runs/signoff.csv``).

The one check that failed::

  FAIL  slack  41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.25944 ns (at least 0),
        u_regs.rbus_addr[5]$_DFFE_PP_/Q to g_lane[8].u_tile.u_regs.read_q[15]$_DFF_PP0_/D;
        17 of 52926 endpoints miss, by 2.171 ns in all

The worst failing paths run from the spine to the lanes: the register read
bus to lane 8 (-0.259 ns), the report arbiter's take strobe to lane 5's
tracker (-0.253 ns) and the log flush setting into the log (-0.174 ns). Hold
passes at every corner in both modes, the shift-mode miss of run 15 included.

The other checks passed, among them::

  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed   (extra rules and density not run;
                                            SRAMs are black boxes)
  PASS  lvs          10 of 10 items passed (SRAMs are black boxes)
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed   (static, fed at the 68 strap ends)
  PASS  power        4 of 4 items passed   (workload activity, no glitches)
  PASS  gatesim      18 of 18 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed   (697 of 79,856 compare points rest
                                            on 20,000 random cycles)

Figures of this run (``runs/signoff.csv``): cell area 2,559,900 um², wire
length 9.96 m, power 79.16 mW (clock 21.34 mW, leakage 0.033 mW), static IR
drop 0.72% (8.6 mV), setup slack -0.259 ns (func, slow), hold slack
+0.029 ns (func and shift, fast), clock latency 2.37 ns, clock skew 1.20 ns,
port skew 0.80 ns, clock slew 115 ps at typical. By mode and corner, setup
and hold slack read as follows.

=====  ====================  ==========  =========
Mode   Corner                Setup (ns)  Hold (ns)
=====  ====================  ==========  =========
func   slow_1p08V_125C       -0.259      +0.036
func   typ_1p20V_25C         +1.278      +0.061
func   fast_1p32V_m40C       +1.749      +0.029
shift  slow_1p08V_125C       +5.164      +0.036
shift  typ_1p20V_25C         +5.575      +0.061
shift  fast_1p32V_m40C       +5.818      +0.029
=====  ====================  ==========  =========

The own checks on the same layout: utilization 59.4% and eight chains of
3,211 or 3,212 flops (``make check``), its self-test failing as it must on a
target 10 points off, the routed-database check and its self-test (each of
the four planted faults found), scan shift through all eight chains (9,764
shifts) and the reset check with no unknown control output, both self-tests
failing on their broken copies, and equivalence of the routed netlist with
the RTL proved.

4 Diagnosis
===========

* Setup. The misses are wires from the spine to the far lanes, on which the
  router's reading of sign-off is pessimistic (-0.57 ns read against
  -0.26 ns), so its repair rounds spend their gains on paths that sign-off
  passes and stop where a round loses in total slack. The read bus is a
  one-cycle broadcast to all 13 lanes in the frozen RTL; a second cycle for
  it would need an RTL change with its reason, or a multicycle constraint
  with a proof, and neither was made.
* NW.b1. The extra row of halo above and below each SRAM cleared all four
  markers of run 15.
* Shift hold. The third delay cell at each chain head cleared run 15's
  9 ps miss.
