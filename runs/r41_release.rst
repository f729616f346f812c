=====================================================
Run 41: release 1.1 of both revisions
=====================================================

1 Build
=======

Run 41 is the release build of commit ``503c1dd``, release 1.1. It was made
in a clean checkout of that commit, with an empty build folder and the
locked limits beside it, in the following order:

1. ``make DESIGN=dme_rp BUILD=build/dme_rp fix gds picture power_sources
   handoff`` and the same for ``dme_rp_tacan``, side by side, each at the
   pinned eight threads;
2. ``make signoff SIGNOFF_JOBS=10``, which runs each revision's own checks,
   its whole sign-off run and the grid current check, then the abstract
   comparison;
3. ``make release SIGNOFF_JOBS=14``, which runs ``signoff run
   signoff/<revision>.toml --release`` for each revision.

The DME synthesized netlist is byte-identical to release 1.0's (MD5
``58821ed5...``), and the DME final DEF has MD5
``ef7672d01083bed22feff333b521b3b8``, release 1.0's and run 28's, bit for
bit. The DME/TACAN final DEF has MD5 ``87a58e30110dd7f6354cb86656c98711``,
the same as run 40's in the working build, so run 41 is run 40 rebuilt from
the checkout. The figures of the build are listed in the following table.

===============================  ====================  ====================
Figure                           DME                   DME/TACAN
===============================  ====================  ====================
Synthesized cells                100,820               112,882
Utilization (``make check``)     59.1%                 65.6%
Scan chains                      3,211 or 3,212 flops  3,581 or 3,582 flops
Global route overflow            0 edges               0 edges
Router violations                0                     0
Fix stage, setup and hold        see run 28            +0.252 ns, +0.045 ns
===============================  ====================  ====================

2 Own checks
============

``make signoff`` ran the own checks of each revision before its sign-off
run. They gave the following results.

=====================================  ===================================  ===================================
Check                                  DME                                  DME/TACAN
=====================================  ===================================  ===================================
``check``, ``check_selftest``          pass; the self-test fails, as it     pass; the self-test fails, as it
                                       must                                 must
``check_routed`` and its self-test     pass; every planted fault found      pass; every planted fault found
``check_overflow`` and its self-test   0 edges (met); 0 wrong               0 edges (met); 0 wrong
``equiv``                              proved                               proved, unknown values free
``check_handoff_sdc``, self-test       0 failures; 0 wrong                  0 failures; 0 wrong
``scan_shift``                         8 chains pass, 9,764 shifts          8 chains pass, 10,874 shifts
``reset_x``                            no control output unknown            no control output unknown
Self-tests of the two above            fail on the broken copies, as they   fail on the broken copies, as they
                                       must                                 must
``check_current``                      worst ratio 0.3555 (Metal1, VSS)     worst ratio 0.4098 (Metal1, VSS)
=====================================  ===================================  ===================================

``make compare_abstracts`` found the two revisions' LEF abstracts to have the
same outline, pins and obstructions.

3 Sign-off
==========

The whole sign-off runs of ``make signoff`` ended as follows::

  SIGNOFF PASS dme_rp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The release runs (``--release``) ended as follows::

  SIGNOFF PASS dme_rp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The DME/TACAN release run printed the following check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  placement    3 of 3 items passed, 58 s
  PASS  bench        16 of 16 items passed, 62 s
  PASS  structure    7 of 7 items passed, 90 s
  PASS  grid         7 of 7 items passed, 124 s
  PASS  antenna      1 of 1 items passed, 125 s
  PASS  macros       7 of 7 items passed, 206 s
  PASS  crossings    6 of 6 items passed, 228 s
  PASS  coverage     4 of 4 items passed, 240 s
  PASS  equiv        6 of 6 items passed, 249 s
  PASS  electrical   19 of 19 items passed, 260 s
  PASS  parasitics   3 of 3 items passed, 261 s
  PASS  corners      12 of 12 items passed, 268 s
  PASS  slack        42 of 42 items passed, 271 s
  PASS  exceptions   3 of 3 items passed, 480 s
  PASS  constrained  19 of 19 items passed, 482 s
  PASS  clocks       16 of 16 items passed, 482 s
  PASS  sdc          21 of 21 items passed, 483 s
  PASS  frozen       3 of 3 items passed, 554 s
  PASS  power        4 of 4 items passed, 942 s
  PASS  gatesim      24 of 24 items passed, 1110 s
  PASS  rtl          7 of 7 items passed, 1258 s
  PASS  drc          3 of 3 items passed, 1313 s
  PASS  lvs          10 of 10 items passed, 1314 s
  PASS  ir           2 of 2 items passed, 1398 s
  PASS  routing      6 of 6 items passed, 1504 s
  PASS  mutants      2 of 2 items passed, 1525 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s

