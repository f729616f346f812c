=====================================================
DME/TACAN Reply Processor: Integration Notes
=====================================================

1 Block
=======

``dme_rp`` is a flat hard block in IHP SG13G2 with a 160 MHz core clock, 17
SRAM macros of 256x32 and a single supply. It is delivered in two revisions
with one outline and identical pins: DME (``dme_rp``) and DME/TACAN
(``dme_rp_tacan``). Both are signed off in release 1.3. The
views of both revisions describe the same cell, ``dme_rp``, so a chip netlist
instantiates ``dme_rp`` in either case and takes the views of the revision it
builds. What the ports and registers do is specified in the Interface
Specification.

Every measured figure in these notes comes from the release run of release
1.3 (run 56), unless another run is named. The release run is ``make
signoff`` and then ``make release`` in a checkout of commit ``3b1ed27``,
whose layouts were built from a clean checkout of commit ``2dc8d6d`` with
an empty build folder. The two commits differ only in the floorplan check,
which now reads the open utilization items and is part of no layout stage.
The final DEFs have the MD5s ``066146e9...`` (DME) and ``7bcc1b72...``
(DME/TACAN) and are those of runs 54 (DME) and 55 (DME/TACAN). Run 56
passed the project's own checks and ended ``SIGNOFF PASS`` for both revisions
in the whole sign-off run and in the release run (``signoff run --release``):
``SIGNOFF PASS dme_rp: 30 passed`` and ``SIGNOFF PASS dme_rp_tacan: 31
passed``. Release 1.2 was commit ``801715b`` (run 48), release 1.1 was
commit ``e4fc241`` (run 43), and release 1.0 was commit ``88d2bc0`` (run 38).

``make handoff`` writes the views listed in the following table to
``build/dme_rp/handoff/`` (DME) and ``build/dme_rp_tacan/handoff/``
(DME/TACAN, with ``make DESIGN=dme_rp_tacan BUILD=build/dme_rp_tacan handoff``).

=================================  ============================================================
File                               Content
=================================  ============================================================
``dme_rp.lef``                     abstract with outline, pins, supply straps and obstructions
``dme_rp_slow_1p08V_125C.lib``     timing model at the slow corner
``dme_rp_typ_1p20V_25C.lib``       timing model at the typical corner
``dme_rp_fast_1p32V_m40C.lib``     timing model at the fast corner
``dme_rp_<corner>.spef``           parasitics of the final layout, one file a corner
``dme_rp.v``                       final netlist
``dme_rp.gds``                     layout with the SRAM and standard cells merged
``func.sdc``, ``shift.sdc``        constraints in functional and scan shift mode (section 5.4)
=================================  ============================================================

2 Outline and pins
==================

2.1 Outline
-----------

The outline was fixed at the RTL freeze of the DME revision (Design Plan,
section 7.1) and is shared by both revisions. Its figures, read from the
release run's final DEF and LEF, are listed in the following table.

===============================  ===================================
Figure                           Value
===============================  ===================================
Die (LEF ``SIZE``)               2,607.36 x 1,969.38 um, 5.135 mm²
Core                             (12.00, 15.12) to (2,595.36, 1,954.26) um
Core size                        2,583.36 x 1,939.14 um, 5.009 mm²
LEF origin                       (0, 0), the lower left corner of the die
===============================  ===================================

2.2 Signal pins
---------------

The block has 303 signal pins, 202 on the south edge and 101 on the north
edge, and none on the east and west edges. Every pin is a Metal4 rectangle of
0.20 x 0.72 um that touches the die edge (y from 0 to 0.72 um on the south
edge, from 1,968.66 to 1,969.38 um on the north edge). Each edge's pins stand
in the order of the pin list (``flow/pins.txt``), spread evenly between the
macro columns from x = 508.64 to 2,098.72 um and set on the 0.48 um track
grid. The pitch is therefore 7.68 or 8.16 um on the south edge and 15.36 or
15.84 um on the north edge. Bus bits run from bit 0 in the west. Each pin
carries its antenna figures in the LEF.

