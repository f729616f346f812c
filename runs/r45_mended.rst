=====================================================
Runs 45 to 49: report stream and pulse time mended
=====================================================

1 Cause and fix
===============

Two faults of the RTL affected both revisions.

The report stream kept a buffer of three records between its round robin and
its output register, and kept taking held reports into it while
``rpt_valid`` waited for ``rpt_ready``. A record in that buffer was neither
replaced by a newer report nor dropped by a restart, and it left in the order
in which it was taken (interface specification, sections 5.8, 5.10 and 9).
The buffer is gone. A report is taken only when the output register is free
or taken in that cycle, and it lands there at the edge that clears it at its
tracker or the correlator.

The edge timer formed a pulse's time from the time of the sample that ends
the pulse, less 64 units for each sample back to the crossing sample j. A
sync between sample j and the ending sample therefore timed the pulse on the
new base, where section 5.3 takes T_j, the time of sample j at the pins. The
time base now keeps the old base's time at the last zero of T (a sync, or 0
after a wrap) and drives it to every tile. When the ending sample's time is
below 32 * (1 + back), sample j came before that zero, and the edge timer
adds that time back. Only the last zero is kept.

The testbench has three new cases, ``report_stall``, ``bearing_stall`` and
``sync_straddle`` (test plan, section 3). On the RTL before the fix they
failed in both revisions::

  BENCH FAIL report 43 of station 12 is 1c400d1231407801, expected 1c400d3a41407800 (test report_stall, cycle 34207)
  BENCH FAIL report 3500008000000000 leaves the stall out of order, expected 19400cd1813a8000 next (test bearing_stall, cycle 61883)
  BENCH FAIL read of 124 (action 2) gave 00000000, expected 00000001 under mask ffffffff (test sync_straddle, cycle 7843)

With the fix, both benches pass (runs 48 and 49).

2 Runs 45 to 47: layouts of the fix
===================================

Runs 45 to 47 are builds of both revisions from synthesis to the fix stage
in a working tree, at the pinned eight threads. Their figures are listed in
the following table; slack is at the slow corner, placement with ideal
clocks.

===  ==========================================  =========  ==============  ==============  ==============
Run  Change                                      Revision   Placement hold  Fix stage       Overflow
===  ==========================================  =========  ==============  ==============  ==============
45   offset through a south spine register       DME        +0.001 ns       +0.158, +0.044  3 edges
45                                               DME/TACAN  +0.006 ns       +0.161, +0.048  1 edge
46   run 45 with the spine at 47.6%              DME        -0.097 ns       +0.150, +0.070  2 edges
46                                               DME/TACAN  +0.001 ns       -0.087, +0.057  1 edge
47   offset straight from the time base          DME        +0.001 ns       +0.165, +0.054  0
47                                               DME/TACAN  -0.127 ns       +0.151, +0.051  0
===  ==========================================  =========  ==============  ==============  ==============

In run 45 the offset reached the tiles through a register beside the sample
bus in the south spine, so its 32 wires ran from the time base in the middle
of the spine down to the south region and back up past every tile. The final
global route left 3 and 1 gcell edges over capacity, at the middle region's
east corner in DME/TACAN, on the spine's vertical layers. The DME spine had
also lost 5% of its width (325.9 um against 343.4 um), because the report
stream's buffer took 4.8% of the spine's cells with it and the width follows
the spine's cell area. Run 46 lowered the spine's density to 47.6% to give
the width back; the overflow moved (2 and 1 edges) and DME/TACAN lost its
setup slack, so the setting went back to 50%. Run 46's total negative
slack was not kept, because run 47 was built in the same folder. Run 47 drives the offset from
the time base's own register to the tiles, which removes the run down to
the south region, and left no overflow in either revision. Sign-off slack
on run 47's final DEFs (``signoff run --only slack,electrical,clocks``) was
+0.083 ns and +0.055 ns (DME) and +0.138 ns and +0.052 ns (DME/TACAN).

The DME/TACAN placement's hold with ideal clocks reads -0.127 ns in run 47,
from lane 1's bank mask register through one ``sg13g2_buf_1`` to its SRAM's
``A_BM[31]``: an arrival of 0.644 ns against the SRAM's 0.721 ns library hold
and 0.050 ns of uncertainty. ``signoff/pending`` lists it with that figure.

3 Run 48: release build
=======================

Run 48 is the release build of commit ``801715b``. It began in a clean
checkout of commit ``5d33124`` with an empty build folder and the locked
limits beside it, where the layouts were made (``make DESIGN=<revision>
BUILD=build/<revision> fix gds picture power_sources handoff`` for both,
side by side). Their final DEFs equal run 47's bit for bit. Because setup
slack, power, wire length and cell counts had moved, ``signoff run --only
design,bench,size,slack,power,routing,exceptions,constrained,placement
--record`` wrote the sign-off figures of each revision into
``runs/signoff.csv``, which commit ``0bd84e4`` holds. A first ``make
signoff`` at that commit was stopped during the DME own checks, before any
sign-off run, because the scan check still expected release 1.1's chain
lengths. The checkout then moved to ``801715b``, which adds the chain
lengths (DME 3,192 or 3,193 flops, DME/TACAN 3,562 or 3,563). The DME stamps
redid nothing; the DME/TACAN configuration file holds its lengths, so its
stages ran again and gave the same final DEF. ``make signoff
SIGNOFF_JOBS=14`` and ``make release SIGNOFF_JOBS=14`` followed.

``make signoff`` ran the own checks of each revision before its whole
sign-off run. All passed, and each self-test failed on its broken input, as
it must. The results are listed in the following table.

