=====================================================
DME/TACAN Reply Processor: Design Plan
=====================================================

1 Design
========

``dme_rp`` is the reply processor of an avionics navigation receiver. It gives
the aircraft a DME/DME position when GNSS is lost, by ranging to up to 14 ground
stations at once. The channelizer beside it sends one tagged 12-bit I/Q sample
per core cycle for up to 32 channels at 5 MSPS each, which sets the core clock
at 160 MHz. The block is built in IHP SG13G2, flat, in two revisions from one
RTL tree: ``dme_rp`` (DME) and ``dme_rp_tacan`` (DME/TACAN). Both have the top
module ``dme_rp``, the same ports, outline, pins and macro placement, and the
same targets. What the ports and registers show is specified in the interface
specification. This plan gives the units, clocks, memories, floorplan and
budgets.

The number of station tiles is ``LANES`` in the revision package
(``dme_rev_pkg``), 13 in both revisions. The station number is 4 bits wide at
any ``LANES`` from 8 to 16, and the macro count is ``LANES`` + 4. ``LANES`` was
set after the first synthesis to come nearest the specified size, as section 4.4
derives.

2 Units
=======

2.1 Unit list
-------------

The units are listed in the following table, with L for ``LANES``. Every unit
is one module in one file under ``rtl/``.

=========================  ======  ==============================================================
Module                     Copies  Function
=========================  ======  ==============================================================
``dme_rp``                 1       top level, interconnect
``dme_ingress``            1       pin registers of samples and events, sample spine, event register
``dme_timebase``           1       time base, tick, histogram slot phase
``dme_tile``               L       one station: the seven units below
``dme_sample_window``      L       channel match, 21 I/Q samples
``dme_matched_filter``     L       folded 21-tap FIR, one multiply-accumulate shared by I and Q
``dme_envelope``           L       magnitude of the filtered I/Q
``dme_edge_timer``         L       pulse detection, peak, half-amplitude crossing to 1/64 sample
``dme_pair_decoder``       L       X and Y pairs, pair queue of two
``dme_tracker``            L       search, track, memory, reports
``dme_tile_regs``          L       per-station settings and counters
``dme_hist_bank``          L       histogram update loop, capture register, clear, one SRAM
``dme_assoc``              1       arbiter, interrogation table, delay, bin, commands, counters
``dme_log``                1       ping-pong pages in four SRAMs, readout stream
``dme_report_arb``         1       round robin over the trackers onto the report stream
``dme_reg_port``           1       register port front end and its crossing into the core
``dme_regs``               1       global registers, register bus
``dme_clock_gate``         many    wrapper of ``sg13g2_slgcp_1``
``dme_sync``               many    two-stage synchronizer
``dme_reset_sync``         18      reset synchronizer with scan bypass
``dme_sram_256x32``        L + 4   wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
=========================  ======  ==============================================================

2.2 Internal interfaces
-----------------------

All internal interfaces are in the ``clk`` domain and registered at the driving
unit. The signals between units are listed in the following table.

=======================  ========================  ===============================================================
From, to                 Signals                   Protocol
=======================  ========================  ===============================================================
ingress to tiles         ``smp_bus_valid``,        broadcast, two register stages; ``smp_bus_time`` is T of the
                         ``channel``, ``i``,       sample's pin edge
                         ``q``, ``time[31:0]``
ingress to engine        ``event_valid``,          one event per cycle at most, never refused
                         ``station``, ``time``,
                         ``sync``
tile to engine           ``pair_valid``,           head of the tile's pair queue; ``pair_take`` pops it
                         ``pair_time[32:0]``,
                         ``pair_mode``,
                         ``pair_take``
engine to banks          ``hist_cmd_valid``,       broadcast; ``read`` is 1 for a register read, 0 for an
                         ``station``, ``read``,    increment; at most one command every two cycles
                         ``word[7:0]``,
                         ``byte[1:0]``,
                         ``delay[20:0]``
banks to engine          ``hist_ret_valid``,       OR of registered returns, zero when idle; same latency for
                         ``data[31:0]``,           every bank; for an increment ``data[7:0]`` is the new count
                         ``not_counted``
bank to tracker          ``reply_valid``,          one per matched pair of the station
                         ``delay``, ``count``
tile to bank             ``clear_request``,        a one-cycle request; ``clearing`` is the bank's status
                         ``clearing``
engine to log            ``log_rec_valid``,        never refused; the log drops and counts
                         ``log_rec[63:0]``
