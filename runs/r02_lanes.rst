=====================================================
Run 02: Tile Rework and the Choice of LANES
=====================================================

1 Run
=====

After the tile rework (commit of the same title as this run's fix), the RTL was
synthesized at 12, 13 and 14 lanes with the 5% derate counted in the layout
estimate, so that slack is not traded for area that placement has to win back.

2 Result
========

The figures are listed in the following table. The slack is that of the
netlist with derates and ideal clocks, before placement.

=======  ========  =========  ===========  ======================================
LANES    Cells     Registers  Worst slack  Against the specification
=======  ========  =========  ===========  ======================================
12       93,558    23,870     -0.79 ns     DME 6% under 100,000
13       100,625   25,658     -0.92 ns     DME within 1%; DME/TACAN about 108,700
14       107,773   27,446     -0.92 ns     DME 8% over; DME/TACAN about 116,000
=======  ========  =========  ===========  ======================================

One tile fell from 8,913 to 6,286 cells (pair decoder 2,052 to 740, edge timer
2,377 to 1,497) with the sample-to-pair latency unchanged at 40 cycles.

3 Decision
==========

``LANES`` is 13: it comes nearest the specification's size for both revisions,
with DME/TACAN's 8% more logic. The macro count follows at 17. The plan's
section 4.4 records the choice.