The south pins take the channelizer's bit order. Their groups, west to east,
are listed in the following table with the x of the first and last pin's
centre in the release run's final DEF.

===================  ====  =====  ===========  ==========
Group                Pins  Dir    First x, um  Last x, um
===================  ====  =====  ===========  ==========
``smp_valid``        1     in     512.64
``smp_channel``      5     in     520.32       552.00
``smp_i``            12    in     559.68       646.56
``smp_q``            12    in     654.24       740.64
``intg_sync``        1     in     748.80
``intg_valid``       1     in     756.48
``intg_station``     4     in     764.64       788.16
``intg_time``        32    in     795.84       1,040.16
``intg_ready``       1     out    1,047.84
``rpt_valid``        1     out    1,055.52
``rpt_data``         64    out    1,063.68     1,559.52
``rpt_ready``        1     in     1,567.20
``log_valid``        1     out    1,575.36
``log_last``         1     out    1,583.04
``log_data``         64    out    1,591.20     2,087.04
``log_ready``        1     in     2,094.72
===================  ====  =====  ===========  ==========

The north pins hold the register port, the clocks, the resets and the test
pins. Their groups, west to east, are listed in the following table in the
same way.

===================  ====  =====  ===========  ==========
Group                Pins  Dir    First x, um  Last x, um
===================  ====  =====  ===========  ==========
``scan_in``          8     in     516.48       626.88
``test_mode``        1     in     642.24
``scan_en``          1     in     658.08
``reg_rst_n``        1     in     673.92
``reg_clk``          1     in     689.76
``reg_req``          1     in     705.60
``reg_write``        1     in     720.96
``reg_addr``         12    in     736.80       910.08
``reg_wdata``        32    in     925.92       1,414.08
``clk``              1     in     1,429.44
``rst_n``            1     in     1,445.28
``reg_ack``          1     out    1,461.12
``reg_rdata``        32    out    1,476.96     1,965.12
``scan_out``         8     out    1,980.48     2,090.88
===================  ====  =====  ===========  ==========

3 Supplies
==========

3.1 Supply pins
---------------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
array supply (``VDDARRAY``) is joined to ``VDD`` inside the block. The supply
pins are the block's TopMetal1 straps, which run north to south over the whole
die height and are listed in the following table (release run, LEF).

=======  ======  ==============  =============  =========  =========
Net      Straps  First x, um     Last x, um     Pitch, um  Width, um
=======  ======  ==============  =============  =========  =========
``VSS``  34      49.80           2,544.60       75.60      2.20
``VDD``  34      87.60           2,582.40       75.60      2.20
=======  ======  ==============  =============  =========  =========

The x values are strap centres, and the straps of the two nets alternate
37.80 um apart. Inside the block the straps reach the Metal1 rails of the
standard-cell rows through via stacks of two columns, and over the macros
they reach horizontal Metal5 straps (2.0 um wide at a 20 um pitch), which join
the macros' Metal4 supply pins (Design Plan, section 7.4).

3.2 Feeding the straps
----------------------

The chip grid must feed every strap of both nets at its north and south ends
at least, because the block's IR-drop analysis placed its ideal sources
there (68 a net). It may feed them more densely, from TopMetal2 through
TopVia2 onto the straps, which can only lower the block's drop. A strap fed
at one end only, or not at all, is outside what was analysed.

On the workload the DME revision draws 82.9 mW at the typical corner, about
69 mA on each rail, or about 2 mA a strap (release run, sign-off power). The
SRAM macros count for 0.007 mW of this, which is what the kit's Liberty model of
the macro gives, so this figure and the IR drop below hold only as far as
that model does.

3.3 IR-drop budget
------------------

