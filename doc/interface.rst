=====================================================
DME/TACAN Reply Processor: Interface Specification
=====================================================

1 Overview
==========

The reply processor ``dme_rp`` receives the channelizer's tagged I/Q samples,
one per core cycle, and ranges to up to ``LANES`` DME ground stations at once.
Each station has a tile that filters its channel, times every pulse and decodes
reply pairs. An association engine matches each pair to the station's last
interrogations, increments the station's reply histogram and logs the reply.
A range tracker in each tile reports range and rate. ``LANES`` is 13 in both
revisions.

This document states what is seen at the ports and registers. It is the
reference for the testbench and for the reference model, which follow it bit
for bit. Two revisions share it. DME/TACAN adds the recognition of TACAN
reference groups in every tile and one bearing correlator, which sends bearing
records on the report stream (sections 5.9 and 5.10). In the DME revision the
tiles and the rest of the block behave exactly as in DME/TACAN with
``CONFIG.BURSTS`` and ``BEARING_CONFIG.ENABLE`` at 0.

1.1 Conventions
---------------

Times inside the block are kept in two units:

* core cycles of ``clk`` (6.25 ns), for the time base and interrogation times;
* time units of 1/64 sample, which is half a core cycle (3.125 ns), for pulse,
  pair and delay values.

Arithmetic on times is modulo 2^32 for cycles and modulo 2^33 for time units.
"Age" and "difference" mean the unsigned result of that subtraction.
Signed values are two's complement. A "tick" is one millisecond (section 5.6).

2 Ports
=======

All ports except the register port are synchronous to ``clk`` and sampled on
its rising edge. The register port is synchronous to ``reg_clk``. The ports are
listed in the following table.

=================  =====  ====  =========  ==========================================
Port               Dir    Bits  Clock      Function
=================  =====  ====  =========  ==========================================
``clk``            in     1                core clock, 160 MHz
``rst_n``          in     1                core reset, active low, asynchronous
``reg_clk``        in     1                register port clock, 40 MHz
``reg_rst_n``      in     1                register port reset, active low
``smp_valid``      in     1     clk        a sample is present
``smp_channel``    in     5     clk        channel of the sample, 0 to 31
``smp_i``          in     12    clk        in-phase sample, signed
``smp_q``          in     12    clk        quadrature sample, signed
``intg_valid``     in     1     clk        an interrogation event is offered
``intg_station``   in     4     clk        station of the event
``intg_time``      in     32    clk        first-pulse time of the interrogation, cycles
``intg_ready``     out    1     clk        the event is taken when valid and ready
``intg_sync``      in     1     clk        sets the time base to zero (section 3.3)
``rpt_valid``      out    1     clk        a report record is offered
``rpt_data``       out    64    clk        report record (section 6.1)
``rpt_ready``      in     1     clk        the record is taken when valid and ready
``log_valid``      out    1     clk        a log record is offered
``log_last``       out    1     clk        last record of the page
``log_data``       out    64    clk        log record (section 6.2)
``log_ready``      in     1     clk        the record is taken when valid and ready
``reg_req``        in     1     reg_clk    register request, four-phase
``reg_write``      in     1     reg_clk    1 for a write
``reg_addr``       in     12    reg_clk    byte address, bits 1:0 ignored
``reg_wdata``      in     32    reg_clk    write data
``reg_ack``        out    1     reg_clk    register acknowledge
``reg_rdata``      out    32    reg_clk    read data, valid while ``reg_ack`` is 1
``test_mode``      in     1                0 in functional operation
``scan_en``        in     1                0 in functional operation
``scan_in``        in     8                scan chain inputs
``scan_out``       out    8                scan chain outputs, 0 while ``test_mode`` is 0
=================  =====  ====  =========  ==========================================

Every input is registered beside its pin and every output comes from a
register. ``rpt_ready`` and ``log_ready`` are the exception. They act on the
output registers of their streams in the cycle in which they are sampled, so a
record is taken exactly at each edge at which valid and ready are both 1.

3 Sample and event inputs
=========================

3.1 Samples
-----------

A sample is present when ``smp_valid`` is 1 at an edge. The samples of one
channel arrive exactly 32 cycles apart (5 MSPS), and the order of channels
within those 32 cycles is free. The ingress has no ready and never stalls. A
tile takes the samples whose channel equals its ``CHANNEL`` setting while its
``ENABLE`` bit is 1. Two enabled tiles may take the same channel.

The fields of ``CONFIG`` apply by sample time. A ``CONFIG`` write that the core
performs at time W (section 7.3) decides for every sample of time W - 1 or
later whether the tile takes it, and ``MODE`` is kept with each sample taken. A
pulse is paired in the mode kept with the sample that ends it, which is the
first sample below its peak.

