=====================================================
Runs 50 to 57: pulse time across several zeros of T
=====================================================

1 Cause and fix
===============

Release 1.2 timed a pulse whose crossing sample j came before a sync on the
old base, but only across one zero of T. The time base kept the old base's
time at the last zero (``base_offset``), and every later zero overwrote it.
A sync held for two edges loaded the count that the first edge had set to 1,
and a second sync within about 550 cycles loaded a time on the first sync's
base, so the pulse was timed on an intermediate base and lost its pair. The
interface specification allows a sync at any edge (section 3.3) and times
every pulse on the base of its own crossing sample (section 5.3).

The edge timer now keeps the time of every sample in its history. A
sample's time is the previous sample's time plus 32, unless T passed zero
between them, and then it is below 32. Each history entry keeps that flag
and the time's five low bits, and the edge timer keeps the oldest entry's
whole time, taken back from each new sample while no zero lies between
them. The crossing search walks the entries oldest first and counts samples
from the oldest entry or from the last flagged one, which gives T_j however
many zeros lie between sample j, the completing sample and the timing step.
The time base's ``base_offset`` register and its wires to every tile are
gone. The change costs about 140 registers a tile: DME synthesizes to
107,429 cells (27,377 registers) against 102,596 (25,537), DME/TACAN to
119,521 (30,340) against 114,625 (28,500).

Section 5.3 of the interface specification now says that T_j is taken on the
base that T had at that edge, however many zeros follow, and that a sample
before the first is timed from the first sample's time less 32 a sample.
The model followed the latter already in every case; no case file changed.

The testbench case ``sync_repeat`` holds ``intg_sync`` for two and three
edges, and places two syncs 2 to 500 cycles apart, between the crossing and
completing samples of every tile's second pulse, in 11 rounds. On release
1.2's RTL it failed in both revisions::

  BENCH FAIL read of 124 (action 3) gave 00000000, expected 00000001 under mask ffffffff (test sync_repeat, cycle 4839)

With the mend, both benches pass it. A separate simulation of the edge
timer alone against the formula of section 5.3, with random syncs held for
one to four edges about every 330 cycles and a start 4,096 cycles before the
2^32 wrap, compared 482 to 491 pulses on each of four seeds without a
difference, and failed on 5 pulses when the oldest time ignored the flag.
That simulation is a scratch check and is not part of the project; its
first run missed the need to take the oldest time back from the new sample,
which the ``gating`` case found: its tile that changes ``CHANNEL`` while
enabled timed the new channel's pair 176 units off.

2 Runs 50 to 55: layouts of the larger tiles
============================================

The figures of the layouts are listed in the following table. Slack is at
the slow corner, setup and then hold in ns, with ideal clocks at placement.

===  ======================================  =========  ===========  ===============  ==============  ========  ==============
Run  Change                                  Revision   Utilization  Placement        Global route    Overflow  Fix stage
===  ======================================  =========  ===========  ===============  ==============  ========  ==============
50   first build of the mend                 DME        64.7%        -15.624, +0.026  -0.006, -0.001  34        -0.201, +0.047
50                                           DME/TACAN  71.6%        -4.558, +0.007   -0.083, -0.042  67        stopped
51   DME regions at 84%                      DME        63.0%        +0.274, -0.122   +0.428, +0.018  1         +0.199, +0.057
52   DME/TACAN regions at 86%, spine 325 um  DME/TACAN  69.4%        +0.274, +0.005   +0.198, +0.080  2         +0.119, +0.054
53   run 51 with the spine at 48%            DME        62.9%        +0.274, -0.114   +0.114, +0.050  1         not run
54   engine region at 45%                    DME        63.0%        +0.274, -0.107   +0.512, +0.023  0         +0.171, +0.045
54                                           DME/TACAN  69.5%        +0.274, +0.002   -0.999, +0.055  2         +0.037, +0.065
55   DME/TACAN regions at 88%, spine 344 um  DME/TACAN  69.4%        +0.274, -0.161   +0.138, +0.076  0         +0.036, +0.066
===  ======================================  =========  ===========  ===============  ==============  ========  ==============

Run 50 kept release 1.2's floorplan. The tiles grew by about 11,000 um² of
cells each, and at the regions' densities of 78% (DME) and 82% (DME/TACAN)
each region took its stripe's whole width, as the tiles of DME/TACAN had
done at 78% in run 32. DME's final global route left 34 gcell edges over
the adjusted capacity, all at the west column's channel mouths (x = 417 to
432 um), and its placement repair ran the south reset through a detour of
11.7 ns to the log's capture registers (-15.624 ns before the clock tree).
DME/TACAN left 67 edges, 50 of the 56 places of its congestion report along
the east column's inner edge and at the die's east edge between y = 1,080
and 1,180 um, and its run was stopped in detailed routing.