tracker to report arb    ``report_valid``,         held record; ``report_take`` clears it
                         ``report_data[63:0]``,
                         ``report_take``
regs to units            ``rbus_req``,             a one-cycle request; the addressed unit answers once with
                         ``write``, ``addr``,      ``rbus_ack`` and data, at least one cycle later; returns are
                         ``wdata``                 zero when idle and are ORed
timebase to units        ``time_pin[31:0]``,       time of the current pin-register contents; tick pulse;
                         ``tick``, ``phase``       ``phase`` 1 marks histogram read slots
=======================  ========================  ===============================================================

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The block has two clocks, listed in the following table.

=============  ==========  ============  ============================  ===============================
Clock          Period      Uncertainty   Domain                        Source
=============  ==========  ============  ============================  ===============================
``clk``        6.25 ns     190 / 50 ps   core, SRAMs                   north edge
``reg_clk``    25 ns       750 / 50 ps   register port front end       north edge
=============  ==========  ============  ============================  ===============================

The two clocks are asynchronous. Only ``dme_reg_port`` holds ``reg_clk``
registers. Every crossing goes through ``dme_sync`` or is qualified by a
synchronized request or acknowledge.

3.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
``dme_reset_sync`` in their own domains. The core reset is then released
again by a regional synchronizer in each spine region (south, engine and
north) and in each lane, all on the same clock edge, so that no reset net
spans the die. Each regional synchronizer is placed in the region that it
serves. The report arbiter (on the south reset) and the time base (on the
north reset) stand in the middle region from run 28, so their reset nets
reach from the south and north spine into the middle; sign-off reads their
recovery slack with the rest. In scan shift (``test_mode`` 1) the
synchronizer is bypassed and the reset pin reaches the flops directly. The
request bundle of the register port and its read-data hold register have no
reset, so that a reset of one side cannot corrupt an access in flight.

3.3 Modes
---------

In ``func`` mode ``test_mode`` and ``scan_en`` are 0 and the clock gates follow
their enables. In ``shift`` mode both are 1, both clocks run at 25 MHz from the
tester, every clock gate is opened through its test input, and the reset
synchronizers are bypassed.

3.4 Clock gates
---------------

Every clock gate is a ``dme_clock_gate`` and is enabled by the activity of the
registers behind it. The kit has no flop with a load enable, so a register
that must hold costs an and-or-invert cell and an inverter a bit, while a gate
holds a whole group for one cell. The design therefore gates each group of
registers that holds together: the sample window on a taken sample and while
the filter turns its far half, the filter during its busy cycles, the envelope
and edge timer while a filter output or a crossing search is in flight, the
pair decoder on a timed pulse or a take, the tracker on a reply, a tick, a
report take or a register write, the table rows of the engine on their own
writes, and the bank's stages on their own commands. The tracker's tick
enable keeps its memory timer running on a silent channel. The design has
about 400 gates. One gate a unit was tried and would have cost 30,000 cells
(run 03 of the run record).

4 Pipeline
==========

4.1 Tile
--------

A tile takes one sample every 32 cycles. The filter computes its 22 products
within the slot, so its initiation interval is one sample. The latency from a
sample at the pins to the pair event that it completes is fixed at 40 cycles,
against a limit of 64: three register stages to the tile, 24 for the filter's
products, two for the envelope, and the edge timer's search and division and
the pair decoder's steps in the rest.

A pulse is timed on the base of its crossing sample, which lies up to 16
samples before the sample that ends the pulse, and any number of zeros of T
can fall between them. The edge timer therefore keeps with each history entry
a flag, set where T passed zero since the previous sample, and the five low
bits of the sample's time, which is then below 32. It also keeps the whole
time of the oldest entry, taken back from each new sample while no zero lies
between them. The crossing search walks the entries oldest first and counts
samples from the oldest entry or from the last flagged one. This costs about
140 registers a tile.

4.2 Association
---------------

The engine takes a pair at most every two cycles, round robin over the tiles'
queues, and issues one histogram command for it. The sample stream alone
offers at most ``LANES`` pairs in 32 cycles, below the engine's rate, so the rate is
measured on bursts of replies at one range on channels in consecutive slots.

4.3 Timestamp constant
----------------------

The pulse time is the crossing of half the filtered envelope's peak, which lags
the received pulse's half-amplitude point by the filter's group delay of 10
samples (640 units) less the earlier crossing of the wider filtered pulse. The
reference model measures the difference on a standard pulse (Gaussian, 3.5 us
wide at half amplitude) at 64 sub-sample offsets and gives 493 units, with a
spread of one unit. That constant is subtracted from every pulse time, so a
reply at a known range lands in its bin.