The specification limits the static IR drop to 3% on each rail. Because the
drops of the block and of the chip grid add, the limit is shared between the
two levels. The block's share is its measured drop, and the chip keeps the
rest, from its supply pads to the strap ends, as listed in the following
table. The block's figures are the release run's sign-off IR check, static,
at 1.2 V, on the workload's activity at the typical corner.

=====================  =====  ===========================  ==========================
Revision, rail         Limit  Block drop                   Left to the chip
=====================  =====  ===========================  ==========================
DME, ``VDD``           3%     0.86% (10.3 mV)              2.14% (25.7 mV)
DME, ``VSS``           3%     0.69% (8.28 mV)              2.31% (27.7 mV)
DME/TACAN, ``VDD``     3%     1.27% (15.2 mV)              1.73% (20.8 mV)
DME/TACAN, ``VSS``     3%     1.37% (16.4 mV)              1.63% (19.6 mV)
=====================  =====  ===========================  ==========================

The worst point of DME on ``VDD`` lies at a clock buffer of lane 8 in the
east half of the die, (1,621, 790) um, and on ``VSS`` at a buffer of the core
clock tree in the west half, (447, 960) um. Those of DME/TACAN lie at clock
buffers of lane 10's bank, (2,174, 986) um on ``VDD``, and of lane 3,
(441, 960) um on ``VSS``. A chip that uses either revision must meet the
smaller of the two revisions' shares.

3.4 Grid current density
------------------------

The current density of the block's grid is checked by ``flow/check_current.py``
on the currents of sign-off's IR-drop analysis, against the kit's limits at
105 °C (*SG13G2 Process Specification*, section 2.15): 1 mA/um on Metal1,
2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1, 0.4 mA a cut on Via1 to
Via4 and 1.4 mA a cut on TopVia1. Each wire is judged at the narrowest width
and each via stack at the fewest cuts of its layer. The results are listed in
the following table (both from the release run).

=====================  ==================================================
Revision               Grid current density
=====================  ==================================================
DME                    worst 0.42 of the limit (Metal1 rail of VDD, 0.184 mA)
DME/TACAN              worst 0.57 of the limit (Metal1 rail of VSS, 0.250 mA)
=====================  ==================================================

4 Routing layers
================

Signals are routed on Metal1 to Metal5, and the grid uses Metal1, Metal5 and
TopMetal1. The use of each layer is listed in the following table, with the
signal wire length of the DME revision in the release run's routing check.

=============  =========================================  ==============  ================
Layer          Use in the block                           Signal wire, m  Over the block
=============  =========================================  ==============  ================
Metal1         cell rails, short signal wires             0.15            closed
Metal2         signals                                    2.02            closed
Metal3         signals                                    3.39            closed
Metal4         signals, signal pins, SRAM supply pins     2.82            closed
Metal5         signals, supply straps over the macros     1.76            closed
TopMetal1      supply straps (the supply pins)            0               closed
TopMetal2      not used                                   0               free
=============  =========================================  ==============  ================

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so chip
wiring may cross the block on TopMetal2 only and reaches the block only at
the edge pins and the strap ends or, through TopVia2, on the straps.

5 Clocks and timing
===================

5.1 Clocks
----------

The block has two clocks, which are asynchronous to each other and are
listed in the following table.

=============  =============  ============  ====================================================
Clock          Period         Uncertainty   Domain
=============  =============  ============  ====================================================
``clk``        6.25 ns        190 / 50 ps   core and SRAMs
``reg_clk``    25 ns          750 / 50 ps   register port front end (72 flops, 76 in DME/TACAN)
=============  =============  ============  ====================================================

Uncertainty is given for setup and hold. The chip needs no phase relation
between the two clocks. The only crossings are in the register port, a
four-phase request and acknowledge through two-flop synchronizers, with the
request bundle and the read data held stable under them. In scan shift both
clocks run at 25 MHz from the tester, in phase (section 7).

The block's clock trees start at the ``clk`` and ``reg_clk`` pins. The port
budgets of section 5.2 count from the mean clock arrival at the block's
registers, whose values in the release run's sign-off are listed in the
following table, in ns.

