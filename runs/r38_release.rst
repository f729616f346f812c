=====================================================
Run 38: release 1.0 of both revisions
=====================================================

1 Build
=======

Run 38 is the release build of commit ``88d2bc0``, release 1.0. It was
made in a clean checkout of that commit, with an empty build
folder, in the following order:

1. ``make DESIGN=dme_rp BUILD=build/dme_rp fix gds picture power_sources
   handoff`` and the same for ``dme_rp_tacan``, side by side, each at the
   pinned eight threads;
2. ``make signoff SIGNOFF_JOBS=14``, which runs each revision's own checks,
   its whole sign-off run and the grid current check, then the abstract
   comparison;
3. ``make release SIGNOFF_JOBS=14``, which runs ``signoff run
   signoff/<revision>.toml --release`` for each revision.

The job count of a sign-off run changes no figure, and it is not in the
stamps, so the layout stages ran at their pinned thread count.

The DME final DEF has MD5 ``ef7672d01083bed22feff333b521b3b8``, the same as
run 28's, bit for bit. The DME/TACAN final DEF has MD5
``8ef2805902b8871d6d100bf49340a168``. Its fix stage read the same figures as
run 37's (setup +0.005 ns, hold +0.030 ns, no pin over a limit), and
sign-off read the same setup and hold slack as on run 37's layout, so run 38
is run 37 rebuilt from the checkout. The figures of the build are listed in
the following table.

===============================  ====================  ====================
Figure                           DME                   DME/TACAN
===============================  ====================  ====================
Synthesized cells                100,820               112,115
Utilization (``make check``)     59.1%                 64.9%
Scan chains                      3,211 or 3,212 flops  3,518 or 3,519 flops
Global route overflow            0 edges               18 edges (open item)
Router violations                0                     0
Fix stage, setup and hold        see run 28            +0.005 ns, +0.030 ns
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
``check_overflow`` and its self-test   0 edges (met); 0 wrong               18 edges (open, listed); 0 wrong
``equiv``                              proved                               open at the 900 s budget, listed
``scan_shift``                         8 chains pass, 9,764 shifts          8 chains pass, 10,685 shifts
``reset_x``                            no control output unknown            no control output unknown
Self-tests of the two above            fail on the broken copies, as they   fail on the broken copies, as they
                                       must                                 must
``check_current``                      worst ratio 0.3555 (Metal1, VSS)     worst ratio 0.4914 (Metal1, VSS)
=====================================  ===================================  ===================================

``make compare_abstracts`` found the two revisions' LEF abstracts to have the
same outline, pins and obstructions.

3 Sign-off
==========

The whole sign-off runs of ``make signoff`` ended as follows::

  SIGNOFF PASS dme_rp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The DME run found no locked limits beside the clean checkout, so its lock
check had nothing to compare. The DME/TACAN run and both release runs had
them there, and their lock check passed, as ``signoff lock`` does in the
working checkout.

The release runs (``--release``) ended as follows::

  SIGNOFF PASS dme_rp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS dme_rp_tacan: 31 passed; not applicable: rebuilt, levels, faults

The DME/TACAN release run printed the following check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  bench        16 of 16 items passed, 44 s
  PASS  placement    3 of 3 items passed, 89 s
  PASS  structure    7 of 7 items passed, 108 s
  PASS  grid         7 of 7 items passed, 156 s
  PASS  antenna      1 of 1 items passed, 179 s
  PASS  macros       7 of 7 items passed, 243 s
  PASS  crossings    6 of 6 items passed, 263 s
  PASS  coverage     3 of 3 items passed, 276 s
  PASS  equiv        6 of 6 items passed, 288 s
  PASS  parasitics   3 of 3 items passed, 350 s
  PASS  electrical   19 of 19 items passed, 368 s
  PASS  corners      12 of 12 items passed, 382 s
  PASS  slack        42 of 42 items passed, 393 s
  PASS  frozen       3 of 3 items passed, 589 s
  PASS  exceptions   3 of 3 items passed, 659 s
  PASS  clocks       16 of 16 items passed, 666 s
  PASS  constrained  19 of 19 items passed, 668 s
  PASS  sdc          21 of 21 items passed, 669 s
  PASS  power        4 of 4 items passed, 821 s
  PASS  gatesim      24 of 24 items passed, 1010 s
  PASS  ir           2 of 2 items passed, 1282 s
  PASS  rtl          7 of 7 items passed, 1374 s
  PASS  mutants      2 of 2 items passed, 1432 s
  PASS  drc          3 of 3 items passed, 1533 s
  PASS  routing      6 of 6 items passed, 1553 s
  PASS  lvs          10 of 10 items passed, 1562 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s

The main figures of the release runs are listed in the following table.

=========================================  ==================  ==================
Figure                                     DME                 DME/TACAN
=========================================  ==================  ==================
Setup slack, func, slow corner             +0.277 ns           +0.030 ns
Hold slack, worst corner and mode          +0.056 ns           +0.037 ns
Clock slew at typical                      111 ps              129 ps
Static IR drop, worse supply               0.85%               1.08% (VDD)
Power on the workload                      78.4 mW             88.4 mW
Wire length                                9.89 m              11.92 m
Mutants, all and control                   90% and 90%         93% and 90%
Lines and branches covered                 98.4% and 97.3%     97.9% and 96.8%
Gate simulation                            20 of 20            24 of 24
=========================================  ==================  ==================

Among the notes of every run: the kit's extra DRC rules and the density rules
were not run (``decks.extra_rules`` is false in a design of over 10,000
cells), the SRAMs are black boxes to DRC and LVS, IR drop is static, and
power leaves out glitches. The sign-off ``rtl`` check rests 715 of 79,856
compare points (DME) and 697 of 87,233 (DME/TACAN) on 20,000 random cycles
rather than a proof; its ``equiv`` check passes on both.

4 Equivalence after the release
===============================

The own equivalence job of DME/TACAN ended undecided in run 38 as in run 35.
Its cause and the change to the job (the golden's unknown values taken as
don't care for DME/TACAN only) are in *Tools of the Block*, section 6
(Equivalence record). ``make equiv`` with the changed job (commit ``295275a``), on run 38's
DME/TACAN build, proved the routed netlist in 54 s at eight threads, with
the following line (shortened)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
  replace, with registers free (not paired one to one), assuming inputs held at
  constants: scan_en=0, test_mode=0; ... golden_x: dont_care (an x in the golden
  may be any value); ...

The design and its layout did not change, so the release's sign-off stands.

5 Open
======

* The final global route of DME/TACAN leaves 18 gcell edges over the
  adjusted capacity at the south-west corner of the correlator's region
  (record of runs 30 to 37). Detailed routing is clean. In run 38's
  congestion report of the global routing stage, which locates the places
  but is not the count (it may hold an earlier pass), 12 of the 17 entries
  lie in the gcell rows from y = 1,288.8 to 1,303.2 um between x = 2,052 and
  2,182 um. That is the spine's edge just west of the top corner of lane 12's
  SRAM (top edge at y = 1,298.14 um), where vertical routes from the east
  stripes and the spine turn into the correlator's region. Three more lie in
  the 12 um strip between that SRAM and the die's east edge, on the
  correlator's clock nets, and two in the middle spine. Neither the
  overflow nor the undefined buffer read is a limit of the specification,
  and the design was not changed after the release.
* DME/TACAN synthesizes to 112,115 cells against about 108,000.
* The correlator's accuracy (design review T6): about 5% of two-rotation
  windows in the model are more than 1 degree off.