4.4 Size and lanes
------------------

The first synthesis of the full RTL at 14 lanes gave 144,509 cells, of which
27,824 were registers, against the specification's 100,000 for DME and 108,000
for DME/TACAN. A tile came to about 8,800 cells, above the plan's 5,700,
because the pulse list and the crossing search were built as parallel
comparators. Stepping both over their entries brought the tile to about 6,300
cells. The following table gives the synthesized size against ``LANES`` after
that change (run 02 of the run record).

=======  ========  =========  ==============================================
LANES    Cells     Registers  Against the specification
=======  ========  =========  ==============================================
12       93,558    23,870     DME 6% under 100,000
13       100,625   25,658     DME within 1% of 100,000; DME/TACAN, with about
                              8% more logic, within 1% of 108,000
14       107,773   27,446     DME 8% over; DME/TACAN about 7% over
=======  ========  =========  ==============================================

``LANES`` is therefore 13, and the macro count 17.

5 Memories
==========

The design has ``LANES`` + 4 macros of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
(416.64 x 118.78 um), 17 at 13 lanes, each behind ``dme_sram_256x32``.
``A_DLY`` is tied to 1 and ``A_BIST_EN`` to 0, as the macro's datasheet
requires.

A histogram bank holds 1,024 bins of 8 bits in one macro. Its port alternates
between a read slot and a write slot on the common ``phase``. An increment
reads its word in a read slot, the output is captured beside the macro in the
next cycle, and the saturating increment of the addressed byte is written in
the next write slot, with the byte in all four lanes and the bit mask selecting
it. An increment of the same word and byte that follows takes its value from
the write-back register. The log has two pages of two macros side by side, 256
records of 64 bits each.

6 Partitioning
==============

The design is implemented flat, as one level, in both revisions. At about
100,000 synthesized cells it fits one sign-off run on this machine, and flat
timing needs no budgets between levels. Because there is no hardened
partition, there is no flat timing script across levels and the IR-drop limit
of 3% applies to the one level. Tiles and the spine units are placed by region,
and the capture registers in the macro channels.

7 Floorplan
===========

7.1 Outline
-----------

Utilization is the placed standard-cell area, after placement and its repair
and before the clock tree, without fill, decap or tap cells, over the core area
less the macros' area. Under this definition the specification's figures agree:
1.76 mm² of cells at 59% for the base and 1.90 mm² at 64% for DME/TACAN, in one
outline. The core is therefore the macro area plus the placed cell area over
0.59, as near 4:3 as the macro columns allow. The first floorplan takes the
first synthesis's cell area plus 10%, and the outline is fixed from the
measured placed area at base RTL freeze.

The outline was fixed at RTL freeze from run 13, whose placement measured
2,456,008 um² of standard cells. With the macros' 841,304 um² this gives a
core of 5.004 mm² at 59%, which is snapped to the site and row grid at a
height over width of 0.75. The frozen outline is listed in the following
table, with the placement of run 28, the last layout taken through the whole
sign-off run, on it.

=================================  =======================================
Figure                             Value
=================================  =======================================
Core                               2,583.36 x 1,939.14 um, 5.009 mm²
Die                                2,607.36 x 1,969.38 um, 5.135 mm²
Height over width, die             0.755 (4:3 is 0.75)
Macro area, 17 macros              0.841 mm²
Placed standard-cell area, run 28  2.463 mm²
Utilization, run 28                59.1%
=================================  =======================================

DME/TACAN keeps this outline; its 8% more logic gives about 64%. The edge
timer's sample times (section 4.1) added about 140 registers to each tile,
and the placements of runs 54 and 55 measure 2.625 mm² of cells at 63.0%
for the base and 69.4% for DME/TACAN, against the specification's 59% and
64%.

7.1.1 RTL freeze
~~~~~~~~~~~~~~~~

The RTL of the DME revision is frozen at the state of run 13. Runs 13 to 29
took it through layout with no RTL change, and runs 20, 22 and 28 through
the whole sign-off run, and
the misses of runs 13 to 21 had layout causes that were mended in the flow.
A later RTL change needs a reason from a sign-off report, a review finding or
a failing test, and is recorded in the run record. Run 16's sign-off report
showed setup misses on the register read bus from the spine to the far lanes,
a one-cycle broadcast to all 13 lanes, which could have called for a
register stage on it. Runs 17 and 18 traced them to the flow, which counted
each via at 2 ohms where the technology LEF and sign-off count 20 ohms, and
left out sign-off's capacitance factor at the slow corner. With both in the
flow the frozen RTL meets setup on that bus, so the register stage was not
added.