=================  =========  =============  ===============  ===================
Corner             DME        DME            DME/TACAN        DME/TACAN
                   ``clk``    ``reg_clk``    ``clk``          ``reg_clk``
=================  =========  =============  ===============  ===================
slow_1p08V_125C    2.44       0.71           2.48             0.84
typ_1p20V_25C      1.53       0.46           1.57             0.52
fast_1p32V_m40C    1.01       0.31           1.04             0.34
=================  =========  =============  ===============  ===================

At the slow corner the port registers of ``clk`` lie within 0.30 ns of the
mean in DME (234 registers) and within 0.13 ns in DME/TACAN (236), and those
of ``reg_clk`` within 0.011 ns (65) and 0.018 ns (69). The chip's clock tree
must balance the registers that talk to the block against the insertion delay
of the revision it builds, so that the budgets below hold at the chip level.

5.2 Port budgets
----------------

Each interface has one budget, which is the specification's and holds in both
directions. The ready input of a stream takes its stream's budget. The
budgets are listed in the following table, where the room is the period less
the budget and the setup uncertainty at the slow corner.

======================  ========================================  =========  ==========  ========
Interface               Ports                                     Input, ns  Output, ns  Room, ns
======================  ========================================  =========  ==========  ========
Sample ingress          ``smp_*``                                 2.2                    3.86
Interrogation events    ``intg_*``                                3.1        3.1         2.96
Reports                 ``rpt_*``                                 3.4        3.4         2.66
Log readout             ``log_*``                                 2.8        2.8         3.26
Register port           ``reg_req``, ``reg_write``,               10         10          14.25
                        ``reg_addr``, ``reg_wdata``,
                        ``reg_ack``, ``reg_rdata``
======================  ========================================  =========  ==========  ========

Minimum delays are 0 ns. The budgets were signed off with every input driven
by ``sg13g2_buf_4`` and every output loaded by 20 fF, so a chip that drives
an input more weakly or loads an output more heavily must check the path
itself. ``rst_n``, ``reg_rst_n`` and ``scan_in`` have no budget in functional
mode. Paths from them are bounded to 6.25 ns and have no hold relation.
``test_mode`` and ``scan_en`` are static in both modes and are not timed. In
scan shift every other port has 10 ns each way, a quarter of the 40 ns
period.

5.3 Timing model
----------------

``flow/handoff.tcl`` writes each Liberty model in its own session, which
loads the final database with one corner's libraries and reads ``func.sdc``
with ``set_driving_cell`` turned into a command that does nothing, so that no
input driver, the clock's included, is built into any arc. The clocks are
propagated. The session then extracts the layout, writes and reads back the
corner's SPEF and writes the model. The following points apply to the models.

* The models describe functional mode only. ``test_mode`` and ``scan_en``
  are held at 0, so they and ``scan_out`` have no arcs. Shift timing at the
  chip level needs the block's netlist and SPEF with ``shift.sdc``.
* The clock insertion delay of section 5.1 is inside the arcs. Input setup
  times are therefore negative and hold times large against the ``clk`` pin,
  and clock-to-output delays include the insertion delay. At the slow corner
  with 0.1 ns transitions, ``smp_i`` has setup times of -1.10 to -0.12 ns
  and hold times of 0.63 to 1.50 ns, and at the lightest load of the tables
  ``rpt_data`` has delays of 3.22 to 4.13 ns and ``log_data`` of 3.38 to
  4.27 ns.
* ``rst_n``, ``reg_rst_n`` and ``scan_in`` appear as setup arcs only, from
  their 6.25 ns bounds.
* The model leaves out path exceptions given with ``-through`` or ``-to``,
  and its writer warns that it may be too tight for that reason.
* Early times are in the timing groups that carry ``sdf_cond : "1'b1"``, and
  late times in those without.
