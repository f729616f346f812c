===========================================================
Runs 30 to 37: the DME/TACAN revision in the frozen outline
===========================================================

1 Netlist
=========

The DME/TACAN RTL adds a reference-group recognizer to every pair decoder, the
bearing correlator in the spine and the forwarding of the selected tile's
events. Synthesis gives 112,132 cells (28,149 registers, 3,012,384 um² with
the macros), against about 108,000 expected and the ``cells`` ceiling of
216,000. The correlator is 7,233 cells (1,234 flops) against the plan's
4,000: its ten 36-bit sums, six-entry input buffer and step sequencer are
larger than estimated. The recognizers are 209 cells each. The DME netlist
built from the same tree is identical byte for byte to the frozen one, and
its final DEF rebuilds bit for bit (MD5 ``ef7672d0...``), so the DME
revision's sign-off stands for its layout.

2 Runs 30 to 34
===============

Runs 30 to 34 were scratch builds that placed the new logic in the frozen
outline with the base's pins, macro placement and grid. Their figures are
listed in the following table (slow corner; hold is the worst of the stage).

===  ===========================================  ===========  =========  =========  ========  ===============
Run  Change                                       Utilization  Placed     GR WNS     Overflow  After fix
===  ===========================================  ===========  =========  =========  ========  ===============
30   correlator in the spine, south of engine     72.2%        -39.4 ns   not run    \-        \-
31   correlator over the east column top          65.9%        -2.433 ns  not run    \-        \-
32   reset muxes join their regions               65.0%        +0.274 ns  +0.329 ns  77        \-
33   tiles at 82%                                 64.7%        +0.274 ns  +0.252 ns  10        +0.151 ns
34   run 33's settings, final netlist             64.9%        +0.273 ns  +0.271 ns  18        -0.153 ns
===  ===========================================  ===========  =========  =========  ========  ===============

Run 30 put the correlator's region south of the engine. The spine widened to
453 um, which left the west stripes too narrow for their tiles at 78%
(84.5% in places). Legalization fell 6,354 sites short, the second slew
repair added 18,034 buffers and setup ended at -39.4 ns. Run 31 moved the
region over the top of the east macro column, which leaves the spine as the
base has it. Its placement missed by 2.433 ns on recovery into lane 2,
because the test-mode mux behind lane 2's reset synchronizer had no region
and was placed in the spine 300 um from its lane. From run 32 on, each such
mux joins the region of its synchronizer.

Run 32's final global route left 77 gcell edges over the adjusted capacity,
and 52 of the 61 congested places lay at the west column's channel mouths,
where the tile regions at 78% took the whole width of their stripes. At 82%
(run 33) the stripes are filled to 90% of their width, as in the base, and
10 edges remain, at the south-west corner of the correlator's region, where
about 390 nets cross: repair buffers and the tiles' event words, which are
ORed at the top level and meet at the correlator. Run 33 routed with 0 router
violations, +0.151 ns after the fix stage and hold +0.066 ns. The middle
spine carried 16.26 vertical routes per gcell edge, against 15.66 on run 28.

Run 34 took the final netlist with run 33's settings. The clock-tree stage
read -1.161 ns on ``log_data[4]``, which the repair at global route cleared,
and the fix stage ended at -0.153 ns, on lane 11's pulse timer and lane 1's
command clock gate.

3 Run 35 and the fix stage
==========================

Run 35 is run 34 built from the checkout, with the same figures at every
stage. Sign-off on its layout (``signoff run signoff/dme_rp_tacan.toml -j 8``,
stopped after the power check so that the next layout could be signed off)
passed lock, design, size, placement, bench, structure, grid, antenna, macros,
coverage, crossings, equiv, parasitics, corners, frozen, exceptions, clocks,
constrained, sdc and power, and failed two::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
        u_log.g_capture[1].word_q[47]$_DFF_PP0_/Q 315.9 fF (at most 300)
  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.12745 ns (at least 0),
        u_assoc.cmd_valid_q$_DFF_PP0_/Q to g_lane[1].u_bank.u_command_gate.u_cell/GATE;
        3 of 57922 endpoints miss, by 0.2516 ns in all