7.2 Macros
----------

The macros stand in two columns, at the west and east edges of the core, so
that no macro lies between a tile and the south edge. Metal5 is the only signal
layer over a macro and runs east-west, so a north-south route cannot cross a
row of macros, and the columns keep the middle of the die free. Macros are
placed R0 or MX, never rotated, because their Metal4 supply pins must stay
vertical under the Metal5 straps. Each macro's signal pins lie on one long
edge, on Metal2. Macros are paired with their pin edges facing an 80 um
channel, which holds only the capture registers, the hold cells of the SRAM
inputs and the tie cells. At 13 lanes the west column holds, from south to
north, one log page and banks 0 to 6 in five channels (1,469 um), and the east
column one log page and banks 7 to 12, whose top bank has a channel of its
own.

7.3 Regions
-----------

The regions are listed in the following table.

====================  ===============================================  ==============================================================
Region                Place                                            Contents
====================  ===============================================  ==============================================================
Macro columns         west and east core edges, 417 um wide            log pages, banks 0 to 6 (west) and 7 to 12 (east), capture registers
Tile stripes          beside the columns, as many as the banks         one tile each, at its bank's channel mouth
Spine, south          middle, south edge                               ingress, log readout, correlator space
Spine, middle         middle                                           association engine, interrogation table, report arbiter, time base
Spine, north          middle, north edge                               register port, global registers, reset synchronizers
====================  ===============================================  ==============================================================

The tile stripes fill to 84% (78% up to run 50) and the spine regions to
50% (68% up to run 20, 56% up to run 22), because the spine's two vertical
routing layers carry the association engine's own nets and the lanes' buses
that cross it. The engine's middle region fills to 45% of its own taller
area from run 54, which keeps the spine at its width. The stripes' density
rose when the edge timer's sample times made each tile about 7% larger: at
78% the regions took the whole width of their stripes and blocked the
channel mouths (run 50). The
report arbiter and the time base stand in the middle region from run 28: in
the south spine, the report buses of the upper lanes ran the length of the
middle spine, and the free time base spread over the die (record of runs 23
to 29). Every cell that repair or the clock tree adds joins the region where
it stands, and repair cells leave the macro channels. The south-edge pins lie
between the columns. The north edge takes the register
port, the clocks, the resets and the test pins. Space for the DME/TACAN logic
is left in every tile stripe and south of the engine.

7.4 Power grid
--------------

The grid has Metal1 rails, vertical TopMetal1 straps that reach the rails by
via stacks of two columns (which leave more vertical tracks to the router
than full-width stacks), and horizontal Metal5 straps over the macros, which join their
Metal4 supply pins (``VDD``, ``VDDARRAY``, ``VSS``). ``VDDARRAY`` is on ``VDD``.
The block's supply pins are its TopMetal1 straps. Signals are routed on Metal1
to Metal5 only. The static drop is at most 3% of the supply on each rail. Its
analysis feeds the grid only at the ends of the TopMetal1 straps on the north
and south edges, which is harsher than the chip's grid will be.

8 Timing budgets
================

The slow corner (1.08 V, 125 °C) sets the period, with 5% derates early and
late. The budgets are listed in the following table.

================================  ===================================================================
Path                              Budget at the slow corner
================================  ===================================================================
Register to register              6.25 ns less 0.19 ns uncertainty, about 0.45 ns clock-to-output and
                                  0.35 ns scan-flop setup, so about 5.0 ns of logic and wire after derate
SRAM output to capture register   5.44 ns at most, 5.71 ns with derate, so about 0.3 ns before any
                                  clock advance
Register to SRAM input            setup up to 0.97 ns
SRAM input hold                   about 1.0 ns at slow and 0.36 ns at fast, at working slews
SRAM clock                        0.6 to 0.8 ns ahead of the bank's registers, which gives the output
                                  path about 1 ns and covers most of the input hold; one delay cell a
                                  pin mends the rest
Engine to farthest bank           up to 1.8 mm of wire each way, register to register
Clock                             slew at most 150 ps at typical, fanout at most 8
================================  ===================================================================

