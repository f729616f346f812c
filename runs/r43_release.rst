======================================================
Runs 42 to 44: CI of the 1.1 tree, release 1.1 rebuilt
======================================================

1 Run 42: CI of the tree after run 41
=====================================

Run 41 built release 1.1 from commit ``503c1dd`` and ended ``SIGNOFF PASS``
for both revisions (record ``r41_release.rst``). Run 42 is ``make ci`` of
the tree that followed it, which differed from ``503c1dd`` only in
documents, in a clean checkout with an empty build folder, as CI runs it:
both revisions side by side at seven threads each. It took 27 minutes.
DME passed all eight steps. DME/TACAN passed seven and failed the slack
step::

  python3 flow/check_slack.py build/dme_rp_tacan/pnr/6_place.rpt signoff/pending tacan_placed
  setup slack   0.274 ns (met)
  FAIL  hold slack -0.140 ns is negative and tacan_placed_hold_slack is not listed as open
  check_slack: 1 failures

``make signoff`` runs no slack step, so runs 40 and 41 did not show it. The
slack step reads the placement's report, which gives slack at the slow
corner with ideal clocks. The worst hold path there runs from lane 2's bank
mask register ``sram_mask_q[3]`` through one ``sg13g2_buf_1`` to its SRAM's
``A_BM[31]``: arrival 0.686 ns against the SRAM's library hold of 0.776 ns
and 0.050 ns of uncertainty. The same query on a rebuild of commit
``88d2bc0``'s placement (release 1.0, eight threads) found a setup repair
buffer (``sg13g2_buf_2``) on that path, an arrival of 0.855 ns and a slack
of +0.017 ns; that placement's worst hold slack was +0.001 ns, elsewhere.
The 1.1 placement puts no such buffer there. The flow repairs hold after the
clock tree: the fix stage reads +0.045 ns, and sign-off +0.046 ns.

Commit ``e4fc241`` lists the figure as the open item
``tacan_placed_hold_slack`` and changes nothing else. The slack step then
reads::

  setup slack   0.274 ns (met)
  hold slack    -0.140 ns (open)
  check_slack: 0 failures

The fix stage's figures in the same step were +0.252 ns of setup and
+0.045 ns of hold, as at eight threads.

2 Run 43: release build of commit e4fc241
=========================================

Run 43 is the release build of commit ``e4fc241``, release 1.1. It was made
in a clean checkout of that commit, with an empty build folder and the
locked limits beside it, in the following order:

1. ``make DESIGN=dme_rp BUILD=build/dme_rp fix gds picture power_sources
   handoff`` and the same for ``dme_rp_tacan``, side by side, each at the
   pinned eight threads;
2. ``make signoff SIGNOFF_JOBS=14``, which runs each revision's own checks,
   its whole sign-off run and the grid current check, then the abstract
   comparison;
3. ``make release SIGNOFF_JOBS=14``, which runs ``signoff run
   signoff/<revision>.toml --release`` for each revision.

The final DEFs are run 41's bit for bit: DME MD5
``ef7672d01083bed22feff333b521b3b8`` (release 1.0's and run 28's) and
DME/TACAN MD5 ``87a58e30110dd7f6354cb86656c98711``. Every figure of run 41's
record that the following sections give again was read anew from run 43's
logs and reports, and none differs except the bench's time. The figures of
the build are those of run 41: 100,820 and 112,882 synthesized cells,
utilization 59.1% and 65.6%, scan chains of 3,211 or 3,212 and 3,581 or
3,582 flops, no overflow and no router violation.

3 Own checks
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

4 Sign-off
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
  PASS  size         2 of 2 items passed, 25 s
  PASS  bench        16 of 16 items passed, 67 s
  PASS  placement    3 of 3 items passed, 79 s
  PASS  structure    7 of 7 items passed, 105 s
  PASS  grid         7 of 7 items passed, 152 s
  PASS  antenna      1 of 1 items passed, 170 s
  PASS  macros       7 of 7 items passed, 189 s
  PASS  crossings    6 of 6 items passed, 282 s
  PASS  equiv        6 of 6 items passed, 303 s
  PASS  coverage     4 of 4 items passed, 304 s
  PASS  electrical   19 of 19 items passed, 322 s
  PASS  parasitics   3 of 3 items passed, 324 s
  PASS  corners      12 of 12 items passed, 333 s
  PASS  slack        42 of 42 items passed, 338 s
  PASS  exceptions   3 of 3 items passed, 588 s
  PASS  frozen       3 of 3 items passed, 591 s
  PASS  clocks       16 of 16 items passed, 592 s
  PASS  sdc          21 of 21 items passed, 592 s
  PASS  constrained  19 of 19 items passed, 593 s
  PASS  gatesim      24 of 24 items passed, 1053 s
  PASS  power        4 of 4 items passed, 1199 s
  PASS  rtl          7 of 7 items passed, 1349 s
  PASS  routing      6 of 6 items passed, 1488 s
  PASS  lvs          10 of 10 items passed, 1564 s
  PASS  ir           2 of 2 items passed, 1616 s
  PASS  drc          3 of 3 items passed, 1674 s
  PASS  mutants      2 of 2 items passed, 1770 s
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
Bench time, all runs                       53 s                109 s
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

5 Hand-off constraints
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

6 Run 44: CI of commit e4fc241
==============================

Run 44 is ``make ci`` of commit ``e4fc241`` in a clean checkout with an
empty build folder, both revisions side by side at seven threads each. It
took 25.6 minutes and ended::

  ci dme_rp: 8 passed, 0 failed
  ci dme_rp_tacan: 8 passed, 0 failed

Its slack steps read the following figures. Its final DEFs have the MD5s of
run 43's, so the flow gives the same layout at seven threads as at eight.

==========  =========================  =========================
Revision    Placement, setup and hold  Fix stage, setup and hold
==========  =========================  =========================
DME         +0.274 ns, +0.001 ns       +0.184 ns, +0.053 ns
DME/TACAN   +0.274 ns, -0.140 ns       +0.252 ns, +0.045 ns
==========  =========================  =========================

The DME/TACAN placement hold slack is read as open, since ``signoff/pending``
lists it. Both equivalence steps proved, and both early sign-off runs passed
the checks they ran.

7 Open
======

* DME/TACAN's placement reads -0.140 ns of hold with ideal clocks (section
  1), listed as ``tacan_placed_hold_slack``. No sign-off check judges it, and
  sign-off hold is +0.046 ns.
* DME/TACAN synthesizes to 112,882 cells against about 108,000, and places
  65.6% of the core less the macros against the specification's 64%.
* The correlator's accuracy (design review T6): about 5% of two-rotation
  windows in the model are more than 1 degree off.
* The bench takes 109 s (DME/TACAN) and 53 s (DME) in the release runs, and
  111 s and 45 s in the whole runs, against the 40 s aim; run 41 read 103 s
  and 59 s for the same benches on the same machine.
* The differences between the RTL and the interface specification that were
  found while the bearing runs were extended are listed in the README, with
  the cases that keep clear of them.
