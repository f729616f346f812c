=====================================================
Run 14: Frozen Outline
=====================================================

1 Run
=====

Run 14 took the RTL of run 13 through the whole flow on the outline frozen at
RTL freeze (core 2,583.36 x 1,939.14 um), with the fixes that run 13 called
for: a buffer at every data port ahead of timing-driven placement, the
capture registers kept in front of their SRAM pins, the spine regions at 68%
density, the Metal3 global-route adjustment at 0.15, leaf clock buffers
upsized where the slow-corner slew exceeded 0.18 ns, one delay cell ahead of
each scan chain head, and repair rounds on the routed database that time late
data as sign-off reads it. The flow took 27 minutes on eight threads up to
the ECO stage, and the ECO stage 17 minutes. Sign-off's slack, clocks and
electrical checks then ran on the final DEF with ``signoff run --only``.

2 Result
========

The stage figures are listed in the following table. Slack is at the slow
corner, by placement estimates up to the tree, by global routes at global
route, and by the router's own extraction after routing.

==============  ========  ========  ========  ====================================
Stage           WNS (ns)  TNS (ns)  Hold      Other
==============  ========  ========  ========  ====================================
Placement       +0.274    0         +0.001    116,679 cells, 2,462,652 um², 59.1%
Clock trees     +0.086    0         +0.098
Global route    +0.320    0         \-        56 to 72 edges over the adjusted
                                              capacity by one track, with free
                                              tracks left on each
Detailed route  +0.235    \-        +0.048    0 router violations
ECO             -3.40     \-        +0.003    timed with sign-off's reading at a
                                              share of 1.15 on late data
==============  ========  ========  ========  ====================================

Sign-off read the final DEF as follows (``--only slack,clocks,electrical``):

* Setup, func, slow: -0.524 ns on 15 endpoints, from
  ``u_report_arb.report_take[7]`` to ``u_report_arb.entry[2][38]``.
* Hold, shift: -0.010 ns slow, -0.036 ns typical, -0.056 ns fast, from
  ``scan_in[2]`` to a pair decoder register of lane 6 (its SCD pin).
* Capacitance: every pin within its limit, the SRAM outputs included.
* Slew: 79 pins over their limit; the worst is the scan enable pin of a log
  capture register, 3.23 ns.
* Port buffers: 18 ports meet logic without a buffer.

The clocks check's result of this run was not read, and no full sign-off
run of this layout is recorded.

3 Diagnosis and fixes
=====================

* ECO timing. At the default share for a design with clock gates (1.15) the
  ECO stage read -3.40 ns where sign-off read -0.52 ns, and ten rounds of
  repair gained nothing. The share is now given as 1.02: 1.01 is a quiet
  stage as sign-off reads it, and 1% is kept in hand.
* Hold in shift. One delay cell was not enough; each chain head now gets
  two, placed beside it and behind the port buffer.
* Port buffers. The delay cell had been put between the scan input and its
  port buffer. The ports that ``buffer_ports`` leaves out (the test ports,
  which case analysis holds, the reset and the scan outputs) now get one
  buffer each at the port, ahead of timing-driven placement.
* Scan enable slew. Under the functional case analysis the nets of
  ``scan_en`` and ``test_mode`` carry no slew, so slew repair left them
  alone: at this placement 6,510 scan enable pins had over 0.5 ns. Repair
  of slew and load now frees those two ports for its run, at placement and
  ahead of the clock tree.