* The SPEF capacitance is scaled through ``*C_UNIT`` by 1.12 at the slow
  corner and 0.88 at the fast corner, the factors that sign-off applies. The
  chip's timer must not scale it again.
* The models were written on the router's own extraction. Their sessions read
  worst slacks of +0.17 ns setup and +0.07 ns hold at the slow corner,
  +1.26 and +0.07 ns at typical, and +1.79 and +0.04 ns at fast, without
  input drivers. Sign-off of the same layout reads +0.095 and +0.070 ns at
  slow, +1.338 and +0.063 ns at typical, and +1.825 and +0.044 ns at fast.
  The models abstract the block's ports and do not replace its sign-off.

5.4 Constraints
---------------

The hand-off ``func.sdc`` and ``shift.sdc`` stand alone. They source no
installed file and call no procedure, so any SDC reader takes them as they
are. ``make handoff`` writes each in a session of its own, which loads the
final database with the slow and fast libraries and the hand-off SPEF of both
corners, reads the mode's SDC from ``constraints/`` with the clock trees
built, and writes the constraints out again with ``write_sdc``. Every
collection of the source is thereby expanded into named ports, pins and
cells, and the clocks are propagated. The driving cell lines name no library,
so ``sg13g2_buf_4`` is taken from the libraries that the reader loads.

The sources count each port delay from the mean clock arrival of the clock's
registers through a helper of the sign-off command, which picks the register
nearest the mean as the reference pin. The hand-off files name that register
in every port delay (``-reference_pin``). It is the register nearest the mean
at the slow and the fast corner together, as the helper picks it in a session
with both corners. The reference registers are listed in the following table.

=========  ===========  ==========================================================================================
Revision   Clock        Reference pin
=========  ===========  ==========================================================================================
DME        ``clk``      ``g_lane[11].u_tile.u_window.near_i[64]$_DFF_P_/CLK``
DME        ``reg_clk``  ``u_reg_port.request_wdata[1]$_DFFE_PP_/CLK``
DME/TACAN  ``clk``      ``g_lane[5].u_tile.u_regs.memory_ticks[12]$_DFF_PP0_/CLK``
DME/TACAN  ``reg_clk``  ``u_reg_port.request_addr[8]$_DFFE_PP_/CLK``
=========  ===========  ==========================================================================================

``make check_handoff_sdc`` reads each hand-off SDC, and in a separate session
its source, in OpenSTA on the hand-off netlist and SPEF at the slow and fast
corners, one corner a session. A read must give no error or warning, no object
query of the SDC may find nothing, and a hand-off SDC that sources a file
fails. The worst setup slack, the worst hold slack and the setup and hold
slack at every port of the two readings must then agree within a tolerance.

The tolerance is the clock arrival difference between the reference registers
of the two readings, which the check measures in each session, plus 0.1 ps of
rounding, and it may not exceed 10 ps. The difference arises because a
session of one corner has the helper pick the register nearest that corner's
mean, while the hand-off file names one register for both corners. Paths that
neither start nor end at a port read the same to the printed 0.1 ps. The
figures of the release run are listed in the following table, in ns.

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

In functional mode the worst setup path of both revisions at the fast corner
starts at ``rpt_ready``, so its slack moves with the reference register. The
slacks are the open timer's on the hand-off SPEF, not sign-off's on its own
extraction, and serve to compare the two files only. Sign-off's figures are
those of section 5.3.

``make check_handoff_sdc_selftest`` raises the maximum input delay of
``smp_valid`` by 0.1 ns in a copy of the hand-off ``func.sdc`` and hands off
``constraints/func.sdc`` unchanged. It passes only if the check fails on
both, on ``smp_valid`` and on the sourced file. The check and its self-test
run among the project's own checks in ``make signoff``.

6 Reset
=======

The block has two asynchronous resets, ``rst_n`` for the core and
``reg_rst_n`` for the register port front end. Either may be asserted alone
(Interface Specification, section 8). A core reset is applied as follows.

