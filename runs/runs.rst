=====================================================
Runs
=====================================================

Every run that decided something has a record in this folder. The table
gives the stage each run reached and its figures; slack is at the slow corner
with derates, before the clock tree unless stated. A dash marks a figure that
the stage does not give.

===  ============================  ==============  ========  =========  =======  ========  =====  =====================
Run  Change                        Stage reached   WNS (ns)  TNS (ns)   Hold     Overflow  DRC    Area
===  ============================  ==============  ========  =========  =======  ========  =====  =====================
01   first full RTL, 14 lanes      synthesis       -1.58     \-         \-       \-        \-     144,509 cells
02   tile stepped, LANES sweep     synthesis       -0.92     -423       \-       \-        \-     100,625 cells at 13
03   one clock gate per unit       synthesis       \-        \-         \-       \-        \-     130,618 cells
04   first placement, 13 lanes     placement       -2.63     -61        -0.10    \-        \-     2.50 mm² at 68.0%
05   regional resets, sizing       placement       -0.20     -2.90      +0.002   \-        \-     2.46 mm² at 57.5%
06   arbiter read, clean checkout  placement       +0.022    0          +0.001   \-        \-     2.46 mm² at 57.5%
07   first clock tree, routing     routed          -0.871    -92.5      -0.233   3,724     0      \-
08   skew bound, layer adjustment  ECO             -3.65     -2,182     +0.06    25        0      \-
09   no skew, no repair at GR      global route    -3.93     -970       -0.85    15        \-     \-
10   tree held do-not-touch        ECO             -0.181    -0.94      +0.026   7         0      3.476 mm²
11   slew repair before the tree   ECO             +0.003    0          +0.034   12        0      3.438 mm²
12   clock cells fixed in place    ECO             +0.017    0          +0.049   78        0      3.420 mm²
13   first full flow, current RTL  ECO             +0.030    0          +0.034   41        0      3.409 mm²
14   frozen outline                ECO (aimed)     -3.40     \-         +0.003   56 to 72  0      \-
15   test port trees, port bufs    ECO (aimed)     -0.809    -85.6      +0.026   11        0      3.443 mm²
16   fix stage, macro row halo     fix (aimed)     -0.570    -24.1      +0.019   3         0      3.401 mm²
17   fix stage on SPEF, vias       fix (run 16)    +0.056    0          +0.061   \-        0      \-
18   via resistance in all stages  fix             +0.054    0          +0.039   65        0      3.415 mm²
19   full global route at the end  fix             +0.051    0          +0.039   2         0      3.415 mm²
20   fix stage sizes for limits    fix             +0.155    0          +0.039   2         0      3.416 mm²
21   spine at 56% density          fix             +0.156    0          +0.040   0         0      3.416 mm²
22   chain order, SRAM trims       fix             +0.150    0          +0.044   0         0      3.399 mm²
23   regions at legalization       global route    +0.504    0          +0.057   1         \-     \-
24   spine 50%, two via columns    global route    +0.449    0          +0.060   2         \-     \-
25   spine 45%, two via columns    global route    +0.199    0          +0.079   1         \-     \-
26   arbiter in spine middle, 56%  global route    +0.315    0          +0.061   2         \-     \-
27   arbiter in spine middle, 50%  fix             -0.295    -0.77      +0.053   0         0      \-
28   time base in spine middle     fix             +0.184    0          +0.053   0         0      3.425 mm²
29   run 28 at 56%                 fix             +0.150    0          +0.049   0         0      \-
30   DME/TACAN, bearing in spine   placement       -39.4     \-         \-       \-        \-     72.2%
31   bearing over east column      placement       -2.433    \-         \-       \-        \-     65.9%
32   reset muxes in their regions  global route    +0.329    0          \-       77        \-     65.0%
33   tiles at 82%                  fix             +0.151    0          +0.066   10        0      64.7%
34   final netlist                 fix             -0.153    -0.224     +0.031   18        0      64.9%
35   run 34 from the checkout      fix             -0.153    -0.224     +0.031   18        0      2.70 mm² at 64.9%
36   fix: one buffer, limits       fix             +0.001    0          +0.030   18        0      64.9%
37   fix stage: slow stages sized  fix             +0.005    0          +0.030   18        0      64.9%
38   release build of both         fix             +0.005    0          +0.030   18        0      64.9%
39   event chains placed by query  fix             +0.219    0          +0.056   1         0      \-
40   a tie cell for each region    fix             +0.252    0          +0.045   0         0      65.6%
41   release 1.1 build of both     fix             +0.252    0          +0.045   0         0      65.6%
42   CI of the 1.1 tree            placement       +0.274    0          -0.140   \-        \-     65.6%
43   release 1.1 build, e4fc241    fix             +0.252    0          +0.045   0         0      65.6%
44   CI of e4fc241                 fix             +0.252    0          +0.045   0         0      65.6%
45   report stream, pulse time     fix             +0.161    0          +0.048   1         0      66.1%
46   run 45, spine at 47.6%        fix             -0.087    \-         +0.057   1         0      66.2%
47   time base drives the offset   fix             +0.151    0          +0.051   0         0      65.9%
48   release 1.2 build, 801715b    fix             +0.151    0          +0.051   0         0      65.9%
49   CI of 801715b                 fix             +0.151    0          +0.051   0         0      65.9%
50   mended time, DME              fix             -0.201    -2.48      +0.047   34        0      64.7%
50   mended time, DME/TACAN        global route    -0.083    -0.373     -0.042   67        \-     71.6%
51   DME regions at 84%            fix             +0.199    0          +0.057   1         0      63.0%
52   DME/TACAN 86%, spine 325      fix             +0.119    0          +0.054   2         0      69.4%
53   DME spine at 48%              global route    +0.114    0          +0.050   1         \-     62.9%
54   engine at 45%, DME            fix             +0.171    0          +0.045   0         0      63.0%
54   engine at 45%, DME/TACAN      fix             +0.037    0          +0.065   2         0      69.5%
55   DME/TACAN 88%, spine 344      fix             +0.036    0          +0.066   0         0      69.4%
56   release 1.3 build, 3b1ed27    fix             +0.036    0          +0.066   0         0      69.4%
57   CI of 3b1ed27                 fix             +0.036    0          +0.066   0         0      69.4%
58   CI of 38cc97d                 fix             +0.036    0          +0.066   0         0      69.4%
===  ============================  ==============  ========  =========  =======  ========  =====  =====================

