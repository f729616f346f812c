=====================================================
DME/TACAN Reply Processor: Design Review
=====================================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
reading of the plan against the requirements added findings R13 to R15, and
a review of the floorplan change of run 28 (report arbiter and time base in
the middle spine, spine at 50%, two-column grid vias) added R16. Each
finding below is a failing case that was shown, not a preference. Section 4
holds the findings on the DME/TACAN revision, T16 among them, which was
read from the timing and congestion reports of runs 36 to 38. The fixes are
in the plan and in the interface specification, and each finding names the
testbench run or flow run that covers it. The testbench runs are described in
the test plan (``tb/README.rst``).

2 Findings
==========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With ``rpt_ready`` 1, 1, 0, 1, 1 and a registered ready, one record is dropped and the next sent twice; the log's ``log_last`` and drain count go wrong the same way.
     - high
     - ``rpt_ready`` and ``log_ready`` drive the hold or advance select of their output registers directly. ``intg_ready`` stays registered; the engine takes an event in every cycle, so the buffer behind it never fills and one pin register serves.
     - run ``ready``
   * - R2
     - A reset of one side of the register port breaks an access in flight: (a) a core reset while the acknowledge is in its synchronizer completes a read of cleared data; (b) a register-port reset while the request is in its synchronizer lets the core act on a half-cleared bundle; (c) after a short register-port reset, a stale acknowledge completes the next request with old data.
     - high
     - The request bundle and read-data hold register have no reset; the core acknowledges only while its synchronized request is high and ends silently one whose request fell; the front end raises a request only after the synchronized acknowledge is low and, after its reset, waits until the core has ended the interrupted access.
     - runs ``reset_core`` and ``reset_reg``
   * - R3
     - The 50 um pin channels between macros cannot hold two banks' controllers, capture registers and hold cells (about 90% full before the clock tree).
     - high
     - Channels are 80 um and hold only capture registers, hold cells and ties; the bank controller stands in the tile stripe; a histogram macro takes 8 data and 4 mask nets.
     - floorplan check, runs 04 and 05; routing of run 28, with no overflow in the channels or anywhere else, and repair cells moved out of the channels
   * - R4
     - Counting macros in utilization, 59% for the base gives 62% for DME/TACAN, not 64%; reaching 64% would need 13% more logic.
     - high
     - Utilization is placed cell area over the core area less the macro area.
     - floorplan check, runs 05 and 28 (59.1%)
   * - R5
     - The cell-area estimate had no room for the flops that the plan names: the first outline would sit at 71%.
     - medium
     - The first floorplan is sized from the synthesized area plus the measured growth to placement (28%), and the outline is fixed at RTL freeze.
     - runs 01, 04 and 05
   * - R6
     - SRAM input hold was understated: 1.0 ns at slow and 0.36 ns at fast against a 0.2 to 0.4 ns clock advance, on 1,350 pins.
     - medium
     - SRAM clock pins 0.6 to 0.8 ns ahead of their bank's registers, one delay cell a pin budgeted in the channel.
     - ``make clock_report`` and sign-off hold on run 22 (lead 0.621 to 0.747 ns, hold +0.040 ns at worst)
   * - R7
     - Pulse times lag by the filter's group delay and the filtered pulse's later crossing: every reply lands about 1.28 us late, a third of a bin.
     - medium
     - The timestamp constant (493 units) includes both and is derived by the reference model (plan section 4.3).
     - run ``range``
   * - R8
     - No sample stream can offer one pair every two cycles, so the throughput run could never measure the engine's rate.
     - medium
     - Bursts of replies at one range on channels in consecutive slots; the testbench reads the engine's counters and prints ``FIGURE assoc_cycles_per_pair``.
     - run ``workload``
   * - R9
     - Gating the filter and tracker on the once-per-sample enable gives one product per sample and makes the tracker miss replies outside its slot.
     - medium
     - Each clock gate is enabled by its own group's activity.
     - run ``gating``
   * - R10
     - With no valid or age state in the interrogation table, every entry reads as time 0 after a core reset, and a stale entry matches again after the time base wraps.
     - medium
     - Valid bits, cleared by reset, by ``intg_sync`` and by age, with a modulo-2^32 age compare and a sweep.
     - run ``reset_core``
   * - R11
     - Two interrogations of one station 1,000 us apart: a reply to the first at 150 nmi is binned at 213 instead of 463.
     - medium
     - One station's interrogations are at least 4,152 us apart; a pair that matches both entries takes the newer and is counted as ambiguous.
     - run ``range``
   * - R12
     - The sizing rule can move ``LANES`` to 15 and the macro count to 19, against 18 in the requirements.
     - medium
     - No change: the lanes are the sizing parameter from 8 to 16, the macro count follows, and the floorplan is written by query for any ``LANES``. The rule gave 13 lanes and 17 macros.
     - run 02
   * - R13
     - The interrogator cannot align ``intg_time`` with the block's time base: after ``rst_n`` alone the block's count restarts, every later entry is older than its age limit at once, and ranging stops although every handshake works.
     - high
     - Pin ``intg_sync`` on the interrogation interface sets the time base to zero at a stated edge and clears the table; it is asserted after every core reset.
     - run ``reset_core``
   * - R14
     - Entries expired at 4,152 us, before the farthest replies reach the engine: a mode Y reply whose first pulse is at 4,140 us is dropped, and so are all Y replies in bins 1016 to 1023.
     - medium
     - Entries stay valid for 4,200 us; the range check on the delay is unchanged.
     - run ``range``
   * - R15
     - The tracker's clock gate opened only on replies, so on a silent channel its memory timer stopped and track memory never expired.
     - medium
     - The tracker's clock also opens on the tick, a report take and a register write; memory expiry is counted in ticks.
     - run ``tracker``
   * - R16
     - The plan listed 2 reset synchronizers where the RTL has 18 and did not describe the regional resets; with the report arbiter and the time base in the middle spine, their synchronizers (south and north) no longer stand in the region that they serve.
     - low
     - Plan sections 2.1 and 3.2 describe the regional resets and the two exceptions. Recovery on run 28 reads +1.333 ns from the south synchronizer to the arbiter and +0.67 ns from the north one to the time base, so the RTL's reset wiring is kept.
     - sign-off slack on run 28