A change of ``CHANNEL`` while ``ENABLE`` stays 1 does not restart the tile. The
tile takes the new channel's samples from time W - 1 on and treats them as if
they followed the old channel's samples 32 cycles apart, although the two slots
can lie 1 to 63 cycles apart. The pulses that the tile times in the first 37
samples of the new channel are therefore unspecified, and the pulse list keeps
its entries, which can pair with pulses of the new channel. To change channels
cleanly, ``ENABLE`` is cleared in one write and set together with the new
``CHANNEL`` in a later one, which restarts the tile as in section 5.1.

3.2 Time base
-------------

The time base T counts core cycles. The time of an input is the value of T at
the edge at which the input is sampled at the pin. T advances by one at every
edge. After a core reset, T starts from an unspecified value.

3.3 Time synchronisation
------------------------

``intg_sync`` at 1 at edge n sets T(n) = 0, so T(n + k) = k. It also clears
every entry of the interrogation table (section 5.5). The interrogator must
assert it once after each core reset, before its first event, and may assert
it again at any time. Interrogations timed on the interrogator's count before a
sync are not matched afterwards. ``intg_sync`` and ``intg_valid`` may be 1 at
the same edge, in which case the event's time is on the new base. In
DME/TACAN the sync also restarts the reference runs of every tile and the
bearing correlator (sections 5.9 and 5.10), because their times are counted on
the time base.

3.4 Interrogation events
------------------------

An event is taken at an edge at which ``intg_valid`` and ``intg_ready`` are
both 1. ``intg_time`` is the time of the interrogation's first pulse on the
time base of section 3.2. Each event is taken before the first reply that it
can match. One station's interrogations are at least 4,152 us (664,320 cycles)
apart. Closer events are allowed and follow the table rules of section 5.5. An
event for a station at or above ``LANES`` is counted in ``INTG_DROPPED`` and
has no other effect. ``intg_ready`` is 0 while the core is in reset, and is
otherwise 1 unless the input buffer is full.

4 Streams
=========

``rpt_*`` and ``log_*`` are valid/ready streams. Valid stays 1 and the data
stay stable until the record is taken. A source never withdraws a record.
After a core reset both valid outputs are 0.

5 Processing
============

Each tile processes its own channel. The steps below define the pulse times,
pairs, histograms and reports bit for bit. The reference model implements the
same steps.

5.1 Matched filter
------------------

Let x[n] be the n-th sample taken by the tile, in I and in Q separately, with
x[n] = 0 before the first sample after reset or after ``ENABLE`` goes to 1.
The filter output is

    y[n] = floor( (sum over k = 0 to 20 of h[k] * x[n - k]) / 256 )

for I and Q separately. The taps are symmetric, h[20 - k] = h[k], and are
listed in the following table.

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
k      0    1    2    3    4    5    6    7    8    9    10
h[k]   103  122  143  164  184  203  221  235  246  253  255
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The taps are a Gaussian of 3.5 us half-amplitude width, scaled to 255. Their
sum is 4,003, so y fits 16 bits signed. While ``ENABLE`` is 0 the tile takes no
samples, and its window, edge detector and pulse list are held empty. A pulse
whose samples were all taken before ``ENABLE`` fell still completes and is
decoded against the pulse list as it stood.

5.2 Envelope
------------

With a = abs(y_I[n]) and b = abs(y_Q[n]), the envelope is

    e[n] = max(a, b) + floor(min(a, b) / 4) + floor(min(a, b) / 8)

which fits 16 bits unsigned.

5.3 Pulse timing
----------------

The edge detector is either armed, in a pulse, or waiting. It starts armed.
For each envelope sample e[m]:

* Armed: if e[m] >= ``THRESHOLD``, a pulse starts, with peak p = e[m] at index
  q = m.
* In a pulse: if e[m] >= p, then p = e[m] and q = m. Otherwise the peak is
  found at q, the pulse is timed as below, and the detector waits.
* Waiting: if e[m] < ``THRESHOLD``, the detector is armed again (and the same
  sample does not start a pulse).

The half amplitude is hp = floor(p / 2). The crossing index j is the largest
index in q - 15 to q - 1 with e[j] <= hp. If there is none, the pulse is
discarded. Otherwise the fraction is

    f = floor( 64 * (hp - e[j]) / (e[j + 1] - e[j]) ),   0 <= f <= 63

and the pulse time, in time units, is

    t = 2 * T_j + f - 493   (modulo 2^33)

where T_j is the time of sample j at the pins, on the base that T had at that
edge, however many zeros of T (section 3.3) follow it. A sample before the
first has e = 0, and its time is the first sample's time less 32 for each
sample between them. The constant 493 is the lag of the filtered standard
pulse's half-amplitude point behind the received pulse's, including the
filter's group delay of 10 samples (640 units). It is derived in the plan,
section 4.3. Each timed pulse increments ``PULSES``.

A ``THRESHOLD`` write that the core performs at time W (section 7.3) applies
from e[m] of the first sample m of time W - 28 or later. Every earlier envelope
sample is compared with the old value, in the armed and in the waiting state.