1. ``rst_n`` is asserted. The reset reaches every region at once, without
   a clock, and ``intg_ready``, ``rpt_valid`` and ``log_valid`` go
   to 0.
2. ``rst_n`` is released while ``clk`` runs. The release passes the core
   synchronizer and then a synchronizer in each region (three spine regions
   and 13 lanes), two edges each, so every core flop leaves reset at the
   fourth ``clk`` edge after the release and ``intg_ready`` rises one edge
   later. The chip waits for ``intg_ready`` rather than counting edges.
3. The interrogator asserts ``intg_sync`` for one cycle after ``intg_ready``
   has risen and no later than its first event, which may be taken at the
   same edge. Until then the time base holds an unspecified value, and no
   interrogation can be matched (Interface Specification, section 3.3).
4. Every histogram is cleared in the 512 cycles after the release. Replies
   that arrive in that time are logged and tracked but not counted, and the
   ``STATUS`` register shows each station's clear.

``reg_rst_n`` releases through its own synchronizer in two ``reg_clk``
edges and leaves the core running. A register access that meets either reset
completes as the Interface Specification, section 8, states. In test mode the
synchronizers are bypassed and both reset pins act on the flops directly, so
the tester holds them at 1 during shift.

7 Scan
======

Every flop is in one of 8 scan chains, stitched by location after placement.
Each chain enters at ``scan_in[n]`` and leaves at ``scan_out[n]`` on the
north edge. ``scan_out`` is the chain's last flop gated by ``test_mode``, so
it is 0 in functional mode. The test pins are used as listed in the
following table.

================  =============  ===========  =================================================
State             ``test_mode``  ``scan_en``  Effect
================  =============  ===========  =================================================
Functional        0              0            clock gates follow their enables, resets synchronized
Shift             1              1            flops take their scan inputs, every clock gate open,
                                              reset synchronizers bypassed
Capture           1              0            clock gates follow their enables, reset synchronizers
                                              bypassed, not timed
================  =============  ===========  =================================================

The chains of the release run's DME layout, as its stitch stage and the
gate-level shift check (``make scan_shift``, passed) measured them, are
listed in the following table.

=====  ===========  =============  ===================================================
Chain  Scan flops   Lockup latch   Order
=====  ===========  =============  ===================================================
0      3,422        none           ``clk`` flops
1      3,422        none           ``clk`` flops
2      3,422        none           ``clk`` flops
3      3,422        one            ``reg_clk`` flops, lockup latch, ``clk`` flops
4      3,422        one            ``reg_clk`` flops, lockup latch, ``clk`` flops
5      3,422        none           ``clk`` flops
6      3,422        none           ``clk`` flops
7      3,423        none           ``clk`` flops
=====  ===========  =============  ===================================================

The chains hold all 27,377 flops. The two lockup latches (``scan_lockup_3``
and ``scan_lockup_4``, ``sg13g2_dllrq_1``) are open while ``reg_clk`` is low
and hold the last ``reg_clk`` bit for half a period, so they work only when
the tester gives both clocks in one phase. They add no shift cycle. No test
patterns are generated for the block, and the SRAMs are not in the chains.

8 SRAM ties
===========

The 17 macros (``RM_IHPSG13_1P_256x32_c2_bm_bist``) are wrapped by
``dme_sram_256x32``, which ties the pins that the functional port does not
use as listed in the following table.

==================  ===========  ==============================================
Macro pin           Tied to      Note
==================  ===========  ==============================================
``A_DLY``           1            as the macro requires
``A_BIST_EN``       0            functional port selected
``A_BIST_CLK``      0
``A_BIST_MEN``      0
``A_BIST_WEN``      0
``A_BIST_REN``      0
``A_BIST_ADDR``     0 (8 bits)
``A_BIST_DIN``      0 (32 bits)
``A_BIST_BM``       0 (32 bits)
``VDDARRAY``        ``VDD``      joined in the grid
==================  ===========  ==============================================