3 Points found sound
====================

The reviewers recomputed the following and found them sound: the histogram
read and write slots with one-deep forwarding, the SRAM output hold across a
write, the two-entry pair queues at 16 tiles, the port rooms, the pin counts
against the edges, the column height, the engine-to-bank distances, the
IR-drop estimate, the scan chain length and the four-phase handshake in the
absence of resets.

The review of run 28's floorplan change recomputed the following and found
them sound: the report ports' budgets from an arbiter in the middle spine
(+0.688 ns from ``rpt_ready``, +0.577 ns to ``rpt_valid`` at the slow corner
on run 28's fix-stage parasitics), the port registers within 0.3 ns of the
mean clock arrival, the middle region's size (8,977 cells at 50% of
401,628 um²), and the static drop through two-column via stacks, estimated
from an earlier layout's drop map at no more than about 1.3% of the supply.

4 DME/TACAN revision
====================

The DME/TACAN plan (plan section 10) was reviewed in the same way before its
RTL was written (T1 to T5). The interface specification's sections 5.9 and
5.10, which depart from the plan where a test needed it, were then reviewed
again by a reviewer who had only the requirements, the plan and the
specification, and who simulated the correlation (T6 to T15). The findings
are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 35 12

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1
     - ``intg_sync`` inside a window moves the time base under the stored reference times. A sync 0.1 rotation after a main group puts the coarse angle 48 degrees off, past the 20-degree half-sector, and a record gives b + 40 degrees as valid.
     - high
     - ``intg_sync`` restarts the correlator and clears every tile's reference runs (interface 3.3, 5.9, 5.10).
     - run ``bearing_y``
   * - T2
     - A delay line that holds group pulses until the group is recognized needs 24 entries or more of 34 to 49 bits, which takes the frozen core to 65 to 66%.
     - medium
     - Blanking predicted from the group before, a 36-bit event word, and the forwarding chain counted in the size (plan 10.2, 10.3).
     - synthesis and placement of DME/TACAN
   * - T3
     - "Either reset restarts the window" contradicts the register-port reset, which resets only the front end, and would need a new crossing.
     - medium
     - Only a core reset, ``intg_sync`` and writes to the correlator's settings restart it (interface 5.10, 8.2).
     - run ``bearing_reset``
   * - T4
     - The signal rule counted the groups on top of 3,600 pairs and used the nominal rate, so a test 0.8% off the rate could not show the real bias.
     - medium
     - The 3,600 pairs include the groups, and the rule uses the set rate fr (interface 5.9).
     - model self-test
   * - T5
     - Two timed pulses can come 96 cycles apart while a serial correlator needs 100 to 150 cycles, and the chain cannot stall.
     - low
     - At most 88 cycles a pulse event and an input buffer, with a drop rule and a counter (interface 5.10).
     - run ``bearing_x``
   * - T6
     - With the plan's method, two-rotation windows at depths m15 = 0.1 and m135 = 0.3 resolved the wrong 40-degree sector in 1 to 4% of windows, and 0.3 and 0.1 put a third of the windows beyond 1 degree. Each tone leaks into the other's sums because the pulses come at random times.
     - high
     - None in this revision: a joint fit of both tones needs eight more sums and a 5 by 5 solve. The accuracy is stated from the model in plan section 10.6.
     - model self-test and wider check
   * - T7
     - ``BEARING_LOSS`` at 134 ticks lies on two rotations, so one lost main group gave a loss record at 14.88 Hz and at some tick phases at 15 Hz.
     - medium
     - Reset value 150, which tolerates one lost main group at the lowest rate.
     - run ``bearing_x``
   * - T8
     - Buffer drops depended on when an entry is freed, so two conforming designs gave different records with pulses 96 cycles apart after a window end.
     - medium
     - Six entries, freed when service starts, so legal input never fills the buffer and ``EVENT_DROPS`` stays 0.
     - run ``bearing_x``
   * - T9
     - A restart during a window's end computation could send the old station's bearing under the new station's number and set ``VALID`` again.
     - medium
     - A restart drops the record under computation and a held record, and a loss record leaves the bearing alone.
     - run ``bearing_y``
   * - T10
     - The span column of the group table read as time units, which would blank almost nothing.
     - low
     - The column is in bearing units.
     - model and RTL agree on ``bearing_x``
   * - T11
     - ``N`` and the sums overflow for windows longer than 0.63 s, which settings allow.
     - low
     - A pulse that comes at N = 2^20 - 1 is left out.
     - not reachable in a short run
   * - T12
     - A tolerance of 74 units did not cover a group whose first pulse was lost, which moves the reference time up to 38 units.
     - low
     - w = floor(D / 128) + 40.
     - model wider check
   * - T13
     - The sector formula, written with a modulo of a possibly negative quotient, gives 39.5 degrees for 359.5 degrees under truncating division.
     - low
     - The formula adds 9 x 65,536 before the division.
     - model self-test, bearing 359.95 degrees
   * - T14
     - After a ``BEARING_CONFIG`` write, the newly selected tile could send a main event inside the 32-cycle discard, so whether the first window opened was invisible at the ports.
     - low
     - Every write to ``BEARING_CONFIG`` also clears every tile's reference runs.
     - run ``bearing_y``
   * - T15
     - The reference time was said to be the first received pulse, but a pulse before the group can fit the run.
     - low
     - The rule of section 5.9 governs, and the text says so.
     - none needed
   * - T16
     - The tiles' event words were ORed at the top level without a register. One bit of lane 0's word across the die was the only failing endpoint of run 36 (-0.036 ns) and the worst path of run 37 (+0.030 ns), and about 390 nets entered the correlator's region at one corner, where run 38's final global route left 18 gcell edges over capacity.
     - medium
     - A registered chain along each column's tile stripes, one stage a tile, and a hop across the north spine for the west chain (plan 10.2). The interface specification states each station's latency F(s) and that no event of the old station enters a new window (section 5.10). With a tie cell for each region, run 40 has no overflow and no event word among the worst paths.
     - runs 39 and 40; runs ``bearing_x``, ``bearing_y`` and ``bearing_reset``

The second review recomputed the following and found them sound: the units
and constants (bearing unit, K = 51,540, D = 9,259), recognition with one
pulse lost at the start, middle or end of every group kind, the group pairs
offered to the engine (at most 900 a second), the phases and the bearing's
sign, the rotation CORDIC's range and widths, the mean removal's scaling,
the sector resolution at 0, at a sector edge and just under one turn, the
rate bias (0.16 degree), the worth of the blanking, and the DME behaviour with
``BURSTS`` and ``ENABLE`` at 0.