The port budgets are those of the specification. Each interface has one
budget, which holds in both directions, so the ready signals of a stream take
the budget of their stream. The room is the period less the budget and the
setup uncertainty, as listed in the following table.

======================  =====================  ======================  ===================
Interface               Input delay max (ns)   Output delay max (ns)   Room at slow (ns)
======================  =====================  ======================  ===================
Sample ingress          2.2                                            3.86
Interrogation events    3.1                    3.1                     2.96
Reports                 3.4                    3.4                     2.66
Log readout             2.8                    2.8                     3.26
Register port           10                     10                      14.25
======================  =====================  ======================  ===================

Minimum delays are 0 ns. Each input is driven by ``sg13g2_buf_4`` and each
output drives 20 fF. In scan shift every port has 25% of the 40 ns period each
way.

9 Scan
======

Scan is full, in 8 chains of nearly equal length, so that one load takes about
a tenth of a millisecond at 25 MHz. Flops are swapped for their scan versions
after the floorplan and stitched by location after the first global placement.
A chain that passes from ``reg_clk`` flops to ``clk`` flops does so through a
lockup latch. No chain ends on a synchronizer's first stage, and none drives a
lockup latch. ``scan_en`` and
``test_mode`` get buffer trees. A scan-shift simulation runs through every
chain.

10 DME/TACAN revision
=====================

10.1 Bearing
------------

DME/TACAN adds the bearing of one TACAN station to the DME ranging. The
station's rotating antenna modulates every pulse's amplitude at the rotation
rate (15 Hz) and its ninth harmonic, and its main and auxiliary reference
groups mark the phases of both. The interface specification (section 5.9)
gives the groups, the amplitude rule and the recognition rule, and section
5.10 gives the correlator bit for bit. Only the selected station's tile sends
events, so one correlator serves the block, as an airborne receiver tracks one
beacon.

Every tile recognizes the groups of its own mode in its timed pulses, so that
a group is found before its pulses reach the spine, and the pair decoder is
left as it is. The group pulses still form pairs and reach the association
engine, at most 900 a second, where they behave as fruit.

10.2 Events
-----------

A pulse and a reference event share one 36-bit event word: 2 bits of kind,
22 bits of time in bearing units of 0.8 us (3.36 s before it wraps), and 12
bits of amplitude (bits 15:4 of the peak), whose bit 0 carries the mode in a
reference event. At 0.8 us the 135 Hz phase moves by 0.04 degree, far below
the bearing's resolution. Only the selected tile sends, so the tiles' words
are ORed. A tile's word is gated from registers that already hold the pulse
time, peak and group start for at least 96 cycles, behind a registered
two-bit kind.

The words travel to the correlator on two registered chains, one for each
macro column, which run north along the tile stripes in the order in which
the floorplan stacks them. Each tile has one 36-bit stage, which ORs its own
word into the chain and is clock gated while the chain is idle. The west
chain ends at lane 6, on the far side of the spine from the correlator, and
crosses the north spine through one more register (the hop). On run 40 the
stages stand 250 to 390 um apart, and the hop 550 um from lane 6's stage and
850 um from the correlator's input register. The east chain ends at lane 12, beside the correlator. A word
therefore spends 8 - s cycles on the west chain and 13 - s on the east one
(interface specification, section 5.10), at most 8, well inside the
32 cycles that the correlator discards after a restart. Release 1.0 ORed the
words at the top without a register. Its one failing endpoint on run 36 was
a bit of lane 0's word on its way across the die, and about 390 nets entered
the correlator's region at one corner, where the final global route of run
38 left 18 gcell edges over capacity.

10.3 Correlator
---------------

The correlator leaves out the pulses of the latest group and of the group that
it predicts from it, rotates each remaining pulse's amplitude and a unit
vector by the 15 and 135 Hz phases with one CORDIC, and keeps eight sums. At
the end of a window of 2 to 7 rotations it removes the mean amplitude from the
sums, which otherwise leaks the uneven spread of pulse times into the phase,
normalizes them, takes both angles by CORDIC vectoring and resolves the fine
angle's ninefold ambiguity with the coarse one. A reference group is known only
at its end, and holding pulses until then would need a delay line of at least
24 entries, so the blanking is predicted from the group before and widened by
0.8% of the group interval (74 bearing units, 59 us).