5.4 Pair decoding
-----------------

A tile in mode X decodes pairs 12 us apart (S = 3,840 units), in mode Y 30 us
apart (S = 9,600 units), with a tolerance of 0.5 us (160 units). The decoder
keeps a list of up to four unpaired pulse times, newest first. For a new pulse
at time t:

1. Entries older than S + 160, that is with t - e > S + 160, are removed.
2. If some entry e has abs(t - e - S) <= 160, the newest such entry is removed
   from the list, and a pair with time e is emitted. The new pulse is not
   stored.
3. Otherwise t is stored as the newest entry, and the oldest entry is dropped
   if the list held four.

Each pair increments ``PAIRS`` and enters the tile's pair queue of two entries,
with the mode kept with its completing sample (section 3.1). A pair that finds
the queue full is counted in ``QUEUE_DROPS`` and lost. The time from the sample
at the pins that completes a pair to the pair's entry into the queue is fixed
and at most 64 cycles.

5.5 Association
---------------

The interrogation table holds two entries per station, each a time in cycles
and a valid bit. A taken event is written into the invalid entry of its
station, or else into the entry written first. Entries are invalid after a core
reset and after ``intg_sync``. An entry becomes invalid once its age T - time
exceeds 672,000 cycles (4,200 us) while being less than 2^31. Ages are checked
by a sweep that visits every station at least once in ``LANES`` cycles.

The engine takes one pair at a time from the tiles' queues, round robin over the
stations. For a pair of time t and a station with reply delay R (16,000 units
in mode X and 17,920 in mode Y), each valid entry of the station gives

    d = t - 2 * time - R   (modulo 2^33)

and matches when d < 1,310,720 (4,096 us). A lookup sees the table as it stood
before any event taken in the same cycle.

* No match: the pair is counted in ``UNMATCHED`` and dropped.
* Two matches: the entry written last is used, and the pair is counted in
  ``AMBIGUOUS`` as well as matched.
* One match: that entry is used.

A matched pair increments ``PAIRS_MATCHED``, and its bin is b = floor(d / 1280),
0 to 1,023. It then increments the station's histogram (section 5.7), writes a
reply record to the log (section 6.2) and passes d and the new count to the
station's tracker.

The engine takes a waiting pair in every cycle unless it took one in the
previous cycle, or a histogram register read is being issued. ``WAIT_CYCLES``
counts the cycles in which at least one queue holds a pair, and ``WAIT_PAIRS``
the pairs taken in those cycles.

5.6 Ticks
---------

A tick occurs once every ``TICK_PERIOD`` cycles (160,000 after reset, one
millisecond), counted from the end of the core reset. A write to
``TICK_PERIOD`` restarts the count, and the next tick follows ``TICK_PERIOD``
cycles after the write takes effect. Ticks drive the trackers and the log flush
timer. Values below 64 are taken as 64, and the register reads the value
written.

5.7 Histograms
--------------

Each station has 1,024 bins of 8 bits. Bin b is byte b mod 4 of word
floor(b / 4), where byte 0 is bits 7:0. An increment adds 1 to the bin and
saturates at 255. Increments are applied in the order in which the engine took
their pairs, and none is lost when two follow each other on one bin. The count
after the increment is passed on.

A histogram is cleared after a core reset, on the tile's ``COMMAND`` register
and when its tracker loses track. A clear takes 512 cycles. While it runs, the
station's ``STATUS`` bit ``CLEARING`` is 1, increments of that station are
dropped and counted in ``NOT_COUNTED`` (the pair is still logged and passed to
the tracker, with count 0), and register reads of its words return 0. A clear
requested while one runs restarts it.

5.8 Range tracker
-----------------

The tracker is in state SEARCH (0), LOCKED (1) or MEMORY (2), and starts in
SEARCH. It keeps the range r, unsigned with 8 fraction bits (29 bits), the rate
v, signed with 8 fraction bits in units per tick (24 bits), the ticks since the
last reply in the gate s (16 bits, saturating), the report timer (16 bits,
saturating) and the reply count since the last report (11 bits, saturating).

On a reply with delay d and count c:

* SEARCH: if c >= ``ACQ_COUNT``, then r = d * 256, v = 0, s = 0, the reply
  count is 1, the report timer is 0, the state is LOCKED, and a range record
  is reported.
* LOCKED or MEMORY: the error is err = d - floor(r / 256), signed. If
  abs(err) <= ``GATE``, then r = r + err * 64, v = v + err, s = 0, the reply
  count is incremented and the state is LOCKED. Otherwise nothing changes.
  Here r wraps modulo 2^29 and v modulo 2^24.

On a tick, in LOCKED or MEMORY:

1. r = r + v (r wraps modulo 2^29), s = s + 1, the report timer is incremented.
2. If s >= ``MEMORY_TICKS``, the state is SEARCH, a lost record is reported, the
   histogram is cleared, and the steps below are skipped. The lost record
   carries state 0 and the range, rate and count as they stand.
3. If the state is LOCKED and s >= 100, the state is MEMORY.
4. If the report timer >= ``REPORT_TICKS``, a range record is reported, the
   timer and the reply count are set to 0.

A reply and a tick in the same cycle are processed reply first. A tracker holds
one report until the report stream takes it. The stream keeps no record but the
one it offers on ``rpt_data``, so every other report waits at its tracker or at
the correlator. A new report replaces a held one and increments ``OVERRUNS``.
The report stream takes held reports round robin over the stations.

5.9 TACAN reference groups (DME/TACAN)
--------------------------------------

A TACAN station sends 3,600 pulse pairs a second (7,200 pulses), reference
groups included, and its replies and squitter fill what the groups leave. Its
rotating antenna modulates the amplitude of every pulse. The groups are those
of *Standard Tactical Air Navigation (TACAN) Signal* (MIL-STD-291C), sections
5.5 to 5.7, and are listed in the following table. While a group is sent, the
station sends no other pulse.

==============  ========================  =====================================  ==================================
Group           Rate                      Mode X                                 Mode Y
==============  ========================  =====================================  ==================================
Main            fr (15 Hz)                12 pairs: 24 pulses, spaced 12 and     13 single pulses 30 us apart
                                          18 us alternately (342 us)             (360 us)
Auxiliary       9 fr, except at the main  6 pairs: 12 pulses 12 us apart         13 single pulses 15 us apart
                group                     (132 us)                               (180 us)
==============  ========================  =====================================  ==================================

The reference point of a group is its first pulse. The rotation rate fr is
15 Hz within 0.8%, and the auxiliary groups are locked to the main groups. With
tN the time since the latest main reference point and tR the time since the
latest reference point of either group, a pulse has the amplitude

    A = A0 * (1 + m15 * cos(2 pi (fr tN - b)) + m135 * cos(2 pi (9 fr tR - 9 b)))

where b is the bearing in turns and m15 and m135 are 0.1 to 0.3. The bearing
is 0 when the 15 Hz term peaks at the main reference point, and it grows with
the delay of that peak.

With ``CONFIG.BURSTS`` at 1, a tile follows two runs over its timed pulses
(section 5.3), one for main groups and one for auxiliary groups of its mode.
Each timed pulse of time t is compared with the pulse timed before it, at the
interval u = t - t_prev in time units. Each run keeps its start time t0, its
position count n, whether it has taken a double interval, the next spacing it
expects (mode X main groups only) and whether it has been recognized. The
spacings are listed in the following table, in time units, with each group's
span from its first to its last pulse in bearing units (0.8 us, see below).

==============  ============================  ======  =========  =========
Run             Single                        Double  Recognize  Span
==============  ============================  ======  =========  =========
Main, mode X    3,840 and 5,760 alternately   9,600   n >= 22    428
Main, mode Y    9,600                         19,200  n >= 11    450
Auxiliary, X    3,840                         7,680   n >= 10    165
Auxiliary, Y    4,800                         9,600   n >= 11    225
==============  ============================  ======  =========  =========

For each timed pulse, each run takes the first of these steps that applies.

1. If u is at least 2^15 units, or the pulse is the first since the run was
   cleared, the run restarts at the pulse: t0 = t, n = 0, no double taken, not
   recognized.
2. If abs(u - S) <= 160 for the single spacing S that the run expects, then
   n = n + 1. A mode X main run expects either spacing at n = 0, and then the
   other one after each single step.
3. If abs(u - D) <= 160 for the double spacing D and the run has taken no
   double, then n = n + 2 and the double is taken. The expected spacing does
   not change, and a mode X main run at n = 0 then expects 3,840.
4. Otherwise the run restarts at the pulse, as in step 1.

When n first reaches the recognize count, the group is recognized with the
reference time t0, and ``REFERENCES`` is incremented. A run is recognized once
until it restarts. A group with one pulse lost is still recognized. Its
reference time is its first pulse, one spacing late if that pulse was lost,
or earlier if a pulse before the group happened to fit the run. The runs are
cleared by a core reset, by ``intg_sync``, by every write to
``BEARING_CONFIG``, while ``ENABLE`` or ``BURSTS`` is 0, and when ``MODE``
changes. A pulse timed within 100 cycles of such a clear may be taken before
or after it, and a ``MODE`` that changes and changes back between two pulses
may leave the runs as they were. The pulses of a group are also decoded as pairs (section
5.4) and reach the association engine like any other pair.

A tile is selected for bearing while ``BEARING_CONFIG.ENABLE`` is 1 and
``BEARING_CONFIG.STATION`` is its station. A selected tile sends every timed
pulse to the correlator as a pulse event, with bits 29:8 of t as its time and
bits 15:4 of the peak p as its amplitude a. It sends every recognized group as
a main or auxiliary reference event after the pulse event of the pulse that
completed it, with bits 29:8 of t0 as its time and the tile's mode. Event
times are counted in bearing units of 256 time units (0.8 us), modulo 2^22.