The fix stage had read -0.118 ns at its start, -0.029 ns after its first
round, -0.497 ns after its second and -0.153 ns at its end. Its path report
showed five ``sg13g2_buf_8`` in a row beside the engine's command nand2
(``_5547_``): each round had buffered that stage again, at the same place,
which added delay and no drive. The two log capture registers keep their size
in the macro channel, so their nets over the capacitance limit were left as
they were. Six rounds in place of three (attempt 1) ended at -0.157 ns.

The fix stage now buffers a slow stage only once, and the loads of a
capture register's long net, other than its scan neighbour, get a buffer
beside it (attempt 2, DME/TACAN settings only). On run 35's ECO database it
reads +0.002 ns after its first round and +0.001 ns at its end, with no pin
over a limit, and hold +0.030 ns. The DME fix stage with the changed script
gives the same DEF as before (MD5 ``ef7672d0...``).

===========================  ==============  ==============
Fix stage                    Run 35          Run 36
===========================  ==============  ==============
Setup, fix stage's reading   -0.153 ns       +0.001 ns
Pins over slew or load       2               0
Hold                         +0.031 ns       +0.030 ns
===========================  ==============  ==============

4 Run 36, signed off, and run 37
================================

Run 36 is the build from commit ``8abc6d7`` with the changed fix stage. The
whole sign-off run on it (``signoff run signoff/dme_rp_tacan.toml -j 8
--record``) passed every check that it finished but one::

  FAIL  slack        41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.036347 ns (at least 0),
        g_lane[0].u_tile.u_pair_decoder.g_bursts.u_burst_detect.aux_start[15]$_DFF_P_/Q
        to g_bearing.u_bearing.arrive_data[27]$_DFF_P_/D; 1 of 57922 endpoints miss

The run ended ``SIGNOFF FAIL dme_rp_tacan (not signed off): 29 passed;
failed: slack``. Among the checks that passed: frozen (pins, pin order and
outline equal to the base's final DEF), electrical 19 of 19, DRC, LVS (SRAMs
as black boxes), routing, antenna, IR drop 1.08% on VDD and 1.03% on VSS,
power 88.4 mW, clock slew 129 ps at typical, gate simulation 24 of 24,
coverage, and mutants 28 of 30 and 18 of 20. ``flow/check_current.py`` on
its currents reads a worst ratio of 0.49 (Metal1 rail of VSS), and
``flow/compare_abstracts.py`` finds the two revisions' LEF abstracts equal.

The failing path carries one bit of lane 0's event word across the die to the
correlator over the east column. The group start register (``sg13g2_sdfrbpq_1``,
0.89 ns on 143 fF) drives two ``sg13g2_inv_1`` that setup repair had put on
the wire, at 1.24 and 1.65 ns, and the fix stage read this path just inside
its margin, so its slow-stage rule passed over both: a driver that has a
larger size was left to setup repair, which did not size it. Run 37 (attempt
3) lets the fix stage give such a stage its larger size. It sized both
inverters and three other slow stages, and read +0.005 ns with no pin over a
limit. Sign-off's timing groups on run 37's DEF (``--only
parasitics,corners,slack,electrical``, in a copy of the checkout with run
37's final DEF) read::

  PASS  parasitics   3 of 3 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        42 of 42 items passed
  figures: period_ns=6.25 setup_slack_ns=0.030414 hold_slack_ns=0.037391

Run 37 was a scratch build of the fix stage on run 36's ECO database, and
its settings are committed. The whole sign-off run on it, and its own checks
(routed database, scan shift, four-state reset), were not run.

5 Open
======

* A whole sign-off run on run 37's layout, built from the checkout.
* The final global route leaves 18 gcell edges over the adjusted capacity at
  the south-west corner of the correlator's region, where the tiles' event
  words, ORed at the top level without a register at each tile, meet. A
  registered chain along each tile stripe, as the plan first drew it, would
  take 13 words of 34 bits down to two; it costs about 440 flops.
* The own equivalence job of the routed netlist against the RTL ran out of
  its 900 s budget with every compare point undecided (run 35), although the
  DME netlist proves in about 100 s. Sign-off's equivalence check passes.
* The correlator is 7,233 cells against the plan's 4,000, and the revision
  112,132 cells against about 108,000.

Run 38, the release build (record ``r38_release.rst``), made the whole
sign-off run of the first item from the checkout, and the own equivalence job
of the third item proves after it, with the RTL's unknown values taken as
don't care.