The BIST port is therefore not reachable from the chip. The histogram macros
can be read through the ``HISTOGRAM`` register window and the log macros
through the log readout stream.

9 Revisions
===========

Both revisions have the same pins, outline and macro placement. Software
tells them apart by the ``ID`` register at address 0x000, whose values are
listed in the following table (Interface Specification, section 7.2).

=============  ==============  ============  ================  ============
Revision       ``ID``          Bits 31:16    Bits 15:8         Bits 7:0
=============  ==============  ============  ================  ============
DME            0x444D010D      0x444D        0x01              0x0D (13 lanes)
DME/TACAN      0x444D020D      0x444D        0x02              0x0D (13 lanes)
=============  ==============  ============  ================  ============

In DME the registers from 0xC00, ``CONFIG.BURSTS`` and ``REFERENCES`` read
0, and no bearing record (type 3) appears on the report stream.

10 Verification scope
=====================

10.1 Checks of the DME revision
-------------------------------

In the release run 30 checks of the sign-off command passed and four did not
apply (frozen, rebuilt, levels and faults, which the DME configuration does
not use). The project's gate-level scan shift and four-state reset checks, its
floorplan, routing and overflow checks and the equivalence of the routed
netlist with the RTL passed as well. The floorplan check passed with the
utilization after placement listed as an open item in each revision, at 63.0%
against the specification's 59% in DME and at 69.4% against 64% in DME/TACAN.
The following table gives the scope of the checks that chip integration
depends on, and what they leave out.

================  ======================================  =============================================
Check             Result in the release run               Not covered
================  ======================================  =============================================
DRC               590 rules of the kit's deck,            the kit's extra rules (over 40 minutes on one
                  0 violations                            core without finishing), metal density, the
                                                          inside of the SRAMs (black boxes)
LVS               263,481 instances, 132,047 nets and     the inside of the SRAMs (black boxes)
                  305 ports, clean
Routing           0 opens, 0 shorts, 0 router             some LEF58_ENCLOSURE rules, which the
                  violations, no net above Metal5         router's checker skips
Antenna           0 nets over a rule
IR drop           section 3.3                             dynamic drop, feeds other than the strap ends
Power             82.9 mW at typical on the workload      glitch power (the activity comes from a run
                                                          without cell delays)
Timing            setup and hold in both modes at three   capture in test mode
                  corners, 5% OCV, met
Equivalence       routed netlist equal to the             proof of 568 of 84,917 compare points (64
                  synthesized netlist and the RTL         random runs of 20,000 cycles stand in), scan
                                                          mode, ``scan_out``
Grid current      section 3.4                             temperature above 105 °C, the limits' condition
================  ======================================  =============================================

10.2 DME/TACAN
--------------

In the DME/TACAN release run 31 checks of the sign-off command passed, the
frozen check among them, and three did not apply (rebuilt, levels and
faults). Its checks have the scope of section 10.1, with 256,392 instances
and 147,450 nets compared by LVS, and 562 of 93,806 compare points of the RTL
comparison resting on random runs. The own equivalence job proves the routed netlist with the RTL's
unknown values free, and the final global route has no gcell edge over the
adjusted capacity. The tiles' events reach the correlator on registered
chains, F(s) = 1 to 8 cycles (Interface Specification, section 5.10), which
no chip-level path sees. The figures of the release run are listed in the
following table.

============================================  ==================================================
Figure                                        DME/TACAN
============================================  ==================================================
Outline and pins against the DME final DEF    equal (sign-off frozen, 3 of 3; abstracts compared)
Setup slack, func, slow corner                +0.082 ns
Hold slack                                    +0.066 ns
Clock slew at typical                         105 ps
Static IR drop, ``VDD`` and ``VSS``           1.27% and 1.37%
Grid current density                          worst 0.57 of the limit
Power on the workload                         85.6 mW
Scan chain lengths                            3,792 or 3,793 flops in eight chains
DRC, LVS, routing, antenna                    clean
============================================  ==================================================