5.10 Bearing correlator (DME/TACAN)
-----------------------------------

One correlator serves the selected station. It takes the events in the order
in which the tile sent them, from an input buffer of six events, and an event
leaves the buffer when the correlator starts on it. It spends at most 88
cycles on a pulse event and 8 on a reference event, and a main reference event
that ends a window takes at most 400 cycles more, during which arriving events
wait. An event that finds the buffer full is dropped and counted in
``EVENT_DROPS``. A tile times its pulses at least 96 cycles apart and its
groups thousands of cycles apart, so at most five events arrive while a window
ends and the buffer never fills. ``EVENT_DROPS`` therefore stays 0 in
operation. The events that a restart empties from the buffer or discards are
not counted.

The events travel to the correlator on two registered chains, which run
north along the tile stripes, one register a tile, and never stall. Stations 0
to 6 form the west chain, from station 0 at the south end, and cross the
spine through one more register. Stations 7 to 12 form the east chain, which
ends beside the correlator. An event of station s spends F(s) cycles on its
chain, and this is the only part of an event's latency from its pulse's
timing to the correlator that depends on the station. The following table
gives F(s).

=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Station  0   1   2   3   4   5   6   7   8   9   10  11  12
F(s)     8   7   6   5   4   3   2   6   5   4   3   2   1
=======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

A chain keeps the spacing of a tile's events, so pulses 96 cycles apart reach
the correlator 96 cycles apart. Every event carries its own time, so no
bearing and no pulse count depends on F(s). F(s) moves only the cycle at which
an event arrives, and with it the events that a restart discards, the order of
an event and a tick in the loss count, and the cycle at which a record is
sent.

The correlator restarts after a core reset, at ``intg_sync`` and at every write
to ``BEARING_CONFIG``, ``BEARING_RATE`` or ``GROUP_INTERVAL``. A restart
closes the window, drops the record under computation and a held record,
clears the reference times and the prediction, empties the input buffer and
discards the events that reach it in the 32 cycles after the restart takes
effect, which may have been sent before it. A register port reset does not restart it. After
a restart the correlator waits for a main reference event.

The tiles take a new ``BEARING_CONFIG`` two cycles after the restart that its
write makes. Every event that the previously selected tile sent is then on
its chain for at most F(s) cycles more, and reaches the correlator within 11
cycles of the restart, where it is discarded. The same holds for the events
on the chains at ``intg_sync``, which carry times of the old time base. No
event of the previous station and none that was on a chain at ``intg_sync``
therefore enters the new window. Events of the newly selected tile that reach
the correlator within the 32 cycles are discarded as well. A core reset
clears the chains, and the events on them are lost.

The correlator keeps the main reference time tm, the latest reference time
tr, the mode and kind of the latest reference event, and the number g of
auxiliary events since the main one (0 to 8). All times are in bearing units
and all differences below are taken modulo 2^22. The group interval D is
``GROUP_INTERVAL``, and the tolerance is w = floor(D / 128) + 40 (112 units at
15 Hz). It covers 0.8% of the rotation rate and a group before whose first
pulse was lost (one spacing, up to 38 units).

Reference events are handled as follows.

* Main, window closed: the window opens. tm = tr = the event time, g = 0, and
  the sums and the rotation count are cleared.
* Main, window open: the rotation count is incremented. If it reaches
  ``WINDOW``, the window ends (below) and a new window opens at once with
  cleared sums. In either case tm = tr = the event time and g = 0.
* Auxiliary, window open: tr = the event time and g = min(g + 1, 8).
* Auxiliary, window closed: ignored.

A pulse event is ignored while the window is closed. Otherwise it is left out
when it lies in the latest group or in the predicted one, that is when

    (t - tr) < L(latest) + w,   or   (t - tr - D + w) < L(next) + 2 w

where L is the span of the table in section 5.9 for a kind and the mode of the
latest reference event, and the next group is a main group when g = 8 and an
auxiliary group otherwise. A pulse that is not left out is correlated as
follows, with bearing units n = t - tm and r = t - tr.

1. The phases in 1/65,536 turn are

       p15  = floor(n * K / 2^16) mod 2^16
       p135 = floor(r * 9 * K / 2^16) mod 2^16

   where K is ``BEARING_RATE`` (51,540 for 15 Hz).
2. For each phase p, two vectors are rotated by p with the CORDIC below: the
   amplitude vector (4a, 0) and the unit vector (16,384, 0).
3. The x and y results are added to eight sums: XA15, YA15, XU15, YU15 for p15
   and XA135, YA135, XU135, YU135 for p135. The amplitude sum SA = SA + a and
   the count N = N + 1.