Run 51 raised DME's regions to 84%, which fills about 93% of each stripe, as
78% did in release 1.2. One vertical edge was left in the middle spine,
among the association engine's own nets. Run 53 widened the spine instead
(48%, 338.5 um), and the edge moved to the west stripe at lane 4's channel
mouth. Run 54 spreads the engine's middle region to 45% over the spine's
free height, which keeps the spine's width, and left no overflow in DME.

For DME/TACAN, run 52 took the spine to 325 um with the regions at 86%. Two
vertical edges were left in the middle spine. Run 54 added the engine at
45%, which moved the report arbiter away from the south reset synchronizer:
recovery into it missed by 0.999 ns after global routing, the fix stage
recovered to +0.037 ns, and two edges were left, one in the spine and one
at the west column's channel mouth. Run 55 keeps the 344 um spine at which
release 1.2 routed, with the engine at the spine's density, and fills the
regions to 88%, about 96% of each stripe. It left no overflow.

The placement hold with ideal clocks is negative in both final layouts, and
``signoff/pending`` lists it: DME -0.107 ns from lane 2's bank address
register into its SRAM's ``A_ADDR[4]`` (0.575 ns against a 0.631 ns library
hold and 0.050 ns of uncertainty), DME/TACAN -0.161 ns from lane 2's bank
mask register into ``A_BM[31]`` (0.642 ns against 0.753 ns). Hold is
repaired after the clock tree. Sign-off slack on the final DEFs of runs 54
and 55 (``signoff run --only slack,electrical,clocks`` and ``--only
slack``) was +0.095 ns and +0.044 ns (DME) and +0.082 ns and +0.066 ns
(DME/TACAN). The worst setup endpoint of DME/TACAN's fix stage is lane 11's
pair decoder's pair time register (+0.036 ns).

Utilization rose from 59.4% to 63.0% (DME) and from 65.9% to 69.4%
(DME/TACAN), against the specification's 59% and 64%.

3 Run 56: release build
=======================

Run 56 is the release build of commit ``3b1ed27``. It began in a clean
checkout of commit ``2dc8d6d`` with an empty build folder and the locked
limits beside it, where the layouts were made (``make DESIGN=<revision>
BUILD=build/<revision> fix gds picture power_sources handoff`` for both,
side by side). Their final DEFs equal those of runs 54 and 55 bit for bit
(MD5 ``066146e9...`` and ``7bcc1b72...``), whose sign-off figures commit
``2dc8d6d`` had recorded in ``runs/signoff.csv`` (``signoff run --only
design,bench,size,slack,power,routing,exceptions,constrained,placement
--record``). The checkout then moved to ``3b1ed27``, which lets the floorplan
check read the utilization items of ``signoff/pending``; no stage reads
that check, and the stamps redid nothing. ``make signoff SIGNOFF_JOBS=14``
and ``make release SIGNOFF_JOBS=14`` followed.

``make signoff`` ran the own checks of each revision before its whole
sign-off run. All passed, and each self-test failed on its broken input, as
it must. The results are listed in the following table.

=====================================  ==============================  ==============================
Check                                  DME                             DME/TACAN
=====================================  ==============================  ==============================
``check``, ``check_selftest``          pass, utilization 63.0%, open   pass, utilization 69.4%, open
``check_routed`` and its self-test     pass; every planted fault       pass; every planted fault
                                       found                           found