=====================================  ==============================  ==============================
Check                                  DME                             DME/TACAN
=====================================  ==============================  ==============================
``check``, ``check_selftest``          pass, utilization 59.4%         pass, utilization 65.9%
``check_routed`` and its self-test     pass; every planted fault       pass; every planted fault
                                       found                           found
``check_overflow`` and its self-test   0 edges; 0 wrong                0 edges; 0 wrong
``equiv``                              proved                          proved
``check_handoff_sdc``, self-test       0 failures; 0 wrong             0 failures; 0 wrong
``scan_shift``                         8 chains pass                   8 chains pass
``reset_x``                            no control output unknown       no control output unknown
``check_current``                      worst ratio 0.4305 (Metal1,     worst ratio 0.6593 (Metal1,
                                       VDD)                            VSS)
=====================================  ==============================  ==============================

``make compare_abstracts`` found the same outline, pins and obstructions in
both LEF abstracts. The whole sign-off runs ended::

  SIGNOFF PASS dme_rp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check passed with 16 of 16 items in both revisions. The
release runs (``make release``) ended::

  SIGNOFF PASS dme_rp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The main figures of the whole runs are listed in the following table.

=========================================  ==================  ==================
Figure                                     DME                 DME/TACAN
=========================================  ==================  ==================
Setup slack, func, slow corner             +0.083 ns           +0.138 ns
Hold slack, worst corner and mode          +0.055 ns           +0.052 ns
Clock slew at typical                      105 ps              120 ps
Static IR drop, VDD and VSS                0.99%, 0.65%        1.08%, 1.10%
Power on the workload                      79.6 mW             82.3 mW
Wire length                                10.37 m             9.55 m
Mutants, all and control                   26 of 30, 18 of 20  28 of 30, 18 of 20
Lines and branches covered                 98.6% and 97.5%     98.1% and 97.1%
Gate simulation                            20 of 20            24 of 24
Bench time, all runs                       51 s                139 s
=========================================  ==================  ==================

The worst setup path of DME/TACAN at the slow corner runs from the
association engine's command station register to lane 12's bank command
clock gate. That of DME runs from the time base's phase register to lane
6's bank command clock gate. The DME mutation check passed at its bar (26 of 30
against 85%); its survivors are those of the test plan's table, with the
lane 12 reset synchronizer's first stage drawn this time. The ``rtl`` check
rests 607 of 79,397 compare points (DME) and 574 of 88,286 (DME/TACAN) on
20,000 random cycles.

The hand-off SDC read-back gave the figures in the following table (ns).

=========  =====  ======  ============  ==============  ===========  =============  ======
Revision   Mode   Corner  Setup source  Setup hand-off  Hold source  Hold hand-off  Offset
=========  =====  ======  ============  ==============  ===========  =============  ======
DME        func   slow    0.1142        0.1136          0.1327       0.1327         0.0007
DME        func   fast    1.6582        1.6587          0.0539       0.0539         0.0030
DME        shift  slow    5.1433        5.1433          0.1327       0.1327         0.0007
DME        shift  fast    5.8122        5.8122          0.0539       0.0539         0.0030
DME/TACAN  func   slow    0.1502        0.1502          0.1358       0.1358         0.0004
DME/TACAN  func   fast    1.7482        1.7485          0.0510       0.0510         0.0004
DME/TACAN  shift  slow    5.1287        5.1287          0.1358       0.1358         0.0004
DME/TACAN  shift  fast    5.8098        5.8098          0.0510       0.0510         0.0004
=========  =====  ======  ============  ==============  ===========  =============  ======

4 Run 49: CI of commit 801715b
==============================

Run 49 is ``make ci`` of commit ``801715b`` through ``.ci/run`` with an
empty ``HOME``, in a clean checkout with an empty build folder, both
revisions side by side at seven threads each. It ran beside run 48's whole
sign-off runs, took 38 minutes and ended::

  ci dme_rp: 9 passed, 0 failed
  ci dme_rp_tacan: 9 passed, 0 failed

Its final DEFs have the MD5s of run 48's, so the flow gives the same layout
at seven threads as at eight. Its slack steps read the figures in the
following table.

==========  ==============  ==============  ==================  ==================
Revision    Placement       Fix stage       Shift, slow corner  Shift, fast corner
==========  ==============  ==============  ==================  ==================
DME         +0.274, +0.001  +0.165, +0.054  +5.143, +0.132      +5.812, +0.054
DME/TACAN   +0.274, -0.127  +0.151, +0.051  +5.129, +0.136      +5.810, +0.051
==========  ==============  ==============  ==================  ==================

Each pair is setup and hold slack in ns. The DME/TACAN placement hold is
read as open, since ``signoff/pending`` lists it. The new shift step's
self-test times the fix stage's database with the scan inputs changing 5 ns
before the clock edge, which must fail on hold, and it did::

  hold slack    slow    -4.233 ns
  hold slack    fast    -4.685 ns
  FAIL  hold slack -4.685 ns is negative and shift_hold_slack is not listed as open
  check_slack: 1 failures
  shift_slack_selftest: scan inputs that change 5 ns before the clock edge failed the check on hold, as they must

(DME/TACAN; DME read -4.204 ns and -4.718 ns.) The slack check's own
self-test, eight bad and good reports, gave 0 wrong in both. Both
equivalence steps proved, both early sign-off runs passed, and the
gate-level checks and their self-tests passed.

5 Not run or not checked
========================

The kit's extra DRC rules and density rules were not run, the SRAMs are black
boxes to DRC and LVS, IR drop is static, and power leaves out glitches. The
pulse time is exact while the zeros of T (syncs and wraps) lie more than
about 550 cycles apart: a pulse whose samples span two zeros, or whose
timing follows a second zero, takes the later one. No case places two syncs
that close.