A pulse that comes when N is 2^20 - 1 is left out, so the sums never exceed
their widths. A window of seven rotations at 15 Hz holds fewer pulses than
that.

The rotation works on integers. If bits 15:14 of p are 01 or 10, x0 is
negated and z = p - 32,768, otherwise z = p, with z read as a 16-bit signed
number. Then for i = 0 to 13,

    if z >= 0:  x' = x - (y >> i),  y' = y + (x >> i),  z' = z - A[i]
    else:       x' = x + (y >> i),  y' = y - (x >> i),  z' = z + A[i]

where >> is the arithmetic shift (rounding down) and A[i] is listed in the
following table (round(atan(2^-i) * 65,536 / 2 pi)). No result overflows.

=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i      0     1     2     3     4    5    6    7   8   9   10  11  12  13
A[i]   8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

At the end of a window with N = 0, no record is sent. Otherwise:

1. The mean is removed. With m = floor(16 * SA / N), each sum pair gives

       C = XA - floor(m * XU / 65,536),   S = YA - floor(m * YU / 65,536)

   for 15 Hz and for 135 Hz.
2. Each pair (C, S) is shifted right arithmetically by the smallest s >= 0
   that puts both in -32,768 to 32,767.
3. Each pair gives an angle q in 1/65,536 turn by the CORDIC in vectoring
   mode. It starts with x = C, y = S and z = 0, or x = -C, y = -S and
   z = 32,768 if C < 0. Then for i = 0 to 13,

       if y >= 0:  x' = x + (y >> i),  y' = y - (x >> i),  z' = z + A[i]
       else:       x' = x - (y >> i),  y' = y + (x >> i),  z' = z - A[i]

   and q = z mod 65,536. This gives q15 and q135. Here x grows to about
   76,000, so the vectoring needs 18-bit x and y.
4. The fine angle q135 is nine times the bearing, modulo one turn. The
   coarse angle picks its sector, k = floor((9 * q15 - q135 + 32,768 +
   9 * 65,536) / 65,536) mod 9, which is 0 to 8, and the bearing is
   b = floor((q135 + 65,536 * k) / 9).
5. A bearing record is sent with b and N (section 6.1). ``BEARING`` takes b
   with ``VALID`` set when the record is computed, and keeps b if a restart
   then drops the record.

While a window is open, the correlator counts ticks since the latest main
reference event that it has processed, in 16 bits that saturate. A tick adds
one to the count, and when the count is then at or above ``BEARING_LOSS``
(0 disables it), a loss record is sent and the correlator restarts. The loss record leaves bits 15:0 of ``BEARING`` as they were. The
reset value (150 ticks) lets one main group be lost at the lowest rotation
rate, whose two rotations take 134.4 ms. A record is held until the
report stream takes it, and a new record replaces a held one. The report
stream takes the correlator's record after station ``LANES`` - 1 in its round
robin.

6 Records
=========

6.1 Report records
------------------

Report records leave on ``rpt_data``. Their fields are listed in the following
table.

=======  =======  ==================================================
Bits     Field    Range (type 1) and lost (type 2) records
=======  =======  ==================================================
63:60    type     1 range, 2 lost, 3 bearing (DME/TACAN only)
59:56    station
55:54    state    tracker state after the event
53:51             0
50:27    range    floor(r / 32), time units with 3 fraction bits
26:11    rate     v saturated to 16 bits signed
10:0     count    replies in the gate since the last report
=======  =======  ==================================================

The bearing record (type 3) is sent only by DME/TACAN. Its fields are listed in
the following table.

=======  =======  ==================================================
Bits     Field    Bearing (type 3) records
=======  =======  ==================================================
63:60    type     3
59:56    station  ``BEARING_CONFIG.STATION``
55:40    bearing  b in 1/65,536 turn, 0 in a loss record
39       loss     1 in a loss record
38:20             0
19:0     count    pulses correlated in the window, 0 in a loss record
=======  =======  ==================================================

6.2 Log records
---------------

Each matched pair writes one reply record, whose fields are listed in the
following table.

=======  =============  =============================================
Bits     Field          Meaning
=======  =============  =============================================
63:60    type           1 reply
59:56    station
55:35    delay          d, time units
34:27    count          histogram count after the increment, 0 if not counted
26       ambiguous      both entries matched
25       not counted    the histogram was clearing
24:0     time           bits 32:8 of the pair time t
=======  =============  =============================================

6.3 Log pages
-------------