``check_overflow`` and its self-test   0 edges; 0 wrong                0 edges; 0 wrong
``equiv``                              proved                          proved
``check_handoff_sdc``, self-test       0 failures; 0 wrong             0 failures; 0 wrong
``scan_shift``                         8 chains pass                   8 chains pass
``reset_x``                            no control output unknown       no control output unknown
``check_current``                      worst ratio 0.4180 (Metal1,     worst ratio 0.5689 (Metal1,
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

The main figures of the whole runs are listed in the following table, with
release 1.2's (run 48) beside them.

=========================================  ==================  ==================  ==================  ==================
Figure                                     DME 1.2             DME 1.3             DME/TACAN 1.2       DME/TACAN 1.3
=========================================  ==================  ==================  ==================  ==================
Setup slack, func, slow corner             +0.083 ns           +0.095 ns           +0.138 ns           +0.082 ns
Hold slack, worst corner and mode          +0.055 ns           +0.044 ns           +0.052 ns           +0.066 ns
Clock slew at typical                      105 ps              120 ps              120 ps              105 ps
Static IR drop, VDD and VSS                0.99%, 0.65%        0.86%, 0.69%        1.08%, 1.10%        1.27%, 1.37%
Power on the workload                      79.6 mW             82.9 mW             82.3 mW             85.6 mW
Wire length                                10.37 m             10.15 m             9.55 m              9.73 m
Mutants, all and control                   26 of 30, 18 of 20  27 of 30, 18 of 20  28 of 30, 18 of 20  28 of 30, 18 of 20
Lines and branches covered                 98.6% and 97.5%     98.6% and 97.5%     98.1% and 97.1%     98.3% and 97.2%
Gate simulation                            20 of 20            20 of 20            24 of 24            24 of 24
Bench time, all runs                       51 s                65 s                139 s               166 s
=========================================  ==================  ==================  ==================  ==================

The bench ran beside run 57's CI, so its times are longer than alone. The
``rtl`` check rests 568 of 84,917 compare points (DME) and 562 of 93,806
(DME/TACAN) on 20,000 random cycles. The DME mutants that survive are those
of the test plan's table. The edge timer's mutant that never takes the
oldest time back from a new sample (number 105 in DME, 108 in DME/TACAN)
survived a run on the working tree before ``channel_move`` existed, and
``channel_move`` caught it in both revisions.

The hand-off SDC read-back gave the figures in the following table (ns).

=========  =====  ======  ============  ==============  ===========  =============  ======
Revision   Mode   Corner  Setup source  Setup hand-off  Hold source  Hold hand-off  Offset
=========  =====  ======  ============  ==============  ===========  =============  ======
DME        func   slow    0.1710        0.1710          0.0735       0.0735         0.0023
DME        func   fast    1.8236        1.8210          0.0442       0.0442         0.0026
DME        shift  slow    5.1293        5.1293          0.0734       0.0734         0.0023
DME        shift  fast    5.8081        5.8081          0.0442       0.0442         0.0026
DME/TACAN  func   slow    0.0366        0.0366          0.0990       0.0990         0.0000
DME/TACAN  func   fast    1.6859        1.6856          0.0661       0.0661         0.0020
DME/TACAN  shift  slow    5.1375        5.1375          0.0990       0.0990         0.0000
DME/TACAN  shift  fast    5.8094        5.8094          0.0661       0.0661         0.0020
=========  =====  ======  ============  ==============  ===========  =============  ======

4 Runs 57 and 58: CI
====================

Run 57 is ``make ci`` of commit ``3b1ed27`` through ``.ci/run`` with an
empty ``HOME``, in a clean checkout with an empty build folder, both
revisions side by side at seven threads each, beside run 56's sign-off. Its
final DEFs have the MD5s of run 56's. It ended::

  ci dme_rp: 8 passed, 1 failed
  ci dme_rp_tacan: 9 passed, 0 failed

The failed step was DME's scan shift check::

  hold slack    fast    -0.009 ns
  FAIL  hold slack -0.009 ns is negative and shift_hold_slack is not listed as open

The path runs from chain 7's last flop, lane 12's edge timer history
register, through the test-mode gate and the port buffer into
``scan_out[7]``: an arrival of 1.09 ns against the reference register's
clock arrival of 1.06 ns and 0.05 ns of uncertainty, in a session with both
corners loaded. The launching flop's clock arrives 0.23 ns before the
reference register's. A session with only the fast corner loaded picks
another reference register and reads -0.097 ns, while sign-off's shift-mode
hold at the fast corner reads +0.060 ns at worst with its own extraction and
reference register. The shift step judges the figure of the layout stages'
timer, not sign-off's, and no hold repair of the flow sees shift mode's
output ports. Commit ``38cc97d`` lists the figure as ``shift_hold_slack``.

Run 58 is ``make ci`` of ``38cc97d`` in the same way, beside run 56's
DME/TACAN sign-off. It took about 49 minutes, its final DEFs again have the
MD5s of run 56's, and it ended::

  ci dme_rp: 9 passed, 0 failed
  ci dme_rp_tacan: 9 passed, 0 failed

Its slack steps read the figures in the following table.

==========  ==============  ==============  ==================  ==================
Revision    Placement       Fix stage       Shift, slow corner  Shift, fast corner
==========  ==============  ==============  ==================  ==================
DME         +0.274, -0.107  +0.171, +0.045  +5.129, +0.020      +5.808, -0.009
DME/TACAN   +0.274, -0.161  +0.036, +0.066  +5.137, +0.098      +5.809, +0.066
==========  ==============  ==============  ==================  ==================

Each pair is setup and hold slack in ns. The placement hold of both
revisions and DME's shift hold at the fast corner are read as open, since
``signoff/pending`` lists them.

5 Not done
==========

The utilization of both revisions misses the specification's target, and
no layout was tried with a smaller edge timer, because the times that the
interface specification defines need every entry's flag and low bits and
one whole time. The shift-mode hold of the CI's check was not repaired,
which would take a hold repair in shift mode and a new layout. Section 5.3's
time of a sample before the first differs from the old base's time at its
cycle only when a zero of T lies within 480 cycles before a tile's first
sample; no case reaches it.
