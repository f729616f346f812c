=====================================================
Runs 39 and 40: DME/TACAN event chains
=====================================================

1 Cause
=======

Release 1.0 ORed the 13 tiles' event words at the top level without a
register, and the OR fed the correlator's input register over the east
column. Run 36's one failing endpoint (-0.036 ns), and run 37's +0.030 ns
after the fix stage sized two inverters, were one bit of lane 0's word on its
way across the die. Run 38's final global route left 18 gcell edges over the
adjusted capacity at the south-west corner of the correlator's region, where
about 390 nets crossed. Region density (run 33) and the final netlist (run
34) had not removed them.

Release 1.1 forwards the words on two registered chains along the tile
stripes, one stage a tile, with one hop register for the west chain across
the north spine (plan, section 10.2; interface specification, section
5.10). Synthesis gives 112,882 cells and 28,653 registers, 504 flops more
than release 1.0. The DME netlist built from the same tree is byte-identical
to release 1.0's (MD5 ``58821ed5...``), and its final DEF rebuilds bit for
bit (MD5 ``ef7672d0...``).

2 Run 39: chain stages placed by query
======================================

Each stage joins its tile's region and the hop joins the north spine
(``CHAIN_UNITS`` and ``HOP_UNITS`` in ``flow/dme_rp_tacan.mk``). The final
global route left one gcell edge over the adjusted capacity, on Metal2 at
x = 2174 to 2182 um, y = 1174 to 1181 um. That is the mouth of the channel
below lane 12's SRAM, beside the SRAM's west edge. Six of the seven vertical
routes through that edge belonged to one net's buffer tree::

  rebuffer2568 (inv_1 2184,1111) <- rebuffer2566 <- rebuffer2565 <- rebuffer2507
    <- rebuffer2506 <- rebuffer1768 (buf_4 2172,1198) <- rebuffer1766 (buf_4 1477,1331)
    <- _6373_ (tiehi 1484,1244)

Synthesis ties every flop without a reset to one tie-high cell. Its net
reached 16,257 reset pins, 20 data pins and 12 other inputs, and repair had
buffered it with 2,784 cells from the east edge of the spine across the die.
Its branch to the correlator's ring registers ran up the SRAM edge into the
correlator's region.

3 Run 40: a tie cell for each region
====================================

With ``TIE_BY_REGION`` (DME/TACAN only), the floorplan gives the loads of
each tie cell in every region a tie cell of their own in that region, 17
regions in all (1,171 loads in each tile, 981 in the correlator). The final
global route then has no gcell edge over capacity, and the congestion report
holds one edge at its capacity in the middle spine. The design area at
global route fell from 3,730,062 um² (run 39) to 3,705,168 um², and the
detailed routes from 11.91 m (run 38) to 9.49 m. The figures of the three
layouts are listed in the following table (slow corner).

=====================================  ============  ============  ============
Figure                                 Run 38 (1.0)  Run 39        Run 40
=====================================  ============  ============  ============
Global route setup, hold               +0.271 ns,    +0.371 ns,    +0.394 ns,
                                       +0.045 ns     +0.074 ns     +0.074 ns
Global route overflow                  18 edges      1 edge        0 edges
Fix stage setup, hold                  +0.005 ns,    +0.219 ns,    +0.252 ns,
                                       +0.030 ns     +0.056 ns     +0.045 ns
Router violations                      0             0             0
Instances after the fix stage          270,794       267,502       269,216
Detailed route wire length             11.91 m       \-            9.49 m
Utilization (``make check``)           64.9%         \-            65.6%
=====================================  ============  ============  ============

The stages stand in their tiles' regions, 250 to 390 um apart along each
stripe. The hop stands at (1,360, 1,847) um in the north spine, 550 um from
lane 6's stage and 850 um from the correlator's input register at (2,209,
1,824) um.

4 Sign-off of run 40
====================

A whole sign-off run of the DME/TACAN revision on run 40's layout, at eight
jobs, passed every check but the record, whose figures were still release
1.0's::

  FAIL  record       11 of 16 items passed, 0 s
          fail power_mw: 84.091, recorded as 88.372 (within 1.77)
          fail setup_slack_ns: 0.25125, recorded as 0.030414 (within 0.125)
          fail wire_length_um: 9.4931e+06, recorded as 1.1917e+07 (within 2.38e+05)
  SIGNOFF FAIL dme_rp_tacan (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The worst setup path at the slow corner in functional mode runs from the
time base's phase register to lane 11's bank command clock gate (+0.251 ns).
The next ones of the ``clk`` group end at lane 7's burst detector gate, at
the pulse timers of lanes 7 and 9 and at lane 1's tracker, all within their
tiles or between the spine and a tile. No event word is among the five worst
paths of any group, and the recovery of lane 7's reset synchronizer
(+0.318 ns) leads the asynchronous group. Hold is +0.046 ns at the fast
corner. Line coverage was 97.95% and branch coverage 96.66%, below release
1.0's 96.77% by one branch: the arm that defines the correlator's buffer read
past the last entry, which the read index never takes. The sign-off
configuration now leaves that arm out with its reason. Mutants were 27 of 30
and 18 of 20. The new survivor held bit 31 of lane 11's tile word in its
chain stage at 1 (bit 19 of the event time), which no case could see while
every event of a window carried the same bit. The bearing runs were then
extended so that the first group of a window starts just before a sync and
its times differ in every high bit from the later ones. With them the
mutant is caught, and the bench gives 28 of 30 and 18 of 20, 98.02% of lines
and 96.94% of branches (``--only design,bench,coverage,mutants``). The own equivalence job proved
run 40's routed netlist with the golden's unknown values free, in about one
minute.