The log has two pages of 256 records. The engine writes records into the
filling page, in the order of the pairs. The filling page is handed over to
readout when it is full, or when the flush timer has expired, in both cases
only while the other page is empty. The flush timer counts ticks while the
filling page holds a record, and expires at ``LOG_FLUSH`` ticks. It counts
while ``LOG_FLUSH`` is 0, which only keeps it from expiring. A write to
``LOG_FLUSH`` applies at once. The timer restarts at each hand-over, and an
expired timer waits for the readout page to empty. A record that finds the
filling page full is counted in ``LOG_DROPPED`` and lost. Readout sends the
handed-over page's records in order on ``log_*``, with ``log_last`` on the
last. The page is empty once that record is taken, and the hand-over of the
other page may happen in the next cycle. While ``CONTROL.LOG_ENABLE`` is 0,
records are neither written nor counted.

7 Register port
===============

Unlisted addresses and unused bits of every register read 0 and ignore writes.

7.1 Protocol
------------

An access is a four-phase handshake on ``reg_clk``. The master sets
``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holds them
until ``reg_ack`` is 1, then lowers ``reg_req`` and waits until ``reg_ack`` is 0
before the next request. ``reg_rdata`` is valid while ``reg_ack`` is 1. A write
takes effect in the core before ``reg_ack`` rises. An access takes about 12
``reg_clk`` cycles.

7.2 Global registers
--------------------

The global registers are listed in the following table. Addresses are byte
addresses. Counters are 32 bits, wrap, and are cleared by a core reset and by
``CONTROL.COUNTER_CLEAR``, which leaves the tile counters alone and wins over
a count in the same cycle.

=======  ================  ====  =========  ===============================================
Address  Name              Type  Reset      Function
=======  ================  ====  =========  ===============================================
0x000    ID                RO    see text   0x444D in 31:16, revision in 15:8, LANES in 7:0
0x004    CONTROL           RW    0x1        bit 0 LOG_ENABLE; bit 1 COUNTER_CLEAR, reads 0
0x008    LOG_FLUSH         RW    100        flush interval in ticks, bits 15:0
0x00C    TIME              RO               time base when the read is performed
0x010    STATUS            RO               bits 15:0 station clearing; bit 16 readout page held
0x014    HIST_STATION      RW    0          bits 3:0, station of the histogram window
0x018    TICK_PERIOD       RW    160000     tick interval in cycles, bits 19:0
0x020    PAIRS_TAKEN       RO    0          pairs taken from the queues
0x024    PAIRS_MATCHED     RO    0          pairs matched
0x028    UNMATCHED         RO    0          pairs that matched no entry
0x02C    AMBIGUOUS         RO    0          pairs that matched both entries
0x030    NOT_COUNTED       RO    0          increments dropped by a clear
0x034    WAIT_CYCLES       RO    0          cycles with a pair waiting
0x038    WAIT_PAIRS        RO    0          pairs taken in those cycles
0x03C    LOG_DROPPED       RO    0          records lost at a full filling page
0x040    INTG_DROPPED      RO    0          events for stations at or above LANES
0x800    HISTOGRAM         RO               word w of station HIST_STATION at 0x800 + 4w; 0 at or above LANES
0xC00    BEARING           RO    0          bits 15:0 bearing of the last bearing record; bit 16 VALID
0xC04    BEARING_CONFIG    RW    0          bits 3:0 STATION; bit 4 ENABLE; bits 10:8 WINDOW
0xC08    BEARING_RATE      RW    51540      bits 23:0, rotation per bearing unit in 2^-32 turn
0xC0C    GROUP_INTERVAL    RW    9259       bits 13:0, reference group interval in bearing units
0xC10    BEARING_LOSS      RW    150        bits 15:0, ticks without a main group before loss
0xC14    EVENT_DROPS       RO    0          events dropped at the correlator's full input buffer
=======  ================  ====  =========  ===============================================

The registers from 0xC00 exist only in DME/TACAN and read 0 in DME.
``WINDOW`` is the window length in rotations, 2 to 7, and values 0 and 1 are
taken as 2. ``VALID`` is set by a bearing record and cleared by a restart of
the correlator. The reset values of ``BEARING_RATE`` and ``GROUP_INTERVAL``
give 15 Hz. Other values let a test run the correlator on a faster signal.
``EVENT_DROPS`` follows the rules of the global counters.

The ID reads 0x444D010D in DME and 0x444D020D in DME/TACAN.

7.3 Tile registers
------------------

Station s has its registers at 0x100 + 0x40 * s. Stations at or above ``LANES``
read 0. The tile registers are listed in the following table. Tile counters are
16 bits, wrap, and are cleared by a core reset.