The main figures of the release runs are listed in the following table.

=========================================  ==================  ==================
Figure                                     DME                 DME/TACAN
=========================================  ==================  ==================
Setup slack, func, slow corner             +0.277 ns           +0.251 ns
Hold slack, worst corner and mode          +0.056 ns           +0.046 ns
Clock slew at typical                      111 ps              88 ps
Static IR drop, worse supply               0.85% (VSS)         1.12% (VSS)
Power on the workload                      78.4 mW             84.1 mW
Wire length                                9.89 m              9.49 m
Mutants, all and control                   27 of 30, 18 of 20  28 of 30, 18 of 20
Lines and branches covered                 98.4% and 97.3%     98.0% and 96.9%
Gate simulation                            20 of 20            24 of 24
Bench time, all runs                       59 s         103 s
=========================================  ==================  ==================

The worst setup path of DME/TACAN at the slow corner runs from the time
base's phase register to lane 11's bank command clock gate, inside the
spine and lane 11's stripe. No event word is among the five worst paths of
any group of the sign-off report. Release 1.0's worst path (+0.030 ns) was a
bit of lane 0's event word across the die.

Among the notes of every run: the kit's extra DRC rules and the density rules
were not run (``decks.extra_rules`` is false in a design of over 10,000
cells), the SRAMs are black boxes to DRC and LVS, IR drop is static, and
power leaves out glitches. The sign-off ``rtl`` check rests 715 of 79,856 compare points (DME) and 777 of 88,745 (DME/TACAN) on
20,000 random cycles rather than a proof; its ``equiv`` check passes on both.
The DME/TACAN coverage leaves out the two points of the correlator's defined
buffer read past the last entry, which the read index never takes, with
that reason in the sign-off configuration.

4 Hand-off constraints
======================

``make check_handoff_sdc`` read each hand-off SDC and its source in the open
timer on the hand-off netlist and SPEF. The figures are listed in the
following table, in ns.

=========  =====  ======  ============  ==============  ===========  =============  ======
Revision   Mode   Corner  Setup source  Setup hand-off  Hold source  Hold hand-off  Offset
=========  =====  ======  ============  ==============  ===========  =============  ======
DME        func   slow    0.1837        0.1837          0.0549       0.0549         0.0064
DME        func   fast    1.8727        1.8732          0.0528       0.0528         0.0040
DME        shift  slow    5.1496        5.1496          0.0547       0.0547         0.0064
DME        shift  fast    5.8138        5.8138          0.0528       0.0528         0.0040
DME/TACAN  func   slow    0.2529        0.2529          0.0792       0.0792         0.0004
DME/TACAN  func   fast    1.7840        1.7842          0.0447       0.0447         0.0001
DME/TACAN  shift  slow    5.1081        5.1081          0.0792       0.0792         0.0004
DME/TACAN  shift  fast    5.8016        5.8016          0.0447       0.0447         0.0001
=========  =====  ======  ============  ==============  ===========  =============  ======

Every read gave no error, warning or empty object query. The slow corner
reads the same in both modes. At the fast corner the functional setup slack,
whose worst path starts at a port, differs by the clock arrival gap between
the source's reference register, which the sign-off helper picks anew for
one corner, and the hand-off SDC's, which is picked for both corners. The
self-tests failed as they must::

  FAIL  func slow: port smp_valid setup slack 2.4775 ns in the source, 2.3771 ns in the hand-off SDC
  ok    the input delay of smp_valid changed by 0.1 ns failed the check, on that port
  FAIL  func slow hand-off: error {Error: func_sourcing.sdc, 43 the SDC sources /opt/signoff/sdc.tcl}
  ok    the source SDC handed off as it is was refused
  check_handoff_sdc selftest: 0 wrong

5 Open
======

* DME/TACAN synthesizes to 112,882 cells against about 108,000, and places
  65.6% of the core less the macros against the specification's 64%.
* The correlator's accuracy (design review T6): about 5% of two-rotation
  windows in the model are more than 1 degree off.
* The bench takes 103 s (DME/TACAN) and 59 s (DME) against
  the 40 s aim.
* The differences between the RTL and the interface specification that were
  found while the bearing runs were extended are listed in the README, with
  the cases that keep clear of them.