Runs 01 to 03 are judged on the synthesized netlist with ideal clocks, runs 04
to 06 at placement with ideal clocks, and runs 07 to 12 after the clock tree
with the router's own extraction (run 09 at global route). DRC is the router's
count of violations; area from run 10 on is the design area with the macros.
Run 12 against sign-off reads -0.499 ns of setup (record of runs 07 to 12).
From run 14 on, the ECO stage, and from run 16 the fix stage, time late data
as the router foretells sign-off's reading ("aimed"): at the default share of
1.15 on run 14, at 1.02 in runs 15 and 16. From run 17 on, the fix stage
times by the tables on SPEF files scaled as sign-off's are, with the
technology LEF's via resistance (run 17 on run 16's ECO database, runs 18
to 20 with it in every stage). Overflow from run 13 on counts the
gcell edges over the adjusted capacity after repair and antenna diodes, and
from run 19 after the global route that follows them; each had free tracks. Sign-off's own setup slack was -0.323 ns on run 13,
-0.524 ns on run 14 and -0.214 ns on run 15; the records of runs 16, 17, 20 and 22 give theirs (run 20's covers runs 18
and 19, and run 22's covers run 21, whose sign-off run stopped on the crossings check; run 28's, +0.277 ns, is in the record of runs 23 to 29).

Runs 23 to 27 and 29 were taken in scratch builds from run 22's netlist, and
their overflow and slack are those of the stage reached; run 27's ECO stage
read +0.022 ns before the fix stage's extraction. The records of runs 13 to
29 give the stage figures before and after each change, and the sign-off
lines.

Runs 30 to 37 are of the DME/TACAN revision in the base's outline, pins and
macro placement, with utilization (placed cells over the core less the
macros) in the area column; runs 30 to 34 and 37 were scratch builds, and
runs 35 and 36 are builds from the checkout. Sign-off read -0.127 ns on run
35, -0.036 ns on run 36 and +0.030 ns on run 37. Their record is ``r30_tacan.rst``.

Run 38 is the release build of commit ``88d2bc0`` from a
clean checkout; its row gives the DME/TACAN figures. The DME layout of run 38
is run 28's, bit for bit, and the DME/TACAN layout is run 37 rebuilt. Both
revisions ended ``SIGNOFF PASS`` in the whole sign-off run and in the release
run. Its record is ``r38_release.rst``.

Runs 39 and 40 are DME/TACAN builds from the checkout with the event
chains, run 40 with a tie cell for each region; sign-off read +0.251 ns on
run 40. Their record is ``r39_chain.rst``. Run 41 is the release build of
commit ``503c1dd``, release 1.1, from a clean checkout; its row gives the
DME/TACAN figures. Its DME layout is release 1.0's bit for bit and its
DME/TACAN layout is run 40 rebuilt. Its record is ``r41_release.rst``.

Run 42 is ``make ci`` of the tree that followed run 41, in a clean checkout
with an empty build folder, as CI runs it. Its row gives DME/TACAN's
placement figures: the hold slack with ideal clocks, -0.140 ns, failed the
slack step, since the open items did not list it; every other step of both
revisions passed, and the layout is run 41's. Run 43 is the release build of
commit ``e4fc241``, release 1.1, which lists that item and changes nothing
else; it rebuilt both final DEFs of run 41 bit for bit. Run 44 is ``make
ci`` of commit ``e4fc241``. The record of runs 42 to 44 is
``r43_release.rst``.

Runs 45 to 47 are builds of both revisions in a working tree with the
report stream that keeps no record of its own and the pulse time counted on
sample j's own base; their rows give the DME/TACAN figures. Run 45 took the
time base's offset to the tiles through a register in the south spine and
left 3 (DME) and 1 gcell edges over capacity; run 46 lowered the spine's
density and left 2 and 1; run 47 drives the offset from the time base in
the middle of the spine and left none. Run 48 is the release build of
commit ``801715b``, release 1.2, in a checkout whose layouts were built
clean at ``5d33124``; its final DEFs are run 47's bit for bit, and both revisions ended ``SIGNOFF PASS`` in the whole
sign-off run and in the release run. Run 49 is ``make ci`` of that commit.
Their record is ``r45_mended.rst``.

Runs 50 to 55 are builds of the edge timer that keeps every sample's time,
with one row a revision where both were built. Run 50 kept release 1.2's
floorplan, and the larger tiles took their stripes' whole width; runs 51 to
55 pack the regions denser and keep the spine's width, and runs 54 (DME) and
55 (DME/TACAN) routed without overflow. Run 56 is the release build of
commit ``3b1ed27``, release 1.3, whose layouts were built clean at
``2dc8d6d`` and equal runs 54 and 55 bit for bit. Run 57 is ``make ci`` of
``3b1ed27``, whose DME scan shift step failed on an unlisted hold slack of
-0.009 ns, and run 58 is ``make ci`` of ``38cc97d``, which lists it. Their
record is ``r50_zeros.rst``.