======  ============  ====  =====  ==================================================
Offset  Name          Type  Reset  Function
======  ============  ====  =====  ==================================================
0x00    CONFIG        RW    0      bit 0 ENABLE; bit 1 MODE (0 X, 1 Y); bits 12:8 CHANNEL; bit 16 BURSTS
0x04    THRESHOLD     RW    1024   pulse threshold, bits 15:0
0x08    ACQ_COUNT     RW    4      acquisition count, bits 7:0
0x0C    GATE          RW    320    tracking gate in time units, bits 15:0
0x10    MEMORY_TICKS  RW    4000   ticks without a reply before loss, bits 15:0
0x14    REPORT_TICKS  RW    100    ticks between range records, bits 15:0
0x18    COMMAND       WO           bit 0 CLEAR_HISTOGRAM; reads 0
0x1C    STATUS        RO           bits 1:0 tracker state; bit 2 CLEARING
0x20    PULSES        RO    0      pulses timed
0x24    PAIRS         RO    0      pairs decoded
0x28    QUEUE_DROPS   RO    0      pairs lost at a full queue
0x2C    OVERRUNS      RO    0      reports replaced before they were taken
0x30    RANGE         RO    0      floor(r / 32), 24 bits
0x34    RATE          RO    0      v saturated to 16 bits signed, in bits 15:0
0x38    REFERENCES    RO    0      reference groups recognized (DME/TACAN)
======  ============  ====  =====  ==================================================

The core performs a tile register access in one cycle, and a write changes its
setting at the end of that cycle. W denotes the time of that cycle, which is
the value that a ``TIME`` read performed in the same cycle returns. W is not
seen at the ports. It lies between the rise of ``reg_req`` and the rise of
``reg_ack`` of the access, so a test keeps every sample whose result depends
on a write far enough from both. Sections 3.1 and 5.3 give the first sample
that uses a new ``CONFIG`` and ``THRESHOLD``.

``BURSTS`` and ``REFERENCES`` exist only in DME/TACAN. In DME, bit 16 of
``CONFIG`` reads 0 and ``REFERENCES`` reads 0.

8 Resets
========

8.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer. While
it is asserted, and until its release reaches the core, ``intg_ready``,
``rpt_valid`` and ``log_valid`` are 0 and no sample or event is taken. It clears
every core register to its reset value, empties the queues, the interrogation
table, both log pages and the held reports, starts the clear of every
histogram, and restarts the tick count. In DME/TACAN it also clears the
reference runs and restarts the correlator, whose held record is lost, and
the correlator registers return to their reset values. The time base restarts at an
unspecified value and must be synchronised (section 3.3).

A register access that meets a core reset always completes. If the core had
already performed it and its acknowledge had left the core, it completes with
that result, so a read returns the value before the reset. Otherwise the core
performs it after leaving reset, perhaps a second time, so a read returns the
value after reset and a write takes effect after reset. The register port
itself is not reset.

8.2 Register port reset
-----------------------

``reg_rst_n`` clears only the register port front end. While it is asserted,
``reg_ack`` is 0 and requests are ignored. An access that it interrupts is
ended without effect if the core has not yet performed it, and with its effect
otherwise. After the release the front end waits until the core has ended the
interrupted access, so a stale acknowledge never completes the next request. A
request still raised at the release is served as a new access after the
interrupted one has ended. The core keeps running.

9 Where requests meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource.

====================================================  ============================================================
Case                                                  Outcome
====================================================  ============================================================
Two increments of one bin, back to back               both counted, in order (forwarding)
Increment and register read of one word               the read sees exactly the increments taken before it
Increment during a clear of its histogram             dropped, counted in NOT_COUNTED, logged with count 0
Register read during a clear                          returns 0
Clear requested during a clear                        the clear restarts from word 0
Interrogation and pair of one station, same cycle     the pair sees the table without the new event
Two events of one station, same table slot            the newer replaces the entry written first
Log record with the filling page full                 lost, counted in LOG_DROPPED
Page full and other page still being read             hand-over waits until the readout page is empty
Flush timer expiry and page full in one cycle         one hand-over
Register write to CONFIG while the tile runs          applies by sample time, without a restart (section 3.1)
Register write to THRESHOLD while the tile runs       applies by envelope sample (section 5.3)
Register write to tracker settings while tracking     takes effect at the next reply or tick
Held report and a new report of one station           the new one replaces it, OVERRUNS counts
Reports of several stations at once                   sent round robin, in station order from the last sent
Pairs of several stations at once                     taken round robin, in station order from the last taken
``intg_sync`` and ``intg_valid`` at one edge          the event is written after the table is cleared
Core reset during a register access                   performed after the reset (section 8.1)
Register port reset during an access                  section 8.2
Restart of the correlator inside a window             the window ends without a record (section 5.10)
Restart while a record is computed or held            the record is dropped
``intg_sync`` and a ``BEARING_CONFIG`` write at once  one restart
Main reference event and the loss tick at once        the event first, so the tick counts 1
Event at the correlator's full input buffer           dropped, counted in EVENT_DROPS
Read of ``BEARING`` as a record updates it            returns the value before the update
Write to ``BEARING_LOSS`` inside a window             compared at the next tick, no restart
Held bearing record and a new one                     the new one replaces it
Bearing record and range reports at once              round robin, the correlator after station ``LANES`` - 1
Write to ``CONFIG.BURSTS`` or ``MODE`` in a group     the runs are cleared, so that group is not recognized
====================================================  ============================================================