The widths follow from the limits of section 5.10 of the interface
specification. The CORDIC runs 14 iterations on 17-bit vectors, with a gain
of 1.647, so a rotated amplitude is at most 26,981. A window holds fewer than
2^20 pulses, so the eight sums take 36 bits and the amplitude sum 32. The
mean-removed sums are normalized to 16 bits before vectoring, which leaves the
angles accurate to a few units of 1/65,536 turn.

10.4 Test rotation
------------------

A window of two rotations lasts 133 ms at 15 Hz, 21 million cycles, and the
chip's testbench simulates about 11,000 cycles a second, so a bearing record
at the real rate would take over half an hour of simulation. The rotation
rate and the group interval are therefore registers (``BEARING_RATE`` and
``GROUP_INTERVAL``), whose reset values give 15 Hz. The testbench sets a
rotation of 500 to 700 us with one or two auxiliary groups, which exercises
every phase of the CORDIC within one run. The reference model's own test
shows the accuracy at the real rate.

10.5 Size and floorplan
-----------------------

Synthesis of DME/TACAN gives 112,882 cells and 28,653 registers, 4.5% above
the 108,000 that the requirements expect and far below the ``cells`` ceiling
of 216,000. The additions are listed in the following table (run 40; the
first three rows are run 35's and did not change).

==============================  ======  =========  ==========
Unit                            Copies  Cells      Registers
==============================  ======  =========  ==========
Reference-group recognizer      13      209 each   60 each
``BURSTS`` and ``REFERENCES``   13      62 each    \-
Peak register of the timer      13      12 each    12 each
Event chain stage               13      135 each   36 each
Hop of the west chain           1       38         36
Bearing correlator              1       6,319      1,234
==============================  ======  =========  ==========

The correlator is larger than the plan's 4,000 cells because its ten 36-bit
sums, its six-entry input buffer (216 flops) and its step sequencer take
1,234 flops. In release 1.0 synthesis counted the OR of the tiles' words
into the correlator, which then had 7,233 cells. The DME netlist built from
the same tree is identical byte for byte to the frozen one.

The outline, pins, macro columns and grid are the base's. The correlator has
a region of its own at 50% over the top of the east macro column, which
leaves the spine as the base has it. Placed in the spine south of the engine,
it widened the spine to 453 um and left the west tiles too little room (run
30). The tile regions are filled to 88% (84% in the base), which leaves a
strip at the channel mouths and the column edges as in the base, and the
spine keeps at least 344 um, the width at which run 28's middle spine routed
without overflow, with the engine at the spine's density (runs 50 to 55).
Each reset synchronizer's test-mode mux joins the region of its
synchronizer. Each chain stage joins its tile's region and the hop the north
spine. Each region's flops without a reset take a tie cell in the region,
which keeps repair's buffering of the tie net inside the region. Run 55
places 69.4% of the core less the macros (release 1.2, run 47: 65.9%),
against the specification's 64%.

10.6 Accuracy and verification
------------------------------

The reference model follows sections 5.9 and 5.10 of the interface
specification bit for bit, and its own test (``python3 model/dme_tacan.py
--self-test``) draws pulse times and peaks at the pulse level from the signal
rule, with 25 ns of timing jitter, 2% amplitude noise and 1,000 pulses a
second from other stations, and runs windows of two rotations through the
correlator. Its results are listed in the following table.

=================================================  ===========  ==========  =========
Cases                                              Records      RMS error   Beyond 1°
=================================================  ===========  ==========  =========
Modes X and Y, 14.88, 15.00 and 15.12 Hz,          18           0.447°      0
bearings 0, 40 and 359.95 degrees
Random bearing, depth and rate, mode X             192          0.497°      9
Random bearing, depth and rate, mode Y             191          0.492°      8
=================================================  ===========  ==========  =========

About 5% of two-rotation windows are therefore more than 1 degree off (worst
1.99 degrees in the random cases). Each tone leaks into the other's sums
because the pulses come at random times, and only a joint fit of both tones
would remove it (design review, T6). A pulse from another station inside a
group restarts the run, so at 1,000 such pulses a second about 13% of the
main groups are not recognized. Their window then runs one rotation longer,
or a loss record follows.

The testbench compares every bearing record with the model's, on a rotation
compressed to 380 to 560 us, in three runs: ``bearing_x`` (mode X with
fruit, pulses 96 cycles apart at the correlator, a lost main group and its
loss record), ``bearing_y`` (mode Y, a change of the selected station and
``intg_sync`` inside windows) and ``bearing_reset`` (a core reset and a
register-port reset alone in mid-correlation). In the DME revision the same
stimulus must give no bearing record and zero registers.
