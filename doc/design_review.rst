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
finding below is a failing case that was shown, not a preference. The fixes are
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
